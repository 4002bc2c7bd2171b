set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTE_ADJUSTMENT)

global_route -congestion_report_file [file rootname $::env(OUTPUT_DB)]_first_congestion.rpt
estimate_parasitics -global_routing
puts "after global route"
report_corners

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# The router keeps the first route's congestion markers until a route
# stores new ones, so they are cleared to count the final route's alone.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
set congestion [file rootname $::env(OUTPUT_DB)]_congestion.rpt
global_route -end_incremental -congestion_report_file $congestion
set markers [$block findMarkerCategory "Global route"]
set overflow [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
puts "congested gcell edges after repair: $overflow"
estimate_parasitics -global_routing
puts "after repair"
report_corners
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wire_length -summary -global_route

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_guides [file rootname $::env(OUTPUT_DB)].guide

# Detailed routing starts only from routes without overflow and with
# setup nearly met at both corners.
if {$overflow} {
  error "global routes overflow at $overflow places, see $congestion"
}
foreach corner {slow fast} {
  if {[worst_slack -max -scene $corner] < -$::env(ROUTE_SLACK_LIMIT)} {
    error "setup misses by more than $::env(ROUTE_SLACK_LIMIT) ps at the $corner corner"
  }
}
