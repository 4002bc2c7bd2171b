proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {LIBS SLICE_LIB TOP_NETLIST TOP_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "no $name given"
  }
  foreach file $::env($name) {
    if {![file readable $file]} {
      fail "$name file $file is missing"
    }
  }
}
foreach name {TOP SLICE CLOCK_PIN CORNER MODES SDC_DIR LIMIT SLICES REPORT TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "no $name given"
  }
}
set top $::env(TOP)
set slice $::env(SLICE)
set corner $::env(CORNER)
set modes $::env(MODES)
set limit $::env(LIMIT)
set wanted $::env(SLICES)
foreach mode $modes {
  set sdc($mode) [file join $::env(SDC_DIR) $mode.sdc]
  if {![file readable $sdc($mode)]} {
    fail "SDC file $sdc($mode) of mode $mode is missing"
  }
}

# the routed top, with the slices as timing views
set libs [concat $::env(LIBS) $::env(SLICE_LIB)]
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design $top

set instances [lsort [lmap cell [get_cells -filter "ref_name == $slice" *] {get_full_name $cell}]]
if {[llength $instances] < $wanted} {
  fail "$top has [llength $instances] instances of $slice, $wanted wanted"
}
foreach instance $instances {
  if {[get_property [get_cells $instance] liberty_cell] in {"" NULL}} {
    fail "$instance has no timing view"
  }
}

# one scene for each mode, both on this corner's parasitics
# The SDC is read ahead of the parasitics, since a port load set after them
# is timed wrongly until they are read anew.
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode $sdc($mode)
}
read_spef -name $corner $::env(TOP_SPEF)
foreach mode $modes {
  define_scene $mode -mode $mode -liberty $libs -spef $corner
}
foreach mode $modes {
  set_mode $mode
  set clocks [all_clocks]
  if {[llength $clocks] != 1} {
    fail "mode $mode has [llength $clocks] clocks, one expected"
  }
  set_propagated_clock $clocks
  set period($mode) [get_property $clocks period]
}

# arrival of the rising edge at each slice, early and late, and its slew
# The slew is shown only. A slow edge also delays the tree inside the slice,
# which the view times from it.
proc arrival {mode pin} {
  sta::with_output_to_variable text {
    report_arrival -scene $mode -digits 3 $pin
  }
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return {}
  }
  sta::with_output_to_variable text {
    report_slews -scenes $mode -digits 3 $pin
  }
  if {![regexp {\^ [0-9.]+:([0-9.]+)} $text -> slew]} {
    set slew NaN
  }
  return [list $early $late $slew]
}

set clock_pin $::env(CLOCK_PIN)
set times [dict create]
set missing {}
foreach mode $modes {
  foreach instance $instances {
    set pin [get_pins -quiet $instance/$clock_pin]
    set found [expr {$pin eq "" ? {} : [arrival $mode $pin]}]
    if {![llength $found]} {
      lappend missing "$instance/$clock_pin in mode $mode"
    }
    dict set times $mode $instance $found
  }
}
if {[llength $missing]} {
  fail "no clock arrival at [join $missing {, }]"
}

# clock path of each slice, back to its port
# Every driver on it must carry parasitics, or the arrival would miss the
# wires of the top.
proc clock_path {pin} {
  set drivers {}
  for {set step 0} {$step < 100} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      fail "[get_full_name $pin] is on no net"
    }
    set port [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {$port ne ""} {
      return [concat [list [get_full_name $port]] $drivers]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      fail "net [get_full_name $net] has [llength $driver] drivers"
    }
    set inputs {}
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[sta::is_clock $input]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      fail "[get_full_name $driver] has [llength $inputs] clock inputs"
    }
    set drivers [concat [list [get_full_name $driver]] $drivers]
    set pin [lindex $inputs 0]
  }
  fail "clock path of [get_full_name $pin] longer than 100 cells"
}

sta::with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
set unannotated [lmap line [lrange [split $text "\n"] 1 end] {string trim $line}]
set paths [dict create]
foreach instance $instances {
  set path [clock_path [get_pins $instance/$clock_pin]]
  set bare [lmap name $path {expr {$name in $unannotated ? $name : [continue]}}]
  if {[llength $bare]} {
    fail "clock path of $instance unannotated at [join $bare {, }]"
  }
  dict set paths $instance $path
}

# spread of the late arrivals in each mode
set report [open $::env(REPORT) w]
set table [open $::env(TABLE).new w]
puts $report "clock arrival at the slices of $top, corner $corner"
puts $report ""
puts $report "top netlist     $::env(TOP_NETLIST)"
puts $report "top spef        $::env(TOP_SPEF)"
puts $report "slice view      $::env(SLICE_LIB)"
foreach mode $modes {
  puts $report [format "%-15s %s, period %.0f ps" "sdc $mode" $sdc($mode) $period($mode)]
}
puts $report [format "limit           %.1f ps" $limit]
puts $report ""
puts $table "corner\tmode\tslice\tearly_ps\tlate_ps\toffset_ps\tslew_ps"

set failures {}
foreach mode $modes {
  set lates [lmap {instance found} [dict get $times $mode] {lindex $found 1}]
  set earliest [tcl::mathfunc::min {*}$lates]
  set latest [tcl::mathfunc::max {*}$lates]
  set spread [expr {$latest - $earliest}]

  puts $report "mode $mode"
  puts $report [format "  %-12s %9s %9s %9s %9s  %s" slice early late offset slew "last driver"]
  dict for {instance found} [dict get $times $mode] {
    lassign $found early late slew
    set offset [expr {$late - $earliest}]
    puts $report [format "  %-12s %9.1f %9.1f %+9.1f %9.1f  %s" $instance $early $late $offset $slew \
      [lindex [dict get $paths $instance] end]]
    puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $corner $mode $instance $early $late $offset $slew]
  }
  puts $report [format "  spread of the late arrivals %.1f ps, limit %.1f ps" $spread $limit]
  puts $report ""
  puts [format "mode %s corner %s: late arrival %.1f to %.1f ps, spread %.1f ps" $mode $corner $earliest $latest $spread]
  if {$spread > $limit} {
    lappend failures [format "mode %s: spread %.1f ps over %.1f ps" $mode $spread $limit]
  }
}
puts $report "result [expr {[llength $failures] ? "FAIL [join $failures {, }]" : "PASS"}]"
close $report
close $table
file rename -force $::env(TABLE).new $::env(TABLE)

if {[llength $failures]} {
  fail "slice clock spread, corner $corner: [join $failures {, }]"
}
puts "PASS slice clock spread, corner $corner"
