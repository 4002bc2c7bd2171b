set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# Fillers and decaps go in before routing, which then keeps clear of them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

lassign [split $::env(ROUTING_LAYERS) -] bottom top
set violations [file rootname $::env(OUTPUT_DB)]_drc.rpt
detailed_route -output_drc $violations -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set file [open $violations]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
puts "router violations $markers"
set faults [check_wiring]
puts "wiring faults $faults"

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUTPUT_NETLIST)

extract_parasitics -for_timing
report_corners
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wire_length -summary -detailed_route
report_design_area

if {$markers} {
  error "$markers router violations remain, see $violations"
}
