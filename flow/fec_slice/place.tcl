source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

# port buffers
buffer_ports -inputs -outputs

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
