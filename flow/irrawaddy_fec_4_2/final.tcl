source flow/irrawaddy_fec_3_0/extracted.tcl
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]

# release 4.1's cells in their places, with the spares wired
check_placement
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(OUT_NETLIST)

# timing on extracted wires, at both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_SPEF)
read_spef $::env(OUT_SPEF)

report_corners final
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORT_DIR)/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORT_DIR)/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the patch's paths: from the report's path and the mask through the tree
# into the averages' gate, and through the nets that gained a load
set paths [open $::env(REPORT_DIR)/patch_paths.rpt w]
set enable [get_pins {u_loss_estimator.u_average_gate.u_cell/ENA}]
foreach path {max min} corner {slow fast} {
  foreach from [list [get_pins {u_loss_estimator.report_path[*]$_DFF_P_/CLK}] \
    [get_pins {u_cfg_decoder.path_mask[*]$_SDFFE_PP1P_/CLK}] [get_pins {u_loss_estimator.report_valid$_SDFF_PP0_/CLK}]] {
    with_output_to_variable text {
      report_checks -path_delay $path -corner $corner -from $from -to $enable -format full_clock -fields {slew cap fanout} -digits 1
    }
    puts $paths $text
  }
  with_output_to_variable text {
    report_checks -path_delay $path -corner $corner -through [get_pins {u_loss_estimator.report_path[*]$_DFF_P_/QN}] \
      -group_path_count 3 -fields {slew cap fanout} -digits 1
  }
  puts $paths $text
}
close $paths

# clock at the port registers
report_port_registers
