foreach file [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $file
}

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $file
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc database_units {value} {
  expr {round($value * $::dbu)}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}
