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
set mode $::env(MODE)
set corner $::env(CORNER)
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : ""}]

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

# clock tree, from the clock ports to the clock pins of registers and macros
# A slice port is a hierarchical pin in the flat design, so the walk goes on
# from the net of the same name inside the instance.
proc loads_of {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin is_hierarchical]} {
      set inner [get_nets -quiet [get_full_name $pin]]
      if {$inner ne ""} {
        lappend loads {*}[loads_of $inner]
      }
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

set tree [dict create]
set sinks [dict create]
set drivers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set tree [get_full_name $source] $source
    lappend drivers $source
  }
}
while {[llength $drivers]} {
  set next {}
  foreach driver $drivers {
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    foreach pin [loads_of $net] {
      set name [get_full_name $pin]
      if {[dict exists $tree $name]} {
        continue
      }
      dict set tree $name $pin
      set sink 1
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          set sink 0
          if {![dict exists $tree [get_full_name $output]]} {
            dict set tree [get_full_name $output] $output
            lappend next $output
          }
        }
      }
      if {$sink} {
        dict set sinks $name 1
      }
    }
  }
  set drivers $next
}

# every register must hang on the tree
set register_pins [all_registers -clock_pins]
set missing [lmap pin $register_pins {expr {[dict exists $tree [get_full_name $pin]] ? [continue] : [get_full_name $pin]}}]
if {[llength $missing]} {
  fail "[llength $missing] register clock pins are not on the clock tree ([join [lrange $missing 0 2] {, }])"
}

# slew at every pin of the tree, late, the worse of rise and fall
proc level_of {name} {
  foreach instance $::instances {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return $::top
}

proc keep_worst {key slew name} {
  if {![dict exists $::worst_of $key] || $slew > [lindex [dict get $::worst_of $key] 0]} {
    dict set ::worst_of $key [list $slew $name]
  }
}

set slews {}
set worst_of [dict create]
dict for {name pin} $tree {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "no slew at $name"
  }
  lappend slews [list $slew $name]
  set level [level_of $name]
  set kind [expr {[dict exists $sinks $name] ? "clock pins" : "tree cells"}]
  keep_worst "$level $kind" $slew $name
  keep_worst $kind $slew $name
}
# The limit is the specification's, on the clock pins of registers and
# macros; the tree's own pins are reported.
set slews [lsort -real -decreasing -index 0 $slews]
lassign [dict get $worst_of "clock pins"] worst worst_pin
set over 0
foreach entry $slews {
  if {$limit ne "" && [dict exists $sinks [lindex $entry 1]] && [lindex $entry 0] > $limit} {
    incr over
  }
}

set report [open $::env(REPORT) w]
puts $report "clock slew of $top, mode $mode, corner $corner"
puts $report ""
puts $report "top netlist     $::env(TOP_NETLIST)"
puts $report "slice netlist   $::env(SLICE_NETLIST)"
puts $report "top spef        $::env(TOP_SPEF)"
puts $report "slice spef      $::env(SLICE_SPEF)"
puts $report "sdc             $::env(SDC)"
puts $report "limit           [expr {$limit eq "" ? "none, reported only" : "$limit ps at the clock pins"}]"
puts $report "tree pins       [dict size $tree], [dict size $sinks] clock pins of registers and macros"
puts $report ""
puts $report [format "%-14s %-11s %9s  %s" level pins "worst ps" pin]
foreach level [concat [list $top] $instances] {
  foreach kind {"tree cells" "clock pins"} {
    if {[dict exists $worst_of "$level $kind"]} {
      lassign [dict get $worst_of "$level $kind"] slew name
      puts $report [format "%-14s %-11s %9.1f  %s" $level $kind $slew $name]
    }
  }
}
puts $report ""
puts $report "pins by slew"
foreach entry [lrange $slews 0 19] {
  puts $report [format "  %9.1f  %s" {*}$entry]
}
puts $report ""
set failed [expr {$limit ne "" && $worst > $limit}]
foreach kind {"tree cells" "clock pins"} {
  lassign [dict get $worst_of $kind] slew name
  puts $report [format "worst at %-11s %.1f ps at %s" $kind $slew $name]
}
if {$limit eq ""} {
  puts $report [format "worst %.1f ps at %s" $worst $worst_pin]
} else {
  puts $report [format "worst %.1f ps at %s, %d clock pins over %s ps" $worst $worst_pin $over $limit]
}
puts $report "result [expr {$failed ? "FAIL" : "PASS"}]"
close $report

if {$failed} {
  fail [format "clock slew %.1f ps at %s, over %s ps on %d clock pins" $worst $worst_pin $limit $over]
}
puts [format "PASS clock slew, mode %s, corner %s, worst clock pin %.1f ps at %s" $mode $corner $worst $worst_pin]
