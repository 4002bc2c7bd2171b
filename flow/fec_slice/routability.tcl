source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTE_ADJUSTMENT)

# placement again from the timing-driven one, with the cells spread where
# the global routes are short of tracks
global_placement -incremental -routability_driven -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
