source flow/irrawaddy_fec_3_0/extracted.tcl
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]

proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(REPORT_DIR)/$name.spef
  read_spef $::env(REPORT_DIR)/$name.spef
}

proc slacks {} {
  list [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]
}

extract 09_eco_before

# slice clock trim
# Each column's slice buffer takes a cell of SLICE_BUFFER_CELLS (size or
# threshold), the four chosen together so that the columns' clock pins
# spread least at the worse of the two corners. Routed, the columns fed by
# the west branch came up to 5.5 ps after the others at sign-off, and by
# about two thirds of that on the stage's own extraction. A threshold
# flavour alone evened the slow corner and left 4.6 ps at the fast one.
proc column_arrival {column corner} {
  set late 0
  foreach row {n s} {
    set late [expr {max($late, [clock_arrival [get_pins u_slice_$row$column/clk] $corner])}]
  }
  return $late
}
set choices {}
foreach column {0 1 2 3} {
  set buffer [$block findInst clock_trunk_slices_$column]
  set released [[$buffer getMaster] getName]
  set options {}
  foreach cell $::env(SLICE_BUFFER_CELLS) {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    lappend options [list $cell [column_arrival $column slow] [column_arrival $column fast]]
  }
  $buffer swapMaster [[ord::get_db] findMaster $released]
  puts "column $column: [join [lmap option $options {format {%s %.1f / %.1f ps} {*}$option}] {, }]"
  lappend choices $options
}
proc spread {options index} {
  set times [lmap option $options {lindex $option $index}]
  expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}
set best ""
foreach a [lindex $choices 0] {
  foreach b [lindex $choices 1] {
    foreach c [lindex $choices 2] {
      foreach d [lindex $choices 3] {
        set options [list $a $b $c $d]
        set worse [expr {max([spread $options 1], [spread $options 2])}]
        if {$best eq "" || $worse < [lindex $best 0] - 0.05} {
          set best [list $worse [lmap option $options {lindex $option 0}] [spread $options 1] [spread $options 2]]
        }
      }
    }
  }
}
foreach column {0 1 2 3} cell [lindex $best 1] {
  [$block findInst clock_trunk_slices_$column] swapMaster [[ord::get_db] findMaster $cell]
}
puts [format "slice buffers %s: columns spread %.1f ps at the slow corner, %.1f ps at the fast one" \
  [join [lindex $best 1] {, }] {*}[lrange $best 2 3]]
report_corners before
lassign [slacks] setup hold slow_hold

if {$setup >= $::env(ECO_SETUP_MARGIN) && min($hold, $slow_hold) >= $::env(HOLD_MARGIN)} {
  puts "no violations: the routed database is kept"
  write_db $::env(OUT_DB)
  write_def $::env(OUT_DEF)
  exit
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair
# Hold repair keeps the setup margin, since a delay cell on a shared net of
# an input port's cone took 88 ps from its setup path.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -max_buffer_percent 80

# endpoints left by the repair
# Where the repair finds no room beside a net's driver, a delay cell goes in
# front of the failing register pin alone, the smallest that mends it while
# the setup margin holds.
# The cell stays in the west or east region's fence with its register, but
# leaves a station's fence in the spine, which has no room for it and
# stopped the legalizer. Slacks are in the SDC's unit, ps.
proc pin_slack {pin side corner} {
  get_property [find_timing_paths -path_delay $side -corner $corner -to $pin] slack
}

proc pin_hold {pin} {
  expr {min([pin_slack $pin min fast], [pin_slack $pin min slow])}
}

# A delay cell in front of a load pin on the endpoint's hold path, the
# smallest that mends the endpoint's hold while every path through the pin
# keeps the setup margin.
proc mend {endpoint load} {
  global block added
  lassign [[$block findITerm [get_full_name $load]] getAvgXY] found x y
  set buffer [insert_buffer -buffer_cell [lindex $::env(HOLD_CELLS_LAST) 0] -load_pins [list $load] \
    -buffer_name hold_end_$added -net_name hold_end_net_$added -location [list [microns $x] [microns $y]]]
  set buffer [$block findInst [get_name $buffer]]
  incr added
  set fence [$buffer getGroup]
  if {$fence ne "NULL" && [$fence getName] ni {west east}} {
    $fence removeInst $buffer
  }
  set chosen ""
  foreach cell $::env(HOLD_CELLS_LAST) {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    set hold [pin_hold $endpoint]
    set setup [get_property [find_timing_paths -path_delay max -corner slow -through [get_pins [$buffer getName]/Y]] slack]
    if {$setup < $::env(ECO_SETUP_MARGIN)} {
      break
    }
    set chosen [list $cell $hold $setup]
    if {$hold >= $::env(HOLD_LAST_MARGIN)} {
      break
    }
  }
  if {$chosen eq ""} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    return [list none [pin_hold $endpoint] $setup]
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $chosen 0]]
  return $chosen
}

set endpoints [dict create]
foreach corner {fast slow} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(HOLD_LAST_MARGIN)] {
    dict set endpoints [get_full_name [get_property $path endpoint]] 1
  }
}
set added 0
foreach name [dict keys $endpoints] {
  set endpoint [get_pins $name]
  set hold [pin_hold $endpoint]

  # at the register pin, where its setup allows
  if {[pin_slack $endpoint max slow] >= $::env(ECO_SETUP_MARGIN) + 20} {
    lassign [mend $endpoint $endpoint] cell hold setup
    puts [format "%s in front of %s: hold %.1f ps, setup %.1f ps" $cell $name $hold $setup]
  }
  set hold [pin_hold $endpoint]

  # further back on the hold path, in front of the first load pin whose
  # paths have setup to spare
  if {$hold < $::env(HOLD_LAST_MARGIN)} {
    set corner [expr {[pin_slack $endpoint min fast] < [pin_slack $endpoint min slow] ? "fast" : "slow"}]
    set path [lindex [find_timing_paths -path_delay min -corner $corner -to $endpoint] 0]
    set done 0
    foreach pin [lrange [[$path path] pins] 1 end] {
      set cell [get_cells -quiet -of_objects $pin]
      if {[get_property $pin direction] ne "input" || $cell eq "" || [string match HB* [get_property $cell ref_name]]} {
        continue
      }
      set through [get_property [find_timing_paths -path_delay max -corner slow -through $pin] slack]
      if {$through >= $::env(ECO_SETUP_MARGIN) + 20} {
        lassign [mend $endpoint $pin] cell hold setup
        puts [format "%s in front of %s for %s: hold %.1f ps, setup %.1f ps" $cell [get_full_name $pin] $name $hold $setup]
        set done [expr {$cell ne "none"}]
        break
      }
    }
    if {!$done} {
      puts [format "%s keeps %.1f ps of hold" $name $hold]
    }
  }
}
puts "delay cells in front of register pins: $added"
detailed_placement
check_placement

# Wires of every net at a new, resized or moved cell are taken out and
# routed again, since the router keeps standing wires that no longer reach
# their pins.
set touched [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $touched]"

global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 1

extract 09_eco_after
report_corners after

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
