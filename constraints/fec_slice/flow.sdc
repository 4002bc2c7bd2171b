# clock
create_clock -name clk -period 1000 [get_ports clk]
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

# lanes and control bundle, west
set west_inputs [get_ports {in_lanes* in_ctrl*}]
set_input_delay {*}$outside -max 600 $west_inputs
set_input_delay {*}$outside -min 25 $west_inputs

# lanes and control bundle, east
set east_outputs [get_ports {out_lanes* out_ctrl*}]
set_output_delay {*}$outside -max 600 $east_outputs
set_output_delay {*}$outside -min -30 $east_outputs

# reset station and scan, spine side
set_input_delay {*}$outside -max 600 [get_ports {rst_n scan_in*}]
set_input_delay {*}$outside -min 25 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Layout leaves scan_en free, so that shift paths and the clock gates' test
# enables get hold repair. The tester changes scan_en only in a cycle of the
# 10 ns shift period (Integration notes, section Test), so its paths get ten
# cycles for setup and keep hold at the launch edge, with the budget of mode
# shift. Mode shift signs the same paths off at the 10 ns period.
set_input_delay {*}$outside -max 6000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
