# constraint queries that find nothing
# Each pattern of a query in the constraint files is looked up alone, so that
# one that matches nothing is found beside others that match. Queries of
# procs that the files call, such as the clock arrival helper, are left out.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $query plain_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [plain_QUERY {*}$args]
    if {[info level] == 1 && "-quiet" ni $args && "-of_objects" ni $args} {
      set patterns [lindex $args end]
      set options [lrange $args 0 end-1]
      foreach pattern $patterns {
        if {![llength [plain_QUERY -quiet {*}$options $pattern]]} {
          lappend ::unmatched "QUERY $pattern"
        }
      }
    }
    return $found
  }]
}

source $::env(FLOW_DIR)/load.tcl

set failures {}
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# unconstrained endpoints, unclocked registers, loops
set report [file join [file dirname $::env(INPUT_DB)] check_setup.rpt]
check_setup -verbose > $report
set file [open $report]
set text [string trim [read $file]]
close $file
if {$text ne ""} {
  puts $text
  lappend failures "check_setup reports gaps, see $report"
}

# macros
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed in place"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name leaves the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
        && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin]
        && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      lappend failures "macro $name lies over row [$row getName]"
    }
  }
}

# supplies
# Cells are not on their rails before detailed placement, so the grid is
# checked as a floorplan, and every supply pin for the net that it is on.
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is on no $type net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net} result] || !$result} {
    lappend failures "the $net grid is not connected"
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set vias 0
    foreach wire [[$block findNet $net] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
            && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {!$vias} {
      lappend failures "macro [$inst getName] has no via to the $net grid"
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] setup checks failed"
}
puts "setup checks passed: constraints, endpoints, [llength $macros] macros, supplies"
