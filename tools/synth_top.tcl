foreach file $::env(SYNTH_LIBS) {
  read_liberty $file
}
read_liberty $::env(SLICE_LIB)
read_lef $::env(TECH_LEF)
foreach file $::env(CELL_LEFS) {
  read_lef $file
}

set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(SYNTH_THREADS)

# Registers keep their names and stay one for one with the RTL, so that
# sign-off's register check and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The slice RTL only declares the partition, which stays an instance of its Liberty cell.
read_rtl -top $::env(DESIGN) -blackbox fec_slice {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

synthesize -effort high
report_results
report_cell_usage > $::env(SYNTH_STAT)
report_checks -path_count 5 > $::env(SYNTH_TIMING)
write_netlist $::env(NETLIST)
