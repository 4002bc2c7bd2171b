source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

# port buffers
buffer_ports -inputs -outputs

# Timing-driven placement had buffered some lane inputs 100 um inside the
# slice, which the abstract shows as over 20 fF of pin capacitance, and the
# top's slew check failed on the wire from the neighbour. Each lane port's
# only buffer is moved beside its pin, and the port nets are kept as they are.
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match {in_lanes*} [$bterm getName]] && ![string match {in_ctrl*} [$bterm getName]] &&
      ![string match {out_lanes*} [$bterm getName]] && ![string match {out_ctrl*} [$bterm getName]]} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set x [expr {max([$core xMin], min([$core xMax] - $width, [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax], [$pin yMin]))}]
  $inst setLocation $x $y
  incr moved
}
puts "port buffers moved beside their pins: $moved"
set_dont_touch [get_nets {in_lanes* in_ctrl* out_lanes* out_ctrl*}]

# fan-out and slew repair
# The fan-out limit also gives scan_en, which reaches every flop and clock
# gate, its buffer tree.
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design

detailed_placement
improve_placement
check_placement -verbose

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
