# From the clock tree on, stages repair at the slow and the fast corner at once.
if {[info exists ::env(FAST_LIBS)]} {
  define_corners slow fast
  foreach file [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $file
  }
  foreach file [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $file
  }
} else {
  foreach file [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $file
  }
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

proc report_corners {} {
  foreach corner {slow fast} {
    puts [format "%s corner: setup WNS %.1f ps, TNS %.1f ps, hold worst %.1f ps, TNS %.1f ps" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

# mean arrival of the rising clock edge at the macros' clock pins
proc macro_clock_arrival {corner} {
  set sum 0.0
  set count 0
  set macros {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [get_cells [$inst getName]]
    }
  }
  foreach pin [get_pins -of_objects $macros] {
    if {![get_property $pin is_clock]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner $pin}
    if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  expr {$sum / $count}
}
