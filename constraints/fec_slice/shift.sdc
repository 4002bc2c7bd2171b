# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The repair-row macro has one timing view, the same at every corner, so its
# delays get a 10 % derate each way in place of a slow and a fast view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# neighbour drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every in_ pin and rst_n is driven by a register of the top or of the
# neighbour slice, and every out_ pin changes at least 30 ps plus the hold
# uncertainty after the mean clock arrival, so inputs are taken to change no
# earlier than 25 ps after it. The difference covers the skew between the
# register means of the two levels (Plan, Partition budgets).

# scan chains, spine side
# scan_en is timed here, not held high, so that its own paths to the scan
# flops and the clock gates' test enables are signed off at the shift period.
# The flow's ten-cycle multicycle on scan_en stands for this check.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 6000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 6000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# reset station, spine side
set_input_delay {*}$outside -max 6000 [get_ports rst_n]
set_input_delay {*}$outside -min 25 [get_ports rst_n]

# lanes and control bundle, west and east
set west_inputs [get_ports {in_lanes* in_ctrl*}]
set_input_delay {*}$outside -max 6000 $west_inputs
set_input_delay {*}$outside -min 25 $west_inputs
set east_outputs [get_ports {out_lanes* out_ctrl*}]
set_output_delay {*}$outside -max 6000 $east_outputs
set_output_delay {*}$outside -min -30 $east_outputs
