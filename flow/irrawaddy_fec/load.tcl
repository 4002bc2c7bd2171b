define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(SLICE_SLOW_LIB)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(SLICE_FAST_LIB)] {
  read_liberty -corner fast $lib
}
read_db $::env(IN_DB)

if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Every port path needs up to 100 ps of hold at the fast corner, because its budget
# counts from a clock arrival of some 350 ps with 5 % derates each way. Delay cells
# give that in far less area than buffers, and the regions at the ports have room.
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc database_units {value} {
  expr {round($value * $::dbu)}
}

# worst and total slack of setup and hold at both corners
proc report_corners {stage} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup %.1f ps, tns %.1f ps; hold %.1f ps, tns %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# clock arrival at a pin, midway between early and late, as port budgets take it
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc summary {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "%5d  %7.1f  %7.1f  %7.1f  %6.1f  %6.1f" [llength $values] [lindex $values 0] [lindex $values end] \
    $mean [expr {[lindex $values end] - [lindex $values 0]}] \
    [expr {max($mean - [lindex $values 0], [lindex $values end] - $mean)}]
}

# registers that take mission inputs or drive mission outputs, and their clock arrival
proc report_port_registers {} {
  set inputs {}
  set outputs {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name eq "clk" || [string match scan_* $name]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    lappend registers [get_full_name [get_cells -of_objects $pin]]
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    lappend registers [get_full_name [get_cells -of_objects $pin]]
  }
  set clock_pins {}
  foreach name [lsort -unique $registers] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend clock_pins [get_pins $name/CLK]
    }
  }
  puts "port registers   count   earliest   latest     mean    skew  from mean (ps)"
  foreach corner {slow fast} {
    set values {}
    foreach pin $clock_pins {
      set arrival [clock_arrival $pin $corner]
      if {$arrival ne ""} {
        lappend values $arrival
      }
    }
    puts [format "%-15s %s" $corner [summary $values]]
  }
}
