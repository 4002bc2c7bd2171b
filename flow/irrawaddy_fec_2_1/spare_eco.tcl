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

proc place {inst} {
  lassign [$inst getLocation] x y
  list [microns $x] [microns $y]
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

# loads of a net, through buffers and inverters
proc loads_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lappend found $iterm
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend found {*}[loads_behind [[$inst findITerm Y] getNet]]
    }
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

# Nets whose released wiring leaves M1 to M4 take no new load, because the
# router would join them with a new via in V4 or above.
set above_m4 [dict create]
foreach name [split [string trim [read [open $::env(ABOVE_LIST)]]] \n] {
  dict set above_m4 $name 1
}

# patch inputs, found in the descriptor builder's logic
set signals [dict create]
dict set signals beat_valid_n [[[register {u_west_port.beat_valid$*}] findITerm QN] getNet]
dict set signals closes_window_n [[[register {u_west_port.block_closes_window$*}] findITerm QN] getNet]

# The drain ends where drain_row equals drain_repair_count - 1. Bit 0 of the
# comparison is an XNOR2 of the two registers' bit 0, and bits 1 to 3 are
# full adders that each take drain_row's bit: their sum tells a bit that
# differs.
dict set signals mismatch_0 ""
foreach iterm [loads_behind [[[register {u_desc_builder.drain_row\[0\]$*}] findITerm QN] getNet]] {
  set inst [$iterm getInst]
  if {[string match XNOR2* [[$inst getMaster] getName]]} {
    dict set signals mismatch_0 [[$inst findITerm Y] getNet]
  }
}
foreach bit {1 2 3} {
  dict set signals mismatch_$bit ""
  foreach iterm [loads_behind [[[register "u_desc_builder.drain_row\\\[$bit\\\]\$*"] findITerm QN] getNet]] {
    set inst [$iterm getInst]
    if {[string match FA* [[$inst getMaster] getName]]} {
      dict set signals mismatch_$bit [[$inst findITerm SN] getNet]
    }
  }
}

# R = 0 of a window's closing beat: the AND4 whose complement starts the drain
set drain_gate [[driver [[[register {u_desc_builder.drain_active$*}] findITerm D] getNet]] getInst]
dict set signals count_zero ""
foreach iterm [$drain_gate getITerms] {
  set source [driver [$iterm getNet]]
  if {[$iterm isInputSignal] && $source ne "" && [string match INV* [[[$source getInst] getMaster] getName]]} {
    set behind [driver [[[$source getInst] findITerm A] getNet]]
    if {$behind ne "" && [string match AND4* [[[$behind getInst] getMaster] getName]]} {
      dict set signals count_zero [$behind getNet]
    }
  }
}

set places [dict create]
dict for {signal net} $signals {
  if {$net eq ""} {
    error "no net found for $signal"
  }
  if {[dict exists $above_m4 [$net getName]]} {
    error "$signal ([$net getName]) is wired above M4"
  }
  dict set places $signal [place [[driver $net] getInst]]
  puts "$signal: [$net getName] from [[[driver $net] getInst] getName]"
}
set issue_39 [register {u_issue_stage.issue_descriptor\[39\]$*}]

# registers, which must keep a spare of each kind within reach, counted
# between cell centres
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    lappend registers [centre $inst]
  }
}
set reach $::env(SPARE_REACH)
set taken_flops {}

proc keeps_reach {spare kind} {
  set here [centre $spare]
  foreach register [concat $::registers $::taken_flops] {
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
  set order [lsort -real -index 0 [lmap inst [dict get $::free $kind] {list [distance [place $inst] $target] $inst}]]
  foreach pair $order {
    lassign $pair gap inst
    if {[keeps_reach $inst $kind]} {
      dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $inst]
      if {$kind eq "flop"} {
        lappend ::taken_flops [centre $inst]
      }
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

set report [open $::env(SPARE_LIST) w]
puts $report [format "%-16s %-6s %-24s %8s %8s %8s" signal kind spare x y distance]

# gates, each from the nearest group that still has its kind, taken from
# the output backwards so that the last gate stands nearest the issue stage's
# register and the first ones nearest their inputs
set xs {}
set ys {}
dict for {signal place} $places {
  lappend xs [lindex $place 0]
  lappend ys [lindex $place 1]
}
set inputs [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
set chosen [dict create]
foreach gate [lreverse $last_packet_gates] {
  lassign $gate name kind anchor pins
  set target [expr {$name eq "last_packet" ? [place $issue_39] : $inputs}]
  dict set chosen $name [take_spare $kind $target]
}

foreach gate $last_packet_gates {
  lassign $gate name kind anchor pins
  lassign [dict get $chosen $name] inst gap
  set output [odb::dbNet_create $block last_packet_$name]
  rewire [$inst findITerm Y] $output new
  foreach {pin signal} $pins {
    rewire [$inst findITerm $pin] [dict get $signals $signal] input
  }
  dict set signals $name $output
  puts $report [format "%-16s %-6s %-24s %8.2f %8.2f %8.1f" $name $kind [$inst getName] {*}[place $inst] $gap]
}

# The decoded bit drives the issue stage's bit 39 register in place of its
# tie cell, and the descriptor stations carry it to the port register.
rewire [$issue_39 findITerm D] [dict get $signals last_packet] input
puts "bit 39: [$issue_39 getName] takes the decoded bit"

# port path of an output: buffers and inverters, then its register
proc port_path {port} {
  set net [[$::block findBTerm $port] getNet]
  set path {}
  while 1 {
    set inst [[driver $net] getInst]
    lappend path $inst
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return $path
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      error "$port: [$inst getName] ([$master getName]) between register and port"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The next state of a register, from the net nearest it, back through its
# repair buffers, that is wired in M1 to M4
proc next_state {register} {
  set net [[$register findITerm D] getNet]
  while {[dict exists $::above_m4 [$net getName]]} {
    set source [[driver $net] getInst]
    if {![regexp {^(BUF|HB)} [[$source getMaster] getName]]} {
      error "[$register getName]: every net back to its gate is wired above M4"
    }
    set net [[$source findITerm A] getNet]
  }
  return $net
}

# port register
# A free spare flop on a clock leaf of the east port registers, so that it
# is clocked as they are, nearest the port's inverter. It keeps its clock,
# scan enable and chain link, takes the next tx_desc[39] and drives the
# port's inverter. The released register takes the spare's tie in turn, so
# that it holds 0 like a spare flop and keeps its place in its chain; left
# on the same input, it would be a copy that the equivalence check cannot
# pair.
lassign [port_path tx_desc\[39\]] port_buffer port_inverter released_register
set port_leaves [dict create]
foreach port [$block getBTerms] {
  if {[string match tx_* [$port getName]] && [$port getIoType] eq "OUTPUT"} {
    dict set port_leaves [[[lindex [port_path [$port getName]] end] findITerm CLK] getNet] 1
  }
}
set flops [dict get $free flop]
dict set free flop [lmap inst $flops {
  expr {[dict exists $port_leaves [[$inst findITerm CLK] getNet]] ? $inst : [continue]}
}]
puts "spare flops on port register leaves: [llength [dict get $free flop]] of [llength $flops]"
lassign [take_spare flop [place $port_inverter]] port_register gap
puts $report [format "%-16s %-6s %-24s %8.2f %8.2f %8.1f" port_register flop [$port_register getName] \
  {*}[place $port_register] $gap]
close $report

set tie [[$port_register findITerm D] getNet]
set next [next_state $released_register]
rewire [$port_register findITerm D] $next input
rewire [$released_register findITerm D] $tie tie
rewire [$port_inverter findITerm A] [[$port_register findITerm QN] getNet] port
puts "port register: [$port_register getName] beside [$released_register getName]"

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
