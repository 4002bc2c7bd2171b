set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners before
report_design_area

# Setup slack beyond the repair margin is given to smaller and slower cells.
# Hold is repaired after detailed routing, on extracted wires.
repair_timing -recover_power $::env(RECOVER_POWER) -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_corners after
report_design_area

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
