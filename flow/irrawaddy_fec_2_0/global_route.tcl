source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]

# M8 and M9 carry the power grid alone
set_global_routing_layer_adjustment M2-M7 $::env(LAYER_ADJUSTMENT)
global_route -verbose -congestion_report_file $::env(REPORT_DIR)/congestion.rpt

# repair on the routes, and route the repaired nets again
# Hold is repaired after detailed routing, on extracted wires. Repair here,
# on estimates, had put some 600 buffers on outputs that the routed layout
# passes by about 90 ps.
estimate_parasitics -global_routing
report_corners routed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_incremental.rpt

estimate_parasitics -global_routing
report_corners repaired
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 5
}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
