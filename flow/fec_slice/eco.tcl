set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# parasitics of the sign-off run, else the flow's own
if {$::env(ECO_PARASITICS) ne ""} {
  read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
  read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
} else {
  extract_parasitics -for_timing
}
puts "before the ECO"
report_corners

# cells and nets as routed
set before {}
set nets_of {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL"} {
      dict lappend nets_of [$inst getName] [[$pin getNet] getName]
    }
  }
}

# repair
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)

# Cells that the repair left alone are locked while the new and resized
# ones are legalized, so that only these move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net on a new, resized, moved or removed cell are taken
# up, so that the router reaches the pins where they now are.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name nets} $nets_of {
  if {[$block findInst $name] eq "NULL"} {
    foreach net_name $nets {
      dict set touched $net_name 1
    }
  }
}
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength [$block getInsts]] cells, [dict size $touched] nets to route again"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
global_route -end_incremental

lassign [split $::env(ROUTING_LAYERS) -] bottom top
set violations [file rootname $::env(OUTPUT_DB)]_drc.rpt
detailed_route -output_drc $violations -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set file [open $violations]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
puts "router violations $markers"
puts "wiring faults [check_wiring]"

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUTPUT_NETLIST)

extract_parasitics -for_timing
puts "after the ECO"
report_corners
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

if {$markers} {
  error "$markers router violations remain, see $violations"
}
