read_db $::env(SPARE_IN_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc database_units {value} {
  expr {round($value * $::dbu)}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_flop {master} {
  regexp {^(SDF|DFF)} [$master getName]
}

# a short name for each kind of spare
proc kind {master} {
  set name [$master getName]
  regexp {^(SDFH|AOI22|OAI22|NAND2|NOR2|INV|BUF|TIEHI|TIELO)} $name -> prefix
  dict get {SDFH flop AOI22 aoi22 OAI22 oai22 NAND2 nand2 NOR2 nor2 INV inv BUF buf TIEHI tiehi TIELO tielo} $prefix
}

set group_masters {}
foreach name $::env(SPARE_GROUP) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  lappend group_masters $master
}
set tie_master [$db findMaster $::env(SPARE_TIE)]

set registers {}
foreach inst [$block getInsts] {
  if {[is_flop [$inst getMaster]]} {
    lappend registers $inst
  }
}
if {![llength $registers]} {
  error "the design has no registers"
}

# one group in every grid square that holds a register
# The group stands at the register nearest the square's middle, which lies
# in the logic, clear of macros, keep-outs and blockages. West of the first
# block a finer grid may hold more groups, where a change is most likely.
proc pitch {setting} {
  set values [lmap value $setting {database_units $value}]
  if {[llength $values] == 1} {
    lappend values [lindex $values 0]
  }
  return $values
}
set core [$block getCoreArea]
set coarse [pitch $::env(SPARE_PITCH)]
set fine_end [$core xMin]
if {[info exists ::env(SPARE_FINE_PITCH)]} {
  set fine [pitch $::env(SPARE_FINE_PITCH)]
  set fine_end [$core xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set fine_end [expr {min($fine_end, [[$inst getBBox] xMin])}]
    }
  }
}
set squares [dict create]
foreach inst $registers {
  lassign [center $inst] x y
  set grid [expr {$x < $fine_end ? "w" : ""}]
  lassign [expr {$grid eq "w" ? $fine : $coarse}] step_x step_y
  set column [expr {($x - [$core xMin]) / $step_x}]
  set row [expr {($y - [$core yMin]) / $step_y}]
  dict lappend squares [list $grid $column $row] $inst
}

set groups {}
foreach key [lsort -dictionary [dict keys $squares]] {
  lassign $key grid column row
  lassign [expr {$grid eq "w" ? $fine : $coarse}] step_x step_y
  set middle [list [expr {[$core xMin] + round(($column + 0.5) * $step_x)}] [expr {[$core yMin] + round(($row + 0.5) * $step_y)}]]
  set best ""
  foreach inst [dict get $squares $key] {
    set gap [distance [center $inst] $middle]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  lappend groups [list $grid$column $row [center [lindex $best 1]]]
}

# clock and scan enable of the nearest register
proc nearest_register {point} {
  set best ""
  foreach inst $::registers {
    set gap [distance [center $inst] $point]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  lindex $best 1
}

proc signal_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

set spares {}
set spare_flops {}
foreach group $groups {
  lassign $group column row point
  lassign $point x y
  set prefix spare_${column}_${row}
  set neighbour [nearest_register $point]

  # A group joins the fence of its register, or legalization would move it out.
  set fence [$neighbour getGroup]

  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  if {$fence ne "NULL"} {
    $fence addInst $tie
  }
  set low [signal_net ${prefix}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }

  set counts [dict create]
  foreach master $group_masters {
    set kind [kind $master]
    set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict set counts $kind [expr {$index + 1}]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$fence ne "NULL"} {
      $fence addInst $inst
    }
    lappend spares $inst

    # Flops take the clock, the scan enable and a place in a chain, and are
    # left free for the tree builder; every other input is tied low.
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[is_flop $master] && $pin eq "CLK"} {
        $iterm connect [[$neighbour findITerm CLK] getNet]
      } elseif {[is_flop $master] && $pin eq "SE"} {
        $iterm connect [[$neighbour findITerm SE] getNet]
      } elseif {[is_flop $master] && $pin eq "SI"} {
        continue
      } else {
        $iterm connect $low
      }
    }
    if {[is_flop $master]} {
      lappend spare_flops $inst
    } else {
      $inst setDoNotTouch 1
    }
  }
  $tie setDoNotTouch 1
  puts [format "spare group %-10s at %7.2f %7.2f um: %s" $prefix [microns $x] [microns $y] $counts]
}
$block globalConnect

# scan chains
# A spare flop joins the link of a chain where it adds the least wire, or,
# to keep every released register's scan input, the end of the nearest chain.
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "[$net getName] has no driver"
}

set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out*}]]
if {$::env(SPARE_CHAIN_JOIN) eq "nearest"} {
  set links {}
  foreach inst $registers {
    set iterm [$inst findITerm SI]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend links [list $iterm [driver_point [$iterm getNet]] [center $inst]]
    }
  }
  foreach flop $spare_flops {
    set point [center $flop]
    set best ""
    set index 0
    foreach link $links {
      lassign $link iterm from to
      set added [expr {[distance $from $point] + [distance $point $to] - [distance $from $to]}]
      if {$best eq "" || $added < [lindex $best 0]} {
        set best [list $added $index]
      }
      incr index
    }
    lassign [lindex $links [lindex $best 1]] iterm
    set links [lreplace $links [lindex $best 1] [lindex $best 1]]
    set net [$iterm getNet]
    [$flop findITerm SI] connect $net
    set output [signal_net [$flop getName]_scan]
    [$flop findITerm QN] connect $output
    $iterm disconnect
    $iterm connect $output
  }
} else {
  set ends {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm scan_out\[$chain\]]
    lappend ends [list $port [driver_point [$port getNet]]]
  }
  set tails [dict create]
  foreach flop $spare_flops {
    set best ""
    set chain 0
    foreach end $ends {
      set gap [expr {abs([lindex $end 1 0] - [lindex [center $flop] 0])}]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $chain]
      }
      incr chain
    }
    dict lappend tails [lindex $best 1] $flop
  }
  dict for {chain flops} $tails {
    lassign [lindex $ends $chain] port point
    set net [$port getNet]
    while {[llength $flops]} {
      set best ""
      foreach flop $flops {
        set gap [distance $point [center $flop]]
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap $flop]
        }
      }
      set flop [lindex $best 1]
      set flops [lsearch -all -inline -not -exact $flops $flop]
      [$flop findITerm SI] connect $net
      set net [signal_net [$flop getName]_scan]
      [$flop findITerm QN] connect $net
      set point [center $flop]
    }
    $port connect $net
    puts "scan chain $chain: [llength [dict get $tails $chain]] spare flops at its end"
  }
}

# the farthest that a register lies from a spare of every kind
set kinds [lsort -unique [lmap inst $spares {kind [$inst getMaster]}]]
set farthest 0
foreach inst $registers {
  set point [center $inst]
  foreach kind $kinds {
    set best ""
    foreach spare $spares {
      if {[kind [$spare getMaster]] ne $kind} {
        continue
      }
      set gap [distance $point [center $spare]]
      if {$best eq "" || $gap < $best} {
        set best $gap
      }
    }
    set farthest [expr {max($farthest, $best)}]
  }
}
puts [format "spares: %d in %d groups, %d flops; a register is at most %.1f um from a spare of each kind, before legalization" \
  [llength $spares] [llength $groups] [llength $spare_flops] [microns $farthest]]

if {$::env(SPARE_LEGALIZE)} {
  detailed_placement
  check_placement
}

write_db $::env(SPARE_OUT_DB)
write_def $::env(SPARE_OUT_DEF)
if {[info exists ::env(SPARE_OUT_NETLIST)]} {
  write_verilog $::env(SPARE_OUT_NETLIST)
}
