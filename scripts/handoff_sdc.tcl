proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {LIBS SLICE_LIB TOP_NETLIST TOP_SPEF SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "no $name given"
  }
  foreach file $::env($name) {
    if {![file readable $file]} {
      fail "$name file $file is missing"
    }
  }
}
foreach name {TOP SLICE MODE CORNER REPORT CONSTRAINTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "no $name given"
  }
}
set top $::env(TOP)
set slice $::env(SLICE)

# top on the slice's timing view
foreach lib [concat $::env(LIBS) $::env(SLICE_LIB)] {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design $top

set instances [get_cells -quiet -filter "ref_name == $slice" *]
if {![llength $instances]} {
  fail "$top has no instance of $slice"
}

# parasitics and constraints
# The SDC asks for clock arrivals for its port budgets, so the SPEF is read
# before it. It is read again afterwards, because the timer keeps the nets it
# reduced for those arrivals and a later set_load does not reach them.
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
puts "sdc $::env(SDC)"
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(TOP_SPEF)

# clocks as the timer holds them
# The uncertainty has no property of its own, so it is read from the
# constraints that the timer writes back.
write_sdc -no_timestamp -digits 6 $::env(CONSTRAINTS)
set uncertainty [dict create]
set stream [open $::env(CONSTRAINTS)]
foreach line [split [read $stream] \n] {
  if {![string match "set_clock_uncertainty *" $line]} {
    continue
  }
  if {![regexp {^set_clock_uncertainty\s+(?:-(setup|hold)\s+)?(\S+)\s+(?:\[get_clocks\s+)?\{?([^\s\{\}\[\]]+)\}?\]?$} \
          $line -> side value clock_name]} {
    fail "cannot read back '$line'"
  }
  foreach check [expr {$side eq "" ? {setup hold} : $side}] {
    dict set uncertainty $clock_name $check $value
  }
}
close $stream

set unit [sta::unit_scaled_suffix time]
set clock_lines {}
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  lappend clock_lines [format "clock %s period %.3f %s" $clock [get_property [get_clocks $clock] period] $unit]
  foreach check {setup hold} {
    if {![dict exists $uncertainty $clock $check]} {
      fail "clock $clock has no $check uncertainty"
    }
    lappend clock_lines [format "clock %s %s uncertainty %.3f %s" $clock $check [dict get $uncertainty $clock $check] $unit]
  }
}
if {![llength $clock_lines]} {
  fail "the constraints define no clock"
}

# worst slack and endpoints with a check
foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
              -unique_paths_to_endpoint]
  set worst($check) ""
  set endpoints [dict create]
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst($check) eq "" || $slack < $worst($check)} {
      set worst($check) $slack
    }
    dict set endpoints [get_full_name [get_property $end endpoint]] 1
  }
  if {![dict size $endpoints]} {
    fail "no endpoint has a $check check"
  }
  set count($check) [dict size $endpoints]
}

set report [open $::env(REPORT) w]
puts $report "top $top, mode $::env(MODE), corner $::env(CORNER)"
foreach check {setup hold} {
  puts $report [format "%s worst slack %.3f %s" $check $worst($check) $unit]
}
foreach check {setup hold} {
  puts $report [format "%s endpoints %d" $check $count($check)]
}
foreach line $clock_lines {
  puts $report $line
}
close $report

puts [format "PASS timed %s, mode %s, corner %s, setup %.3f %s, hold %.3f %s" $top $::env(MODE) $::env(CORNER) \
        $worst(setup) $unit $worst(hold) $unit]
