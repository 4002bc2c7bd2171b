if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
source $::env(FLOW_DIR)/load.tcl

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# timing, at the slow corner until the clock tree adds the fast one
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair-row macro paths
set macros [get_cells -filter "ref_name == fakeregfile_64x64" *]
report_checks -path_delay max -through [get_pins -of_objects $macros -filter "direction == output"] -digits 1
report_checks -path_delay max -to [get_pins -of_objects $macros -filter "direction == input"] -digits 1
report_checks -path_delay min -to [get_pins -of_objects $macros -filter "direction == input"] -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {[info exists ::env(FAST_LIBS)]} {
  report_corners
  foreach corner {slow fast} {
    puts [format "%s corner: SRAM input hold worst %.1f ps, SRAM clock lead %.1f ps" $corner \
      [get_property [lindex [find_timing_paths -path_delay min -scene $corner \
        -to [get_pins -of_objects $macros -filter "direction == input"]] 0] slack] \
      [expr {[mean_clock_arrival clk $corner] - [macro_clock_arrival $corner]}]]
  }
}

# cells
set counts [dict create total 0 flops 0 buffers 0 hold 0 inverters 0 taps 0 fillers 0 macros 0 R 0 L 0 SL 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    dict incr counts fillers
    continue
  }
  if {[string match hold* [$inst getName]]} {
    dict incr counts hold
  }
  dict incr counts total
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  regexp {_ASAP7_75t_(\w+)$} $name -> flavour
  dict incr counts $flavour
  if {[string match SDFH* $name]} {
    dict incr counts flops
  } elseif {[string match BUF* $name]} {
    dict incr counts buffers
  } elseif {[string match INV* $name]} {
    dict incr counts inverters
  }
}
set total [dict get $counts total]
puts [format "cells %d, flops %d, buffers %d (hold %d), inverters %d, taps %d, fillers %d, macros %d" \
  $total [dict get $counts flops] [dict get $counts buffers] [dict get $counts hold] [dict get $counts inverters] \
  [dict get $counts taps] [dict get $counts fillers] [dict get $counts macros]]
foreach flavour {R L SL} {
  puts [format "flavour %-2s %6d cells, %5.1f %%" $flavour [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $total}]]
}

# utilization over the rows outside the macro channels
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set channel_area 0.0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    set channel_area [expr {$channel_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
}
set free_area [expr {$row_area - $channel_area}]
puts [format "cell area %.1f um2 over %.1f um2 of rows outside the macro channels: %.1f %%" $cell_area $free_area \
  [expr {100 * $cell_area / $free_area}]]
report_design_area
