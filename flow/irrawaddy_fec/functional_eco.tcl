source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
source $::env(ECO_PATCH)

set db [ord::get_db]
set fill_cells $::env(FILL_CELLS)

# released layout as it stands
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# Fill is taken out, and after routing put back where no new cell stands.
set fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} {
    lappend fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
set fill_file [open $::env(FILL_LIST) w]
puts $fill_file [join $fill \n]
close $fill_file
puts "fill cells taken out: [llength $fill]"

# nets of the patch: layout nets by name, ports, and new nets
set touched [dict create]
proc patch_net {reference} {
  lassign $reference kind name
  if {$kind eq "port"} {
    set net [[$::block findBTerm $name] getNet]
  } else {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      if {![string match $::env(ECO_PREFIX)* $name]} {
        error "net $name is not in the layout"
      }
      set net [odb::dbNet_create $::block $name]
    }
  }
  dict set ::touched [$net getName] 1
  return $net
}

proc add_cell {name master connections} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  foreach connection $connections {
    lassign $connection pin reference
    [$inst findITerm $pin] connect [patch_net $reference]
  }
  return $inst
}

# new logic and registers
set new_cells {}
foreach cell $eco_cells {
  lappend new_cells [add_cell {*}$cell]
}
set new_registers {}
foreach register $eco_registers {
  lappend new_registers [add_cell {*}$register]
}
puts "new cells: [llength $new_cells], new registers: [llength $new_registers]"

# A released net that the patch loads many times drives the new loads through
# one buffer of their own, so that its released paths keep their timing.
set new_loads [dict create]
foreach inst [concat $new_cells $new_registers] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getIoType] eq "INPUT" && ![string match $::env(ECO_PREFIX)* [$net getName]]} {
      dict lappend new_loads [$net getName] $iterm
    }
  }
}
set isolated 0
dict for {name iterms} $new_loads {
  if {[llength $iterms] < $::env(ISOLATE_LOADS)} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::env(ISOLATE_BUFFER)] $::env(ECO_PREFIX)isolate_$isolated]
  set output [odb::dbNet_create $block $::env(ECO_PREFIX)isolate_net_$isolated]
  [$buffer findITerm A] connect [$block findNet $name]
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  lappend new_cells $buffer
  puts "net $name: [llength $iterms] new loads behind [$buffer getName]"
  incr isolated
}

# changed register inputs, and the logic that no longer drives anything
set loose {}
foreach item $eco_reconnect {
  lassign $item name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  lappend loose [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $reference]
}

set removed {}
proc sweep {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin getIoType] eq "INPUT" && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    lappend ::removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  dict unset ::touched [$net getName]
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set ::touched [$input getName] 1
    sweep $input
  }
}
foreach net $loose {
  sweep $net
}
puts "cells removed as dead logic: [llength $removed]"
foreach name $removed {
  puts "  removed $name"
}

# first places: the mean of the placed pins that each cell reaches, in rounds
proc connected_mean {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced]} {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return ""
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set waiting [concat $new_cells $new_registers]
for {set round 0} {$round < 4 && [llength $waiting]} {incr round} {
  set later {}
  foreach inst $waiting {
    set place [connected_mean $inst]
    if {$place eq ""} {
      lappend later $inst
    } else {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
  set waiting $later
}
if {[llength $waiting]} {
  error "[llength $waiting] new cells reach no placed cell"
}

# region of a place, for cells that must stand in a fence
proc join_fence {inst} {
  lassign [$inst getLocation] x y
  foreach group [$::block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        return
      }
    }
  }
}

# clock, scan enable and chain of the new registers
# Each new register takes the clock and scan enable nets of the nearest released
# register, with few new loads a net, so that no leaf of either tree changes much.
# A clock leaf whose released registers have less hold slack than the repair
# margin is passed over, because its later clock would eat into that slack and
# released cells are not repaired.
read_spef $::env(START_SPEF)
set clock_loads [dict create]
set enable_loads [dict create]
set released_registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $released [$inst getName]]} {
    lappend released_registers $inst
  }
}

proc distance {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  expr {abs($x0 - $x1) + abs($y0 - $y1)}
}

set leaf_hold [dict create]
proc hold_slack {net} {
  if {![dict exists $::leaf_hold [$net getName]]} {
    set worst 1e9
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getMaster] ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
        set worst [expr {min($worst, [get_property [get_pins [$inst getName]/D] slack_min])}]
      }
    }
    dict set ::leaf_hold [$net getName] $worst
  }
  dict get $::leaf_hold [$net getName]
}

proc nearest_net {inst pin loads limit least_hold} {
  upvar $loads added
  set order [lsort -integer -index 0 [lmap other $::released_registers {list [distance $inst $other] $other}]]
  foreach pair $order {
    set net [[[lindex $pair 1] findITerm $pin] getNet]
    set name [$net getName]
    if {[dict exists $added $name] && [dict get $added $name] >= $limit} {
      continue
    }
    if {$least_hold ne "" && [hold_slack $net] < $least_hold} {
      continue
    }
    dict incr added $name
    return $net
  }
  error "no $pin net has room for [$inst getName]"
}

foreach inst $new_registers {
  set clock [nearest_net $inst CLK clock_loads $::env(CLOCK_LOADS_ADDED) $::env(HOLD_MARGIN)]
  [$inst findITerm CLK] connect $clock
  set enable [nearest_net $inst SE enable_loads $::env(ENABLE_LOADS_ADDED) ""]
  [$inst findITerm SE] connect $enable
  dict set touched [$clock getName] 1
  dict set touched [$enable getName] 1
}
dict for {name slack} $leaf_hold {
  puts [format "clock net %s: least hold slack %.1f ps" $name $slack]
}
dict for {name count} $clock_loads {
  puts "clock net $name: $count new registers"
}

# top chains, walked from their scan inputs
# Repair put delay cells and buffers into some links, so a link is followed
# through buffers to the next scan input. The result is that scan input's pin.
proc next_scan_input {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return $iterm
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return ""
}

set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set flops {}
  while 1 {
    set iterm [next_scan_input $net]
    if {$iterm eq ""} {
      break
    }
    lappend flops [$iterm getInst]
    set net [[[$iterm getInst] findITerm QN] getNet]
  }
  lappend chains $flops
  puts "scan chain $chain: [llength $flops] flops"
}

# The new registers join the chain, and the place in it, nearest to them that
# stays within the chain limit, in an order walked from that place.
set count [llength $new_registers]
set xs {}
set ys {}
foreach inst $new_registers {
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
set centre_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / $count}]
set best ""
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  if {[llength $flops] + $count > $::env(SCAN_CHAIN_LIMIT)} {
    continue
  }
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set length [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $length < [lindex $best 2]} {
      set best [list $chain $flop $length]
    }
  }
}
if {$best eq ""} {
  error "no chain has room for $count registers"
}
lassign $best chain previous

set order {}
set left $new_registers
set here $previous
while {[llength $left]} {
  set pick [lindex $left 0]
  foreach inst $left {
    if {[distance $here $inst] < [distance $here $pick]} {
      set pick $inst
    }
  }
  lappend order $pick
  set left [lsearch -all -inline -not -exact $left $pick]
  set here $pick
}

# The link's buffers stay in front of the first new register.
set after [next_scan_input [[$previous findITerm QN] getNet]]
if {$after ne ""} {
  set link [$after getNet]
  $after disconnect
} else {
  error "[$previous getName] ends its chain; the new registers go inside a chain"
}
dict set touched [$link getName] 1
foreach inst $order {
  [$inst findITerm SI] connect $link
  set link [[$inst findITerm QN] getNet]
}
$after connect $link
dict set touched [$link getName] 1
puts [format "scan chain %d: %d registers after %s, now %d flops" $chain $count [$previous getName] \
  [expr {[llength [lindex $chains $chain]] + $count}]]

# placement of the new cells only
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  } else {
    join_fence $inst
  }
}
detailed_placement
check_placement

# repair of the new paths
# Released cells and every net that the patch left alone are kept as they are,
# so repair can only size new cells and buffer nets that are routed again anyway.
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} {
    set new_pins 0
    foreach iterm [$net getITerms] {
      if {![dict exists $released [[$iterm getInst] getName]]} {
        set new_pins 1
        break
      }
    }
    if {!$new_pins} {
      $net setDoNotTouch 1
    }
  }
}

estimate_parasitics -placement
report_corners patched
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    join_fence $inst
  }
}
detailed_placement
check_placement
report_corners repaired

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Wires of every net at a new cell, and of every net whose pins changed, are
# taken out and routed again.
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setPlacementStatus [dict get $released [$inst getName]]
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "nets routed again: $rerouted"
set touched_file [open $::env(TOUCHED_LIST) w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set added_file [open $::env(ADDED_LIST) w]
puts $added_file [join [lsort $added] \n]
close $added_file
set removed_file [open $::env(REMOVED_LIST) w]
puts $removed_file [join [lsort $removed] \n]
close $removed_file
puts "cells added: [llength $added], removed: [llength $removed]"

write_db $::env(PLACED_DB)

global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/functional_eco_drc.rpt -verbose 1

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
