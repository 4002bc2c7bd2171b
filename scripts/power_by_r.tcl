proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {TOP SLICE MACRO RUN CYCLES FROM_NS TO_NS LEAST_ANNOTATED SCOPE ROW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "no $name given"
  }
}
foreach name {LIBS TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC VCD} {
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
set run $::env(RUN)
set cycles $::env(CYCLES)
set from_ns $::env(FROM_NS)
set to_ns $::env(TO_NS)
set least_annotated $::env(LEAST_ANNOTATED)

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

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

read_spef $::env(TOP_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(SLICE_SPEF)
}

# activity window
# The bench gives the window in ns, and the dump counts in its own steps.
set file [open $::env(VCD)]
set head [read $file 4096]
close $file
if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $head -> step unit]} {
  fail "no timescale in $::env(VCD)"
}
set step_ns [expr {$step * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
set begin_step [expr {round($from_ns / $step_ns)}]
set end_step [expr {round($to_ns / $step_ns)}]
if {$end_step <= $begin_step} {
  fail "empty activity window, $from_ns to $to_ns ns"
}

# The dump holds the nets of the top and of each slice, not the cells' pins,
# so every pin takes the activity of its net.
read_vcd -scope $::env(SCOPE) -nets -begin_time $begin_step -end_time $end_step $::env(VCD)

# pins with activity from the dump
# Pins of cells without a power view and unconnected pins are left out, as
# no power is computed for them. The pins of the clock tree ahead of the
# first gate take their activity from the clock, which wins over the dump.
set pins 0
set annotated 0
set missing {}
set origins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} {
    continue
  }
  if {[get_property [get_cells -of_objects $pin] liberty_cell] in {"" NULL}} {
    continue
  }
  if {[get_nets -quiet -of_objects $pin] eq ""} {
    continue
  }
  incr pins
  if {[lindex [get_property $pin activity] 2] in {vcd saif}} {
    incr annotated
  } else {
    dict incr origins [lindex [get_property $pin activity] 2]
    if {[llength $missing] < 5} {
      lappend missing "[get_full_name $pin] [get_property $pin activity]"
    }
  }
}
if {!$pins} {
  fail "no pin found"
}
set annotated_pct [expr {100.0 * $annotated / $pins}]
puts [format "pins %d, from the dump %d (%.2f %%)" $pins $annotated $annotated_pct]
puts "pins by other origin: $origins"
foreach name $missing {
  puts "  no activity: $name"
}
if {$annotated_pct < $least_annotated} {
  fail [format "%.2f %% of pins have activity from the dump, less than %s %%" $annotated_pct $least_annotated]
}

# power by group
sta::with_output_to_variable text {
  report_power -digits 4
}
puts $text
set groups {top slice macro}
foreach group $groups {
  set power($group) {0.0 0.0 0.0 0.0}
  set cells($group) 0
}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  set master [get_property $cell liberty_cell]
  if {$master in {"" NULL}} {
    continue
  }
  set name [get_full_name $cell]
  set group top
  if {[get_property $cell ref_name] eq $::env(MACRO)} {
    set group macro
  } elseif {[lsearch -exact $instances [lindex [split $name /] 0]] >= 0} {
    set group slice
  }
  incr cells($group)
  set power($group) [lmap sum $power($group) part [sta::instance_power $cell [sta::cmd_scene]] {expr {$sum + $part}}]
}

foreach group $groups {
  if {!$cells($group)} {
    fail "no cell counted in group $group"
  }
}
puts "cells: top $cells(top), slice $cells(slice), macro $cells(macro)"

proc milliwatts {watts} {
  format %.3f [expr {$watts * 1e3}]
}

set total {0.0 0.0 0.0 0.0}
foreach group $groups {
  set total [lmap sum $total part $power($group) {expr {$sum + $part}}]
}
set row [list $run $cycles]
foreach group $groups {
  lappend row [milliwatts [lindex $power($group) 3]]
}
lappend row [milliwatts [lindex $total 3]]
foreach part {0 1 2} {
  lappend row [milliwatts [lindex $total $part]]
}
lappend row [format %.2f $annotated_pct]
set file [open $::env(ROW) w]
puts $file [join $row \t]
close $file
puts "row [join $row { }]"

puts "PASS power of $run"
