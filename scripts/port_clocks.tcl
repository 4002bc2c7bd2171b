proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {LIBS TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "no $name given"
  }
  foreach file $::env($name) {
    if {![file readable $file]} {
      fail "$name file $file is missing"
    }
  }
}
set top $::env(TOP)
set slice $::env(SLICE)
set corner $::env(CORNER)

# both levels, linked flat
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $top

set instances [lsort [lmap cell [get_cells -filter "ref_name == $slice" *] {get_full_name $cell}]]
if {![llength $instances]} {
  fail "$top has no instance of $slice"
}

# parasitics and constraints
# The SPEF is read again after the SDC, because a port load set after the
# parasitics is timed wrongly until they are read anew.
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach instance $::instances {
    read_spef -path $instance $::env(SLICE_SPEF)
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics

set clocks [all_clocks]
if {[llength $clocks] != 1} {
  fail "expected one clock, found [llength $clocks]"
}
set clock [lindex $clocks 0]
set period [get_property $clock period]

# A register is placed at a level by its name, so a slice's registers are
# those under one of its instances and the top's are all others.
proc level_of {name} {
  foreach instance $::instances {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return $::top
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# clock pins of every register
# The repair-row SRAMs are clocked ahead of the register tree on purpose, so
# they are left out of the registers and of their mean.
set clock_pin_of [dict create]
set registers [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    continue
  }
  set cell [get_full_name $cell]
  set level [level_of $cell]
  set time [arrival $pin]
  dict set clock_pin_of $cell $pin
  dict lappend registers $level $time
}
foreach level [concat [list $top] $instances] {
  if {![dict exists $registers $level]} {
    fail "$level has no register"
  }
}

# leaf pins on the far side of each port
# A slice port is a hierarchical pin in the flat design, so its leaf pins
# are taken from the net inside the instance.
proc inner_pins {port direction} {
  set net [get_nets -quiet $port]
  if {$net eq ""} {
    return {}
  }
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
    if {![get_property $pin is_hierarchical]} {
      lappend pins $pin
    }
  }
  return $pins
}

set sources [dict create]
set sinks [dict create]
set clock_port [get_full_name [get_property $clock sources]]
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ne $clock_port} {
    dict lappend sources $top {*}[inner_pins [get_full_name $port] input]
  }
}
dict set sinks $top [get_ports -filter "direction == output"]
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "input"} {
      dict lappend sources $instance {*}[inner_pins $name input]
    } else {
      dict lappend sinks $instance {*}[inner_pins $name output]
    }
  }
}

# registers on port paths
# A source that the case analysis holds (scan_en) starts no path in this
# mode, and the clock inputs of the slices lead to every register.
proc register_of {pin} {
  set cell [get_full_name [get_cells -of_objects $pin]]
  return [expr {[dict exists $::clock_pin_of $cell] ? $cell : ""}]
}

set port_registers [dict create]
foreach level [concat [list $top] $instances] {
  set found [dict create]
  set live {}
  foreach pin [dict get $sources $level] {
    if {[sta::pin_sim_logic_value $pin] ni {0 1} && [get_property $pin clocks] eq ""} {
      lappend live $pin
    }
  }
  if {[llength $live]} {
    foreach pin [get_fanout -from $live -endpoints_only] {
      set cell [register_of $pin]
      if {$cell ne ""} {
        dict set found $cell input
      }
    }
  }
  foreach pin [get_fanin -to [dict get $sinks $level] -startpoints_only] {
    set cell [register_of $pin]
    if {$cell eq ""} {
      continue
    }
    if {[dict exists $found $cell]} {
      dict set found $cell both
    } else {
      dict set found $cell output
    }
  }
  if {![dict size $found]} {
    fail "$level has no register on a port path"
  }
  dict set port_registers $level $found
}

# arrival against the mean of each level
# The bar is the larger of 5 % of the period and 30 ps, unless a tolerance
# is given.
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

if {[info exists ::env(TOLERANCE)] && $::env(TOLERANCE) ne ""} {
  set tolerance $::env(TOLERANCE)
} else {
  set tolerance [expr {max(0.05 * $period, 30.0)}]
}

set report [open $::env(REPORT) w]
set table [open $::env(TABLE).new w]
puts $report "clock arrival at port registers of $top, corner $corner"
puts $report ""
puts $report "top netlist     $::env(TOP_NETLIST)"
puts $report "slice netlist   $::env(SLICE_NETLIST)"
puts $report "top spef        $::env(TOP_SPEF)"
puts $report "slice spef      $::env(SLICE_SPEF)"
puts $report "sdc             $::env(SDC)"
puts $report [format "period          %.1f ps" $period]
puts $report [format "tolerance       %.1f ps" $tolerance]
puts $report ""
puts $report [format "%-14s %9s %9s %9s %9s %9s %9s %9s %8s" level registers mean ports \
  "min" "max" spread "offset" over]
puts $table "level\tregister\tside\tarrival_ps\toffset_ps"

set failures {}
set top_mean [mean [dict get $registers $top]]
foreach level [concat [list $top] $instances] {
  set level_mean [mean [dict get $registers $level]]
  set times {}
  set worst ""
  set over {}
  dict for {cell side} [dict get $port_registers $level] {
    set time [arrival [dict get $clock_pin_of $cell]]
    set offset [expr {$time - $level_mean}]
    lappend times $time
    if {$worst eq "" || abs($offset) > abs($worst)} {
      set worst $offset
    }
    if {abs($offset) > $tolerance} {
      lappend over [format "%s %+.1f ps" $cell $offset]
    }
    puts $table [format "%s\t%s\t%s\t%.1f\t%+.1f" $level $cell $side $time $offset]
  }
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  puts $report [format "%-14s %9d %9.1f %9d %9.1f %9.1f %9.1f %+9.1f %8d" $level \
    [llength [dict get $registers $level]] $level_mean [llength $times] $early $late \
    [expr {$late - $early}] $worst [llength $over]]
  foreach line [lrange $over 0 9] {
    puts $report "  over  $line"
  }
  if {[llength $over]} {
    lappend failures "$level: [llength $over] port registers more than [format %.1f $tolerance] ps from the mean"
  }
}
puts $report ""
puts $report [format "top mean arrival %.1f ps" $top_mean]
foreach instance $instances {
  set level_mean [mean [dict get $registers $instance]]
  puts $report [format "  %-12s mean %.1f ps, %+.1f ps from the top" $instance $level_mean [expr {$level_mean - $top_mean}]]
}
puts $report ""
puts $report "result [expr {[llength $failures] ? "FAIL [join $failures {, }]" : "PASS"}]"
close $report
close $table
file rename -force $::env(TABLE).new $::env(TABLE)

if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "PASS port register clocks, corner $corner"
