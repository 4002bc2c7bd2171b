#!/usr/bin/env tclsh
# usage: scan_chains.tcl TOP CHAINS.f NETLIST...

proc fail {message} {
  puts stderr "scan chains: $message"
  exit 1
}

# netlist reading
proc strip_comments {text} {
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all -line {//.*$} $text {} text
  return $text
}

proc normal_name {name} {
  set name [string trim $name]
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  return $name
}

# A connection is a net, a part select or a concatenation. The result lists
# the single-bit nets from the least significant bit up.
proc expand_bits {module text} {
  global port_width
  set text [string trim $text]
  if {$text eq ""} {
    return {}
  }
  if {[string index $text 0] eq "\{"} {
    set bits {}
    foreach part [lreverse [split [string range $text 1 end-1] ","]] {
      lappend bits {*}[expand_bits $module $part]
    }
    return $bits
  }
  if {[regexp {^(\\\S+|[A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]$} $text -> base high low]} {
    set base [normal_name $base]
    set bits {}
    if {$high >= $low} {
      for {set i $low} {$i <= $high} {incr i} {
        lappend bits "$base\[$i\]"
      }
    } else {
      for {set i $low} {$i >= $high} {incr i -1} {
        lappend bits "$base\[$i\]"
      }
    }
    return $bits
  }
  set name [normal_name $text]
  if {[info exists port_width($module,$name)]} {
    lassign $port_width($module,$name) high low
    return [expand_bits $module "$name\[$high:$low\]"]
  }
  return [list $name]
}

proc read_netlist {path} {
  global modules port_dir port_width instances
  set file [open $path]
  set text [strip_comments [read $file]]
  close $file

  foreach chunk [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
    if {![regexp -indices {module\s+(\S+?)\s*\(} $chunk header]} {
      continue
    }
    regexp {module\s+(\S+?)\s*\(} $chunk -> name
    set body [string range $chunk [string first ";" $chunk [lindex $header 1]]+1 end]
    lappend modules $name
    set instances($name) {}
    foreach statement [split $body ";"] {
      set statement [string trim $statement]
      if {[regexp {^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$} $statement -> dir high low names]} {
        foreach port [split $names ","] {
          set port [normal_name $port]
          set port_dir($name,$port) $dir
          if {$high ne ""} {
            set port_width($name,$port) [list $high $low]
          }
        }
      } elseif {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
        lappend instances($name) [list assign assign [list Y $left A $right]]
      } elseif {[regexp {^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> cell instance pins]} {
        if {$cell in {wire reg module}} {
          continue
        }
        set connections {}
        foreach {all pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $pins] {
          lappend connections $pin $net
        }
        lappend instances($name) [list $cell [normal_name $instance] $connections]
      }
    }
  }
}

# kit cells are told apart by name, instances of read modules by their ports
proc is_scan_flop {cell} {
  return [regexp {^SDF[HL]x\d+_} $cell]
}

proc output_pins {cell} {
  global modules port_dir
  if {$cell in $modules} {
    set pins {}
    foreach key [array names port_dir "$cell,*"] {
      if {$port_dir($key) eq "output"} {
        lappend pins [lindex [split $key ","] 1]
      }
    }
    return $pins
  }
  return {Y QN Q GCLK H L CON SN}
}

proc index_module {module} {
  global instances driver indexed flops
  if {[info exists indexed($module)]} {
    return
  }
  set indexed($module) 1
  set flops($module) {}
  foreach entry $instances($module) {
    lassign $entry cell instance connections
    if {[is_scan_flop $cell]} {
      lappend flops($module) $instance
    }
    set outputs [output_pins $cell]
    foreach {pin net} $connections {
      if {$pin ni $outputs} {
        continue
      }
      set bits [expand_bits $module $net]
      set index 0
      foreach bit $bits {
        set driver($module,$bit) [list $cell $instance $pin $index $connections]
        incr index
      }
    }
  }
}

proc pin_bit {module connections pin index} {
  foreach {name net} $connections {
    if {$name eq $pin} {
      return [lindex [expand_bits $module $net] $index]
    }
  }
  return ""
}

# A chain is followed back from scan_out[k] and may pass only buffers,
# inverters, scan flops and the chains of a partition. It returns the length,
# the inversion and the scan_in bit that it starts from.
proc trace_chain {module chain} {
  global driver port_dir modules on_chain traced
  if {[info exists traced($module,$chain)]} {
    return $traced($module,$chain)
  }
  index_module $module
  set net "scan_out\[$chain\]"
  set length 0
  set invert 0
  set seen {}
  while 1 {
    if {[regexp {^scan_in\[(\d+)\]$} $net -> start]} {
      break
    }
    if {$net in $seen} {
      fail "$module chain $chain closes a loop at $net"
    }
    lappend seen $net
    if {![info exists driver($module,$net)]} {
      fail "$module chain $chain: net $net has no driver that the chain can pass"
    }
    lassign $driver($module,$net) cell instance pin index connections
    if {$cell eq "assign" || [regexp {^(BUF|HB\d)} $cell]} {
      set net [pin_bit $module $connections A $index]
    } elseif {[regexp {^INV} $cell]} {
      set invert [expr {!$invert}]
      set net [pin_bit $module $connections A 0]
    } elseif {[is_scan_flop $cell]} {
      if {[info exists on_chain($module,$instance)]} {
        fail "$module: flop $instance is on chains $on_chain($module,$instance) and $chain"
      }
      set on_chain($module,$instance) $chain
      incr length
      set invert [expr {!$invert}]
      set net [pin_bit $module $connections SI 0]
    } elseif {$cell in $modules && [regexp {^scan_out\[(\d+)\]$} "$pin\[$index\]" -> inner]} {
      lassign [trace_chain $cell $inner] inner_length inner_invert inner_start
      incr length $inner_length
      set invert [expr {$invert ^ $inner_invert}]
      set net [pin_bit $module $connections scan_in $inner_start]
    } else {
      fail "$module chain $chain passes through $cell $instance ($pin)"
    }
    if {$net eq ""} {
      fail "$module chain $chain: $cell $instance has an open scan input"
    }
  }
  if {$start != $chain} {
    fail "$module chain $chain starts at scan_in\[$start\]"
  }
  set traced($module,$chain) [list $length $invert $start]
  return $traced($module,$chain)
}

proc check_flops {module} {
  global flops on_chain modules instances
  set loose {}
  foreach flop $flops($module) {
    if {![info exists on_chain($module,$flop)]} {
      lappend loose $flop
    }
  }
  if {[llength $loose] > 0} {
    fail "$module: [llength $loose] scan flops on no chain, first [lindex $loose 0]"
  }
  foreach entry $instances($module) {
    set cell [lindex $entry 0]
    if {$cell in $modules} {
      check_flops $cell
    }
  }
}

if {$argc < 3} {
  puts stderr "usage: scan_chains.tcl TOP CHAINS.f NETLIST..."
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
if {![info exists port_width($top,scan_out)]} {
  fail "$top has no scan_out bus"
}

lassign $port_width($top,scan_out) high low
set chains [expr {$high - $low + 1}]
set lines [list "-DSCAN_DUT=$top" "-DSCAN_CHAINS=$chains" "+chains=$chains"]
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [trace_chain $top $chain] length invert
  if {$length == 0} {
    fail "$top chain $chain holds no flop"
  }
  lappend lines "+length_$chain=$length" "+invert_$chain=$invert"
  puts [format "chain %2d  %5d flops  %s" $chain $length [expr {$invert ? "inverting" : "same polarity"}]]
  incr total $length
}
check_flops $top
puts "$top: $chains chains, $total scan flops"

set file [open $output w]
puts $file [join $lines "\n"]
close $file
