proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {TOP NETLIST LIBS SPEF SDC CLASSES CHECKS MARGIN REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "no $name given"
  }
}
foreach name {NETLIST LIBS SPEF SDC CLASSES LEFS} {
  if {![info exists ::env($name)]} {
    continue
  }
  foreach file $::env($name) {
    if {![file readable $file]} {
      fail "$name file $file is missing"
    }
  }
}
foreach check $::env(CHECKS) {
  if {$check ni {setup hold}} {
    fail "CHECKS names $check, which is neither setup nor hold"
  }
}
set margin $::env(MARGIN)
if {![string is double -strict $margin]} {
  fail "MARGIN $margin is no number"
}

# path classes
# Only * and ? are wildcards, so that the brackets of bus and generate
# names match as written.
set file [open $::env(CLASSES)]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
if {[lindex $lines 0] ne "class\tfrom\tto"} {
  fail "$::env(CLASSES) does not begin with the header class, from, to"
}
set rules {}
set classes {}
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  set fields [split $line "\t"]
  if {[llength $fields] != 3 || "" in $fields} {
    fail "$::env(CLASSES) line $number does not hold three fields"
  }
  lassign $fields class from to
  lappend rules $class [string map {\\ \\\\ [ \\[ ] \\]} $from] [string map {\\ \\\\ [ \\[ ] \\]} $to]
  if {$class ni $classes} {
    lappend classes $class
  }
}

proc classify {start end} {
  foreach {class from to} $::rules {
    if {[string match $from $start] && [string match $to $end]} {
      return $class
    }
  }
  return ""
}

# design
# The sign-off helper leaves macros out of the mean clock arrival only where
# it finds them in a database, so under openroad the LEFs are read to build
# one. Under sta the port reference pin can differ from sign-off's, which
# moves port slack by a few ps.
if {[info commands ::ord::get_db] ne ""} {
  if {![info exists ::env(LEFS)] || $::env(LEFS) eq ""} {
    fail "no LEFS given, which openroad needs to link"
  }
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
if {[catch {link_design $::env(TOP)} message]} {
  fail "$::env(TOP) does not link: $message"
}

# timing views
# The filter "is_hierarchical == false" matches no cell at all, so the
# property is read cell by cell.
set physical [expr {[info exists ::env(PHYSICAL_CELLS)] ? $::env(PHYSICAL_CELLS) : ""}]
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ni {"" NULL}} {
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
    dict incr unlinked $master
  }
}
if {[dict size $unlinked]} {
  fail "cells without a timing view: [join [lrange [dict keys $unlinked] 0 4] {, }]"
}

# parasitics and constraints
# The SPEF is read again after the SDC, because a port load set after the
# parasitics is timed wrongly until they are read anew.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# annotation
# A driver is left out when its net has no load or holds a constant, since
# neither is timed.
sta::with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $text -> listed partly]} {
  fail "annotation report not understood"
}
set unannotated {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin_error pin [get_ports $name]]
  }
  if {$pin eq ""} {
    fail "annotation report names $name, which is no pin"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    continue
  }
  set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  if {$others > 0 && [sta::pin_sim_logic_value $pin] ni {0 1}} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] nets without parasitics: [join [lrange $unannotated 0 4] {, }]"
}

# stages of one path
# A query of a pin's arrival, and any report_checks, ends the life of the
# paths found before it, so a path's points are copied out first. A register's
# clock pin follows its output in the path's pin list.
proc trace {end} {
  set points [lmap point [get_property $end points] {
    list [get_property $point pin] [get_property $point arrival]
  }]
  set first [lindex $points 0 0]
  set clock_pin ""
  if {![$first is_top_level_port]} {
    set pins [[$end path] pins]
    set next [lindex $pins [expr {[lsearch -exact $pins $first] + 1}]]
    if {$next ne "" && [$next instance] eq [$first instance]} {
      set clock_pin $next
    }
  }
  list $points $clock_pin [sta::time_sta_ui [$end target_clk_delay]]
}

proc stages {trace side} {
  lassign $trace points clock_pin capture
  lassign [lindex $points 0] first launch
  set arcs {}
  if {$clock_pin ne ""} {
    set launch [get_property $clock_pin arrival_${side}_rise]
    lappend arcs [list [expr {[lindex $points 0 1] - $launch}] [get_full_name [$first instance]] \
      [get_property [$first instance] ref_name]]
  }
  set wire 0.0
  foreach previous [lrange $points 0 end-1] point [lrange $points 1 end] {
    lassign $previous from early
    lassign $point to late
    if {![$from is_top_level_port] && ![$to is_top_level_port] && [$from instance] eq [$to instance]} {
      lappend arcs [list [expr {$late - $early}] [get_full_name [$to instance]] [get_property [$to instance] ref_name]]
    } else {
      set wire [expr {$wire + $late - $early}]
    }
  }
  dict create clocked [expr {$clock_pin ne ""}] launch $launch capture $capture \
    path [expr {[lindex $points end 1] - $launch}] wire $wire arcs [lsort -real -decreasing -index 0 $arcs]
}

proc report_worst {start finish side} {
  set options [list -path_delay $side -to $finish -format full_clock_expanded -fields {cap slew fanout input_pins} -digits 1]
  if {[$start is_top_level_port]} {
    lappend options -from $start
  } else {
    lappend options -from [$start instance] -through $start
  }
  flush $::report
  report_checks {*}$options >> $::env(REPORT)
}

proc ps {value} {
  format %.1f $value
}

# report
# The file is opened for appending, because report_checks adds each worst
# path to it directly.
set report [open $::env(REPORT) {WRONLY CREAT TRUNC APPEND}]
puts $report "path classes of $::env(TOP)"
puts $report ""
puts $report "netlist   $::env(NETLIST)"
puts $report "spef      $::env(SPEF)"
puts $report "sdc       $::env(SDC)"
puts $report "classes   $::env(CLASSES)"
puts $report "reference [join [lmap key [array names ::clock_arrival::chosen] {lindex [split $key ,] 1}] {, }]"
puts $report ""
set listing ""
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
  set listing [open $::env(ENDPOINTS) w]
  puts $listing "check\tclass\tslack\tstartpoint\tendpoint"
}

# endpoints by class
# Each endpoint is classed by the startpoint of its worst path.
foreach check $::env(CHECKS) {
  set side [dict get {setup max hold min} $check]
  set limit [expr {$check eq "setup" ? $margin : 0}]
  set ends {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 0]} {
      dict set ends $name [list $slack $end]
    }
  }
  if {![dict size $ends]} {
    fail "no $check endpoint found"
  }

  set count {}
  set below {}
  set worst {}
  set rows {}
  set unclassed {}
  dict for {name entry} $ends {
    lassign $entry slack end
    set start [get_full_name [get_property $end startpoint]]
    set class [classify $start $name]
    if {$class eq ""} {
      lappend unclassed "$start -> $name"
      continue
    }
    dict incr count $class
    dict incr below $class [expr {$slack < $limit}]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack $end]
    }
    lappend rows [list $slack $class $start $name]
  }
  if {[llength $unclassed]} {
    fail "[llength $unclassed] $check endpoints in no class: [join [lrange $unclassed 0 2] {, }]"
  }

  set all [lsort -real -index 0 $rows]
  set table [format "%-16s %9s %9s %9s" class endpoints worst "below $limit"]
  foreach class $classes {
    if {![dict exists $count $class]} {
      append table "\n" [format "%-16s %9d %9s %9s" $class 0 - -]
      continue
    }
    append table "\n" [format "%-16s %9d %9s %9d" $class [dict get $count $class] \
      [ps [lindex [dict get $worst $class] 0]] [dict get $below $class]]
  }
  append table "\n" [format "%-16s %9d %9s %9d" all [llength $all] [ps [lindex $all 0 0]] \
    [tcl::mathop::+ {*}[dict values $below]]]
  puts "$check\n$table\n"
  puts $report "$check slack by class\n\n$table\n"

  if {$listing ne ""} {
    foreach row $all {
      lassign $row slack class start name
      puts $listing [join [list $check $class [ps $slack] $start $name] "\t"]
    }
  }

  # worst path of each class
  set summaries {}
  foreach class $classes {
    if {![dict exists $worst $class]} {
      continue
    }
    lassign [dict get $worst $class] slack end
    dict set summaries $class [list $slack [get_property $end startpoint] [get_property $end endpoint] [trace $end]]
  }
  dict for {class summary} $summaries {
    lassign $summary slack start finish trace
    set path [stages $trace $side]
    set arcs [dict get $path arcs]
    puts $report "$check, class $class, worst [ps $slack]"
    puts $report "  [get_full_name $start] -> [get_full_name $finish]"
    puts $report [format "  %d stages, data path %s, wires %s (%.0f %%), %s %s, capture clock %s" \
      [llength $arcs] [ps [dict get $path path]] [ps [dict get $path wire]] \
      [expr {[dict get $path path] > 0 ? 100.0 * [dict get $path wire] / [dict get $path path] : 0}] \
      [expr {[dict get $path clocked] ? "launch clock" : "input arrival"}] [ps [dict get $path launch]] [ps [dict get $path capture]]]
    puts $report "  largest [join [lmap arc [lrange $arcs 0 2] {
      lassign $arc delay instance master
      format "%s %s (%s)" [ps $delay] $instance $master
    }] {, }]"
    report_worst $start $finish $side
  }
}
close $report
if {$listing ne ""} {
  close $listing
}
puts "PASS path classes of $::env(TOP), [join $::env(CHECKS) { and }]"
