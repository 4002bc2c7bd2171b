foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
source $::env(SET_RC_TCL)

estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
write_verilog $::env(NETLIST_FILE)
