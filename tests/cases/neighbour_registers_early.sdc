# Read after the mode func SDC, whose minimum input delays are 0 ps. The
# message buffer's, the receive pipeline's and the MAC's port registers may be
# clocked up to 50 ps ahead of their own block's mean, so their outputs can
# change that much before the reference edge.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set early 50

set neighbour_inputs [get_ports {mb_valid mb_data* mb_desc* lr_valid lr_data* tx_credit}]
set_input_delay {*}$outside -min [expr {-$early}] $neighbour_inputs
