set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement
puts "before power recovery"
report_corners
report_design_area

# Setup slack beyond the repair margin is given to smaller, slower and fewer
# cells. Hold is repaired again, since a smaller cell can be faster.
repair_timing -recover_power $::env(RECOVER_POWER) -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

puts "after power recovery"
report_corners
report_design_area

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
