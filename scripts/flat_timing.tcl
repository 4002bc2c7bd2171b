proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {LIBS TOP_NETLIST SLICE_NETLIST SLICE_LEF TOP_SPEF SLICE_SPEF SDC} {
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
set mode $::env(MODE)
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

# A cell without a timing view links as an empty box, and only physical
# cells may. A slice netlist other than the one that the top was built on
# links too, so its ports are held to the slice abstract.
set physical [expr {[info exists ::env(PHYSICAL_CELLS)] ? $::env(PHYSICAL_CELLS) : ""}]
set boxes {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  if {[get_property $cell liberty_cell] ni {"" NULL}} {
    continue
  }
  set master [get_property $cell ref_name]
  set known 0
  foreach pattern $physical {
    if {[string match $pattern $master]} {
      set known 1
    }
  }
  if {!$known} {
    dict incr boxes $master
  }
}
if {[dict size $boxes]} {
  fail "cells without a timing view: [join [lrange [dict keys $boxes] 0 4] {, }]"
}

set file [open $::env(SLICE_LEF)]
set expected {}
set pin ""
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*PIN (\S+)} $line -> name]} {
    set pin $name
    set supply 0
  } elseif {$pin ne "" && [regexp {^\s*USE (POWER|GROUND)} $line]} {
    set supply 1
  } elseif {$pin ne "" && [regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
    if {!$supply} {
      lappend expected $pin
    }
    set pin ""
  }
}
close $file
set first [lindex $instances 0]
set linked [lmap pin [get_pins $first/*] {string range [get_full_name $pin] [string length $first/] end}]
set missing [lmap name $expected {expr {$name in $linked ? [continue] : $name}}]
set extra [lmap name $linked {expr {$name in $expected ? [continue] : $name}}]
if {![llength $expected] || [llength $missing] || [llength $extra]} {
  fail "$slice netlist and abstract differ: [llength $missing] pins missing ([join [lrange $missing 0 2] {, }]),\
    [llength $extra] extra ([join [lrange $extra 0 2] {, }])"
}

# parasitics
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach instance $::instances {
    read_spef -path $instance $::env(SLICE_SPEF)
  }
}
read_parasitics

# constraints
# The SPEF is read again after the SDC, because a port load set after the
# parasitics is timed wrongly until they are read anew.
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
set extra_sdc [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : ""}]
if {$extra_sdc ne ""} {
  if {![file readable $extra_sdc]} {
    fail "EXTRA_SDC file $extra_sdc is missing"
  }
  read_sdc $extra_sdc
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
read_parasitics

# annotation
# The report lists unannotated drivers, then partly annotated ones. A driver
# is left out when its net has no load or holds a constant, since neither is
# timed.
sta::with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $text -> listed partly]} {
  fail "annotation report not understood"
}
set unannotated {}
set unloaded 0
set constant 0
set read 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr read
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "annotation report names $name, which is no pin"
  }
  set net [get_nets -quiet -of_objects $pin]
  set others 0
  if {$net ne ""} {
    set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  if {$others <= 0} {
    incr unloaded
  } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr constant
  } else {
    lappend unannotated $name
  }
}
if {$read != $listed + $partly} {
  fail "annotation report counts [expr {$listed + $partly}] drivers and lists $read"
}

# slack
proc nanoseconds {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

proc worst_paths {side count} {
  find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack
}

set report [open $::env(REPORT) w]
puts $report "flat timing of $top, mode $mode, corner $corner"
puts $report ""
puts $report "top netlist     $::env(TOP_NETLIST)"
puts $report "slice netlist   $::env(SLICE_NETLIST)"
puts $report "top spef        $::env(TOP_SPEF)"
puts $report "slice spef      $::env(SLICE_SPEF)"
puts $report "sdc             $::env(SDC)"
if {$extra_sdc ne ""} {
  puts $report "extra sdc       $extra_sdc"
}
puts $report "clocks          $clocks"
puts $report "slices          [llength $instances] ([join $instances {, }])"
puts $report "unannotated     [llength $unannotated] (left out: $unloaded without load, $constant constant)"
foreach name [lrange $unannotated 0 19] {
  puts $report "  $name"
}
puts $report ""

set failures {}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] unannotated nets"
}
foreach side {max min} check {setup hold} {
  set ends [worst_paths $side 10]
  if {![llength $ends]} {
    fail "no $check path found"
  }
  set worst [[lindex $ends 0] slack]
  set failing [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max -1e-6]]
  puts $report [format "%-5s worst slack %s ns, failing endpoints %d" $check [nanoseconds $worst] $failing]
  if {$worst < 0} {
    lappend failures "$check slack [nanoseconds $worst] ns"
  } elseif {$check eq "setup" && [info exists ::env(SETUP_MIN)] && $::env(SETUP_MIN) ne "" && $worst < $::env(SETUP_MIN) * 1e-9} {
    lappend failures "setup slack [nanoseconds $worst] ns, below $::env(SETUP_MIN) ns"
  }
  foreach end $ends {
    puts $report [format "  %9s  %s -> %s" [nanoseconds [$end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  puts $report ""
}

# paths across the slice edges
set edge_pins [get_pins -of_objects [get_cells $instances]]
foreach side {max min} check {setup hold} {
  set ends [find_timing_paths -path_delay $side -through $edge_pins -group_path_count 1]
  if {![llength $ends]} {
    fail "no $check path crosses a slice edge"
  }
  puts $report [format "%-5s worst slack across slice edges %s ns" $check [nanoseconds [[lindex $ends 0] slack]]]
}
puts $report ""

# worst paths in full
foreach side {max min} {
  sta::with_output_to_variable text {
    report_checks -path_delay $side -fields {slew capacitance fanout} -digits 1
  }
  puts $report $text
}
puts $report "result [expr {[llength $failures] ? "FAIL [join $failures {, }]" : "PASS"}]"
close $report

# slack of every top-level net, over its leaf pins
# A net into a slice is taken on through the port's net inside it.
set slack_file [open $::env(NET_SLACK) w]
puts $slack_file "net\tsetup_ns\thold_ns"
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  set leaves [get_ports -quiet -of_objects $net]
  foreach pin $pins {
    if {[get_property $pin is_hierarchical]} {
      set inner [get_nets -quiet [get_full_name $pin]]
      if {$inner ne ""} {
        lappend leaves {*}[get_pins -quiet -of_objects $inner]
      }
    } else {
      lappend leaves $pin
    }
  }
  set setup ""
  set hold ""
  foreach pin $leaves {
    set late [sta::time_ui_sta [get_property $pin slack_max]]
    set early [sta::time_ui_sta [get_property $pin slack_min]]
    if {abs($late) < 1.0 && ($setup eq "" || $late < $setup)} {
      set setup $late
    }
    if {abs($early) < 1.0 && ($hold eq "" || $early < $hold)} {
      set hold $early
    }
  }
  puts $slack_file [join [list [get_full_name $net] \
    [expr {$setup eq "" ? "-" : [nanoseconds $setup]}] [expr {$hold eq "" ? "-" : [nanoseconds $hold]}]] "\t"]
}
close $slack_file

if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "PASS flat timing, mode $mode, corner $corner"
