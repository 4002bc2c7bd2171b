source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]

# fill every free site of the rows, then tie the new cells to the rails
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(OUT_NETLIST)

# timing on extracted wires, at both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_SPEF)
read_spef $::env(OUT_SPEF)

report_corners final
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORT_DIR)/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORT_DIR)/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# clock at the port registers, and the whole tree
report_port_registers
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency

# cells and wire
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in [concat $::env(FILL_CELLS) $::env(TAP_CELL)]} {
    continue
  }
  incr cells
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set length 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    incr length [$wire getLength]
  }
}
puts [format "top cells %d, cell area %.1f um2, signal wire %.0f um" $cells $area [microns $length]]
