read_db $::env(IN_DB)
foreach lib [concat $::env(SLOW_LIBS) $::env(SLICE_SLOW_LIB)] {
  read_liberty $lib
}
read_sdc $::env(FUNC_SDC)
source $::env(SET_RC_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(REPORT_DIR)

# setup at the slow corner, mode func
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_setup_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} > $reports/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/place_hold_ends.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

# top logic alone: cells, registers, area and rows
set cells 0
set registers 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[$master isSequential]} {
    incr registers
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}
puts [format "top cells %d, registers %d, cell area %.1f um2, row area %.1f um2, row utilization %.1f %%" \
  $cells $registers $cell_area $row_area [expr {100 * $cell_area / $row_area}]]
report_design_area

# static drop on the top grid, fed at the bumps, with each slice drawing a fixed power
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SLICE_POWER_MW) / 1000.0}]
  }
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc [file rootname $::env(BUMPS)]_$net.vsrc
}
