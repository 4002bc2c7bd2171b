# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# message buffer, west
set message_inputs [get_ports {mb_valid mb_data* mb_desc*}]
set_input_delay {*}$outside -max 400 $message_inputs
set_input_delay {*}$outside -min 0 $message_inputs
set_output_delay {*}$outside -max 450 [get_ports mb_ready]
set_output_delay {*}$outside -min 0 [get_ports mb_ready]

# loss reports, north
set loss_inputs [get_ports {lr_valid lr_data*}]
set_input_delay {*}$outside -max 550 $loss_inputs
set_input_delay {*}$outside -min 0 $loss_inputs

# mac transmit path, east
set_input_delay {*}$outside -max 400 [get_ports tx_credit]
set_input_delay {*}$outside -min 0 [get_ports tx_credit]
set mac_outputs [get_ports {tx_valid tx_data* tx_desc*}]
set_output_delay {*}$outside -max 450 $mac_outputs
set_output_delay {*}$outside -min 0 $mac_outputs

# reset and test
set test_inputs [get_ports {rst_n scan_in*}]
set_input_delay {*}$outside -max 400 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Layout leaves scan_en free, so that shift paths and the clock gates' test enables
# get hold repair. It only changes in test, where clk runs at the 10 ns shift period,
# so its paths get ten cycles for setup and keep hold at the launch edge, and its
# budget is the one of mode shift.
set_input_delay {*}$outside -max 4000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
