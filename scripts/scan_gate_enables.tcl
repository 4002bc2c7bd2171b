#!/usr/bin/env tclsh
# usage: scan_gate_enables.tcl TOP OUTPUT.sv NETLIST...

proc fail {message} {
  puts stderr "scan gate enables: $message"
  exit 1
}

# Each module keeps its clock gates and the instances of other read modules,
# with the instance names as the netlist writes them.
proc read_netlist {path} {
  global modules gates children
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all -line {//.*$} $text {} text

  foreach chunk [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
    if {![regexp {module\s+(\S+?)\s*\(} $chunk -> name]} {
      continue
    }
    lappend modules $name
    set gates($name) {}
    set children($name) {}
    foreach statement [split $chunk ";"] {
      if {![regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $statement -> cell instance]} {
        continue
      }
      if {[regexp {^ICGx} $cell]} {
        lappend gates($name) $instance
      } elseif {$cell ni {module input output inout wire assign}} {
        lappend children($name) [list $cell $instance]
      }
    }
  }
}

# an escaped name must end in a space before the next dot
proc scope_name {instance} {
  if {[string index $instance 0] eq "\\"} {
    return "$instance "
  }
  return $instance
}

proc collect_gates {module path} {
  global modules gates children held placed
  incr placed($module)
  foreach instance $gates($module) {
    lappend held "$path.[scope_name $instance]"
  }
  foreach child $children($module) {
    lassign $child cell instance
    if {$cell in $modules} {
      collect_gates $cell "$path.[scope_name $instance]"
    }
  }
}

if {$argc < 3} {
  puts stderr "usage: scan_gate_enables.tcl TOP OUTPUT.sv NETLIST..."
  exit 2
}
set top [lindex $argv 0]
set output [lindex $argv 1]
set modules {}
foreach path [lrange $argv 2 end] {
  read_netlist $path
}
if {$top ni $modules} {
  fail "no module $top in the netlists"
}

set held {}
collect_gates $top scan_shift_tb.dut
set count [llength $held]
set parts {}
foreach module [lsort [array names placed]] {
  set found [llength $gates($module)]
  if {$placed($module) == 1} {
    lappend parts "$found in $module"
  } else {
    lappend parts "$found in each of $placed($module) $module"
  }
}
if {$count == 0} {
  fail "$top has no clock gate, so no enable can be held"
}
puts "$top: $count clock gates ([join $parts {, }])"

# The simulator joins a port to the net on it, so a force on ENA would also
# hold every other load of that net. The force goes on the cell model's own
# copy of the pin (delayed_ENA), which feeds only that cell's latch.
set lines {}
lappend lines "module scan_gate_enables;"
lappend lines "  localparam int HELD = $count;"
lappend lines "  initial begin"
foreach gate $held {
  lappend lines "    force $gate.delayed_ENA = 1'b0;"
}
lappend lines "    \$display(\"scan shift: %0d clock gate enables held at 0\", HELD);"
lappend lines "  end"
lappend lines "endmodule"
lappend lines ""
lappend lines "bind scan_shift_tb scan_gate_enables gate_enables ();"

set file [open $output w]
puts $file [join $lines "\n"]
close $file
