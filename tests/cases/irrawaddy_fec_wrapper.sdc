# clock
create_clock -name clk -period 1000 [get_ports clk]

# chip drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# every port on the clock
set_input_delay -clock clk -max 400 [all_inputs -no_clocks]
set_input_delay -clock clk -min 0 [all_inputs -no_clocks]
set_output_delay -clock clk -max 450 [all_outputs]
set_output_delay -clock clk -min 0 [all_outputs]

# scan_en changes only in test, at the 10 ns shift period
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
