read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(IN_DEF)

# Every net but the changed ones is a special net here, so the router keeps
# to their wires. The changed nets are wired in M2 to M4 and reach their
# pins from M1; those that keep released wiring have it in M1 to M4 too.
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -congestion_iterations 20 -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -or_seed 1 \
  -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1

write_def $::env(OUT_DEF)
