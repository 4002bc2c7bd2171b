# Flat timing counts the top's port budgets from the mean clock arrival over
# the registers of both levels, which lies 13 ps before the top's own at FF.
# The last layout stage repairs the inputs' hold from that earlier arrival.
source constraints/irrawaddy_fec_3_0/flow.sdc
set_input_delay {*}$outside -min -13 [get_ports {mb_valid mb_data* mb_desc* lr_valid lr_data* tx_credit rst_n scan_in*}]
