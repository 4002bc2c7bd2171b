read_db $::env(SLICE_DB)
set block [ord::get_db_block]

# A routed slice is read with the parasitics of its wires and its clock tree,
# a placed one with estimates and ideal clocks.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)

  # The bloated obstructions reach past the outline by the rails' overhang,
  # into the top's wires that end on the spine-side pins, so they are cut
  # back to the outline.
  set die [$block getDieArea]
  set width [expr {[$die dx] / double([$block getDefUnits])}]
  set height [expr {[$die dy] / double([$block getDefUnits])}]
  set file [open $::env(VIEW_FILE)]
  set lines [split [read $file] "\n"]
  close $file
  set clipped {}
  set in_obstruction 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    }
    if {$in_obstruction && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      set x1 [expr {max($x1, 0.0)}]
      set y1 [expr {max($y1, 0.0)}]
      set x2 [expr {min($x2, $width)}]
      set y2 [expr {min($y2, $height)}]
      set line [format "%s%.3f %.3f %.3f %.3f ;" $indent $x1 $y1 $x2 $y2]
    }
    if {[regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    lappend clipped $line
  }
  set file [open $::env(VIEW_FILE) w]
  puts -nonewline $file [join $clipped "\n"]
  close $file
  exit
}

if {$::env(VIEW) eq "netlist"} {
  write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(VIEW_FILE)
  exit
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# the model is written from the slice constraints without their set_driving_cell lines,
# because write_timing_model counts the clock port's driver into every arc
set file [open $::env(SLICE_SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set kept {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend kept $line
  }
}
set model_sdc [file rootname $::env(VIEW_FILE)].sdc
set file [open $model_sdc w]
puts $file [join $kept "\n"]
close $file

# Extraction comes ahead of the constraints, whose port delays count from
# the mean clock arrival at the registers.
source $::env(SET_RC_TCL)
set rules [file dirname $::env(SET_RC_TCL)]/rcx_patterns.rules
if {$routed && [info exists ::env(SPEF_FILE)]} {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(SPEF_FILE)
  read_spef $::env(SPEF_FILE)
} elseif {$routed} {
  extract_parasitics -for_timing -ext_model_file $rules
}

set ::clock_tree_built $routed
read_sdc $model_sdc
if {!$routed} {
  estimate_parasitics -placement
}
report_wns
report_tns
report_worst_slack -min

# The top balances its own registers against the slice's, so it takes the
# mean clock arrival at the slice's registers from the clock pin, which the
# model does not carry.
if {$routed} {
  set file [open [file rootname $::env(VIEW_FILE)].latency w]
  puts $file [format "%.1f" [mean_clock_arrival clk]]
  close $file
}
write_timing_model -library_name fec_slice_$::env(VIEW) -cell_name fec_slice $::env(VIEW_FILE)
