source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]

# release 2.0's cells in their places, with the spares wired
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

# the patch's paths: through the decode into the last station's bit 39, into
# the new port register, and from it to the port
foreach line [split [read [open $::env(SPARE_LIST)]] \n] {
  if {[lindex $line 0] eq "port_register"} {
    set register [lindex $line 2]
  }
  if {[lindex $line 0] eq "last_packet"} {
    set decode [lindex $line 2]
  }
}
set paths [open $::env(REPORT_DIR)/patch_paths.rpt w]
foreach path {max min} corner {slow fast} {
  foreach pin [list $decode/Y $register/D] {
    with_output_to_variable text {
      report_checks -path_delay $path -corner $corner -through [get_pins $pin] -fields {slew cap fanout} -digits 1
    }
    puts $paths $text
  }
  with_output_to_variable text {
    report_checks -path_delay $path -corner $corner -from [get_pins $register/CLK] -to [get_ports tx_desc\[39\]] \
      -fields {slew cap fanout} -digits 1
  }
  puts $paths $text
}
close $paths

# clock at the port registers
report_port_registers
