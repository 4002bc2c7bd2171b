source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]

detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1
check_placement

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
