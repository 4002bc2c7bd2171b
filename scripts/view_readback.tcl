proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc require {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "no $name given"
    }
    foreach file $::env($name) {
      if {![file readable $file]} {
        fail "$name file $file is missing"
      }
    }
  }
}

proc examples {names} {
  set text [join [lrange [lsort -dictionary $names] 0 4] ", "]
  expr {[llength $names] > 5 ? "$text, ..." : $text}
}

set top $::env(TOP)

# ports of the routed netlist, and whether its cells use them
if {$::env(STEP) eq "netlist"} {
  require {LIBS NETLIST}
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $top

  # A cell without a timing view links without pins and would hide its loads.
  set boxes {}
  foreach cell [get_cells *] {
    if {[get_property $cell liberty_cell] in {"" NULL}} {
      lappend boxes [get_property $cell ref_name]
    }
  }
  if {[llength $boxes]} {
    fail "cells without a timing view: [examples [lsort -unique $boxes]]"
  }

  set table [open $::env(PORT_TABLE) w]
  foreach port [get_ports *] {
    set net [get_nets -quiet -of_objects $port]
    set used [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 0}]
    puts $table [join [list [get_full_name $port] [get_property $port direction] $used] "\t"]
  }
  close $table
  puts "PASS [llength [get_ports *]] ports of $top"
  exit
}

# wrapper, linked on the views
require {TECH_LEF CELL_LEFS VIEW_LEF LIBS VIEW_LIB WRAPPER SDC PORT_TABLE}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(VIEW_LEF)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_liberty $::env(VIEW_LIB)
read_verilog $::env(WRAPPER)
link_design $::env(WRAPPER_TOP)

set instances [get_cells -filter "ref_name == $top" *]
if {[llength $instances] != 1} {
  fail "the wrapper holds [llength $instances] instances of $top"
}
set instance [get_full_name [lindex $instances 0]]
set lib_cell [get_property $instances liberty_cell]
if {$lib_cell in {"" NULL}} {
  fail "$instance links to no Liberty cell"
}
set master [[[ord::get_db_block] findInst $instance] getMaster]
if {[$master getName] ne $top || ![$master isBlock]} {
  fail "$instance links to [$master getName], not the abstract of $top"
}

# ports against the netlist
set netlist {}
set used {}
set file [open $::env(PORT_TABLE)]
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line "\t"] name direction in_use
  dict set netlist $name $direction
  dict set used $name $in_use
}
close $file
if {![dict size $netlist]} {
  fail "port table $::env(PORT_TABLE) is empty"
}

set abstract {}
set supplies {}
set shapeless {}
foreach mterm [$master getMTerms] {
  set shapes 0
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  set type [$mterm getSigType]
  if {!$shapes} {
    lappend shapeless [$mterm getName]
  } elseif {$type in {POWER GROUND}} {
    lappend supplies $type
  }
  if {$type ni {POWER GROUND}} {
    dict set abstract [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
if {[llength $shapeless]} {
  fail "abstract pins without shapes: [examples $shapeless]"
}
foreach type {POWER GROUND} {
  if {$type ni $supplies} {
    fail "abstract has no [string tolower $type] pin"
  }
}

set liberty {}
set clock_pins {}
foreach pin [get_lib_pins -of_objects $lib_cell] {
  dict set liberty [get_name $pin] [get_property $pin direction]
  if {[get_property $pin is_clock]} {
    lappend clock_pins [get_name $pin]
  }
}

set wrapper {}
set open {}
foreach pin [get_pins $instance/*] {
  set name [string range [get_full_name $pin] [string length $instance/] end]
  dict set wrapper $name [get_property $pin direction]
  if {[get_nets -quiet -of_objects $pin] eq ""} {
    lappend open $name
  }
}
if {[llength $open]} {
  fail "the wrapper leaves [llength $open] pins of $instance open: [examples $open]"
}

set mismatches {}
foreach view {abstract liberty wrapper} {
  set ports [set $view]
  set missing {}
  set turned {}
  dict for {name direction} $netlist {
    if {![dict exists $ports $name]} {
      lappend missing $name
    } elseif {[dict get $ports $name] ne $direction} {
      lappend turned $name
    }
  }
  set extra [lmap name [dict keys $ports] {expr {[dict exists $netlist $name] ? [continue] : $name}}]
  if {[llength $missing]} {
    lappend mismatches "$view lacks [llength $missing] ports ([examples $missing])"
  }
  if {[llength $extra]} {
    lappend mismatches "$view has [llength $extra] ports more ([examples $extra])"
  }
  if {[llength $turned]} {
    lappend mismatches "$view has [llength $turned] ports of the other direction ([examples $turned])"
  }
}
if {[llength $mismatches]} {
  fail "views and netlist differ: [join $mismatches {; }]"
}
puts "ports: [dict size $netlist] in the netlist, the abstract, the Liberty cell and the wrapper"

# constraints
read_sdc $::env(SDC)
set check_file [file rootname $::env(REPORT)].check_setup
check_setup -verbose > $check_file
set file [open $check_file]
set warnings [string trim [read $file]]
close $file
if {$warnings ne ""} {
  fail "check_setup: [lindex [split $warnings "\n"] 0]"
}

# arcs
# Every input pin needs setup and hold checks or an arc to an output, and
# every output pin an arc. Pins that the netlist leaves unused need none.
set checks {}
set arcs_from {}
set arcs_to {}
foreach edge [get_timing_edges -of_objects $instances] {
  set from [get_name [get_property $edge from_pin]]
  set to [get_name [get_property $edge to_pin]]
  set role [lindex [get_full_name $edge] end]
  if {$role in {setup hold}} {
    dict lappend checks $to $role
  } else {
    dict lappend arcs_from $from $role
    dict lappend arcs_to $to $role
  }
}

set unread {}
set unchecked {}
set timed 0
foreach pin [get_pins $instance/*] {
  set name [get_name $pin]
  if {$name in $clock_pins} {
    continue
  }
  if {![dict get $used $name]} {
    lappend unread $name
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    set roles [expr {[dict exists $checks $name] ? [dict get $checks $name] : {}}]
    set has_arc [expr {("setup" in $roles && "hold" in $roles) || [dict exists $arcs_from $name]}]
  } else {
    set has_arc [dict exists $arcs_to $name]
  }
  if {$has_arc} {
    incr timed
  } else {
    lappend unchecked $name
  }
}
if {[llength $unchecked]} {
  fail "[llength $unchecked] pins of $top without a timing arc: [examples $unchecked]"
}
puts "arcs: $timed pins timed, [llength $unread] unused by the netlist, clock [join $clock_pins {, }]"

# timing through the views, reported but not judged
set report [open $::env(REPORT) w]
puts $report "read-back of $top in $::env(WRAPPER_TOP)"
puts $report ""
foreach name {VIEW_LEF VIEW_LIB WRAPPER SDC} {
  puts $report [format "%-10s %s" [string tolower $name] $::env($name)]
}
puts $report ""
puts $report "ports          [dict size $netlist]"
puts $report "timed pins     $timed"
puts $report "unused pins    [llength $unread] ([examples $unread])"
puts $report ""
foreach side {max min} check {setup hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    fail "no $check path through $instance"
  }
  puts $report [format "%-5s worst slack %.1f ps" $check [expr {[[lindex $paths 0] slack] * 1e12}]]
}
puts $report ""
sta::with_output_to_variable text {
  report_checks -path_delay min_max -digits 1
}
puts $report $text
puts $report "result PASS"
close $report
puts "PASS read-back of $top"
