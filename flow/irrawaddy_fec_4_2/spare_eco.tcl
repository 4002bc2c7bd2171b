source $::env(FLOW_DIR)/load.tcl
source $::env(PATCH)

set spare_kinds {
  SDFHx1_ASAP7_75t_R flop AOI22x1_ASAP7_75t_R aoi22 OAI22x1_ASAP7_75t_R oai22
  NAND2x1_ASAP7_75t_R nand2 NOR2x1_ASAP7_75t_R nor2 INVx1_ASAP7_75t_R inv BUFx2_ASAP7_75t_R buf
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tie_net {net} {
  set iterm [driver $net]
  expr {$iterm ne "" && [string match TIE* [[[$iterm getInst] getMaster] getName]]}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# the one register whose name, without escapes, fits a pattern
proc register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers match $pattern"
  }
  return $found
}

# free spares by kind: every input on a tie net and no load on the output
set free [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match $::env(SPARE_PREFIX)* [$inst getName]] || ![dict exists $spare_kinds $master]} {
    continue
  }
  set kind [dict get $spare_kinds $master]
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {$kind eq "flop" && [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    if {[$iterm isInputSignal] && ![tie_net $net]} {
      set used 1
    }
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free $kind $inst
  }
}
dict for {kind insts} $free {
  puts "free spares: $kind [llength $insts]"
}

# Nets whose released wiring leaves the layers that may change take no new
# load, because the router would join them with a via on a held layer.
set above [dict create]
foreach name [split [string trim [read [open $::env(ABOVE_LIST)]]] \n] {
  dict set above $name 1
}

# Each new load slows the paths through its net. The report's path and the
# mask feed the loss update and the worst loss with some 40 ps to spare on
# release 4.1's extracted wires, so each is taken from the net behind its
# register, through buffers, that has the most setup slack.
source flow/irrawaddy_fec_3_0/extracted.tcl
read_spef -corner slow $::env(TAP_SPEF)

proc setup_slack {iterm} {
  set pin [get_pins "[string map {\[ \\\[ \] \\\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
  expr {min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall])}
}

proc taps {output} {
  set found [list [list $output [setup_slack $output]]]
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend found {*}[taps [[$iterm getInst] findITerm Y]]
    }
  }
  return $found
}

set signals [dict create]
set places [dict create]
set tap_report [open $::env(TAP_LIST) w]
puts $tap_report [format "%-10s %-12s %-40s %8s" signal net driver slack]
proc take_tap {signal register} {
  set allowed {}
  foreach candidate [taps [$register findITerm QN]] {
    if {![dict exists $::above [[[lindex $candidate 0] getNet] getName]]} {
      lappend allowed $candidate
    }
  }
  if {![llength $allowed]} {
    error "no net behind [$register getName] lies on the layers that may change"
  }
  set allowed [lsort -real -decreasing -index 1 $allowed]
  set best [lindex $allowed 0]

  # A buffer drives the new load with far less delay than the register's
  # QN, so one within 5 ps of the best slack is taken in its place.
  if {[[[[lindex $best 0] getInst] getMaster] isSequential]} {
    foreach candidate $allowed {
      if {[lindex $candidate 1] >= [lindex $best 1] - 5.0 && ![[[[lindex $candidate 0] getInst] getMaster] isSequential]} {
        set best $candidate
        break
      }
    }
  }
  lassign $best iterm slack
  dict set ::signals $signal [$iterm getNet]
  dict set ::places $signal [centre [$iterm getInst]]
  puts $::tap_report [format "%-10s %-12s %-40s %8.1f" $signal [[$iterm getNet] getName] [[$iterm getInst] getName] $slack]
}
for {set bit 0} {$bit < 4} {incr bit} {
  take_tap path_q_$bit [register "u_loss_estimator.report_path\\\[$bit\\\]\$*"]
}
for {set bit 0} {$bit < 16} {incr bit} {
  take_tap mask_q_$bit [register "u_cfg_decoder.path_mask\\\[$bit\\\]\$*"]
}
close $tap_report

# The gate's enable, as released, is the complement of an AND of the west
# reset and of report_valid's complement, which come from their registers
# through buffers. The patch reads report_valid's complement at its register
# and the reset from the same register's tree.
proc source_register {net} {
  set inverted 0
  set source [driver $net]
  while {$source ne "" && [regexp {^(BUF|INV)} [[[$source getInst] getMaster] getName]]} {
    if {[string match INV* [[[$source getInst] getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set source [driver [[[$source getInst] findITerm A] getNet]]
  }
  if {$source eq "" || ![[[$source getInst] getMaster] isSequential]} {
    return ""
  }
  list [$source getInst] [[$source getMTerm] getName] $inverted
}

set gate [$block findInst u_loss_estimator.u_average_gate.u_cell]
set enable_sink [$gate findITerm ENA]
set enable_driver [[driver [$enable_sink getNet]] getInst]
if {![string match INV* [[$enable_driver getMaster] getName]]} {
  error "the averages' gate enable comes from [$enable_driver getName], not an inverter"
}
set and [[driver [[$enable_driver findITerm A] getNet]] getInst]
if {![string match AND2* [[$and getMaster] getName]]} {
  error "the averages' gate enable inverts [$and getName], not an AND2"
}
set valid_register [register {u_loss_estimator.report_valid$*}]
set reset_register ""
set valid_found 0
foreach pin {A B} {
  lassign [source_register [[$and findITerm $pin] getNet]] source output inverted
  if {$source eq $valid_register && $output eq "QN" && !$inverted} {
    set valid_found 1
  } elseif {$source ne "" && [string match u_reset_tree.* [$source getName]] && $output eq "QN" && $inverted} {
    set reset_register $source
  }
}
if {!$valid_found || $reset_register eq ""} {
  error "[$and getName] does not AND the west reset with report_valid's complement"
}
dict set signals valid_n [[$valid_register findITerm QN] getNet]
dict set places valid_n [centre $valid_register]
dict set places gate [centre $gate]
puts "enable: [$enable_driver getName] drives ENA from [$and getName], reset from [$reset_register getName]"

# the reset's tree, through buffers and inverters, for the net with the
# reset's polarity that lies nearest the gate on the layers that may change
proc reset_nets {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set flipped [expr {[string match INV* [[$inst getMaster] getName]] ? !$inverted : $inverted}]
    lappend found [list $output $flipped $inst]
    lappend found {*}[reset_nets $output $flipped]
  }
  return $found
}
set reset_n ""
foreach candidate [reset_nets [[$reset_register findITerm QN] getNet] 0] {
  lassign $candidate net inverted inst
  if {!$inverted || [dict exists $above [$net getName]]} {
    continue
  }
  set gap [distance [centre $inst] [centre $gate]]
  if {$reset_n eq "" || $gap < $reset_gap} {
    set reset_n $net
    set reset_gap $gap
    dict set places reset_n [centre $inst]
  }
}
if {$reset_n eq ""} {
  error "no net of the west reset's tree lies on the layers that may change"
}
dict set signals reset_n $reset_n
puts "reset: [$reset_n getName], driven [format %.1f $reset_gap] um from the gate"

set held {}
dict for {signal net} $signals {
  if {[dict exists $above [$net getName]]} {
    lappend held "$signal ([$net getName])"
  }
}
if {[llength $held]} {
  error "wired on a held layer: [join $held {, }]"
}

# registers, which must keep a spare of each kind within reach, counted
# between cell centres
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    lappend registers [centre $inst]
  }
}
set reach $::env(SPARE_REACH)

proc keeps_reach {spare kind} {
  set here [centre $spare]
  foreach register $::registers {
    if {[distance $register $here] > $::reach} {
      continue
    }
    set covered 0
    foreach other [dict get $::free $kind] {
      if {$other ne $spare && [distance $register [centre $other]] <= $::reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

# The spare of a kind nearest a target, of those whose use leaves every
# register a spare of that kind within reach
proc take_spare {kind target} {
  set order [lsort -real -index 0 [lmap inst [dict get $::free $kind] {list [distance [centre $inst] $target] $inst}]]
  foreach pair $order {
    lassign $pair gap inst
    if {[keeps_reach $inst $kind]} {
      dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $inst]
      return [list $inst $gap]
    }
  }
  error "no free $kind spare can be used near $target"
}

# Changed nets and why. A net that only gains a load keeps its wiring; a
# net that loses a pin, or is new, is routed again.
set touched [dict create]
proc touch {net reason} {
  set name [$net getName]
  if {![dict exists $::touched $name] || [dict get $::touched $name] eq "input"} {
    dict set ::touched $name $reason
  }
}

# Spares are dont_touch, and stay so once wired.
proc rewire {iterm net reason} {
  set inst [$iterm getInst]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old [expr {[tie_net $old] ? "tie" : "lost"}]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net $reason
  $inst setDoNotTouch $keep
}

# Gates in the list's order, each from the nearest group that still has its
# kind at the gate's anchor.
set report [open $::env(SPARE_LIST) w]
puts $report [format "%-12s %-6s %-24s %8s %8s %8s" signal kind spare x y distance]
foreach entry $inactive_drop_gates {
  lassign $entry name kind anchor pins
  set xs {}
  set ys {}
  foreach {pin signal} $pins {
    if {$kind in {aoi22 oai22} && $pin ni {A1 B1}} {
      continue
    }
    lappend xs [lindex [dict get $places $signal] 0]
    lappend ys [lindex [dict get $places $signal] 1]
  }
  set target [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  if {$anchor ne "west"} {
    set target [dict get $places $anchor]
  }
  lassign [take_spare $kind $target] inst gap
  set output [odb::dbNet_create $block inactive_drop_$name]
  rewire [$inst findITerm Y] $output new
  foreach {pin signal} $pins {
    rewire [$inst findITerm $pin] [dict get $signals $signal] input
  }
  dict set signals $name $output
  dict set places $name [centre $inst]
  puts $report [format "%-12s %-6s %-24s %8.2f %8.2f %8.1f" $name $kind [$inst getName] {*}[centre $inst] $gap]
}
close $report

# the gate takes the drop's result as its enable, and the released enable's
# inverter is left without a load
rewire $enable_sink [dict get $signals enable] input
puts "enable: [$gate getName] takes [[dict get $signals enable] getName]"

set list [open $::env(TOUCHED_LIST) w]
dict for {name reason} $touched {
  puts $list "$name $reason"
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL" && $reason ne "input"} {
    odb::dbWire_destroy $wire
  }
}
close $list
puts "nets touched: [dict size $touched]"

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
