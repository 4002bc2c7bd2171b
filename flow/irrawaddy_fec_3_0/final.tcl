source flow/irrawaddy_fec_3_0/extracted.tcl
source $::env(FLOW_DIR)/final.tcl
