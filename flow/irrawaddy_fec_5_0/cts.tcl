source $::env(FLOW_DIR)/load.tcl

# The platform estimates clock wires at 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer M5

# slices by column, and the spine between the rows
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fec_slice"} {
    regexp {_([ns])([0-3])$} [$inst getName] -> row column
    dict set slices $row$column $inst
  }
}

proc edge {name side} {
  microns [[[dict get $::slices $name] getBBox] $side]
}

set row_height 0.270
set spine_y [expr {floor(([edge s0 yMax] + [edge n0 yMin]) / 2 / $row_height) * $row_height}]

# The clock pin drives a repeater chain east along the spine to its middle, where
# two equal branches run to the middles of the two column pairs and split again
# into one leaf at the middle of each column. Every leaf is the same wire length
# and buffer count from the pin, so the slices' clock pins need no balancing
# against each other.
set trunk_cell $::env(TRUNK_CELL)
set leaf_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend leaf_x [expr {([edge n$column xMin] + [edge n$column xMax]) / 2}]
}
set branch_x [list \
  [expr {([lindex $leaf_x 0] + [lindex $leaf_x 1]) / 2}] \
  [expr {([lindex $leaf_x 2] + [lindex $leaf_x 3]) / 2}]]
set center_x [expr {([lindex $branch_x 0] + [lindex $branch_x 1]) / 2}]

# Nets and cells of the trunk take different names, which Verilog requires.
proc trunk_buffer {name x driver_net} {
  place_inst -name clock_trunk_$name -cell $::trunk_cell -location [list $x $::spine_y]
  set inst [$::block findInst clock_trunk_$name]
  [$inst findITerm A] connect $driver_net
  set net [odb::dbNet_create $::block clknet_trunk_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]

set pin_x [microns [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xMin]]
set stride [expr {$center_x / ceil($center_x / $::env(TRUNK_SPACING))}]
set net [trunk_buffer root [expr {$pin_x + 2.0}] $clock_net]
set repeaters [expr {int(round($center_x / $stride)) - 1}]
for {set index 1} {$index <= $repeaters} {incr index} {
  set net [trunk_buffer repeater_$index [expr {$index * $stride}] $net]
}
set center_net [trunk_buffer center $center_x $net]
# Each branch also drives one buffer a column in the spine, between the clock
# pins of the column's two slices, a stage ahead of the registers' trees.
set leaf_nets {}
set slice_nets {}
foreach side {0 1} {
  set branch_net [trunk_buffer branch_$side [lindex $branch_x $side] $center_net]
  foreach column [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
    lappend leaf_nets [trunk_buffer leaf_$column [lindex $leaf_x $column] $branch_net]
    set pins_x {}
    foreach row {n s} {
      lassign [[[dict get $slices $row$column] findITerm clk] getAvgXY] found x y
      lappend pins_x [microns $x]
    }
    lappend slice_nets [trunk_buffer slices_$column [expr {([lindex $pins_x 0] + [lindex $pins_x 1]) / 2}] $branch_net]
  }
}
puts [format "trunk: %d repeaters %.1f um apart to the middle at %.1f um, branches at %.1f and %.1f um, leaves at %s um" \
  $repeaters $stride $center_x {*}$branch_x [lmap x $leaf_x {format %.1f $x}]]

# Every sink moves to the leaf of its column: a slice by its name, a register by
# its place, so the west region hangs on the first leaf and the east region on the last.
set counts {0 0 0 0}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[string match clock_trunk_* [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    regexp {_[ns]([0-3])$} [$inst getName] -> column
    $iterm disconnect
    $iterm connect [lindex $slice_nets $column]
    dict set leaf_of [$inst getName] [[lindex $slice_nets $column] getName]
    continue
  } else {
    set x [microns [lindex [$inst getLocation] 0]]
    set column 0
    for {set index 1} {$index < 4} {incr index} {
      if {abs($x - [lindex $leaf_x $index]) < abs($x - [lindex $leaf_x $column])} {
        set column $index
      }
    }
  }
  $iterm disconnect
  $iterm connect [lindex $leaf_nets $column]
  dict set leaf_of [$inst getName] [[lindex $leaf_nets $column] getName]
  lset counts $column [expr {[lindex $counts $column] + 1}]
}
puts "sinks by leaf: $counts"

# clock gates of the top
# The gates hang on a trunk buffer of their own, which stands beside the
# branch of their columns and is fed from the middle by a buffer beside the
# branches' driver, so that the gates keep the slice buffers' depth and no
# branch or slice buffer drives anything of theirs. On column 0's slice
# buffer the gates made that column's slices later than the others, and fed
# by the branch the gates' buffer still put columns 0 and 1 up to 5.5 ps
# after columns 2 and 3. The tree builder would leave a gate's net without a
# tree unless it is named, and the gate's registers count with its column's
# leaf.
set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_columns [lsort -unique [lmap inst $gates {
  regexp {_([0-3])$} [dict get $leaf_of [$inst getName]] -> column
  set column
}]]
set gate_nets {}
foreach column $gate_columns {
  set members {}
  foreach inst $gates {
    regexp {_([0-3])$} [dict get $leaf_of [$inst getName]] -> gate_column
    if {$gate_column == $column} {
      lappend members $inst
    }
  }
  set side [expr {$column / 2}]
  set feed_net [trunk_buffer gates_feed_$column [expr {$center_x + 1.0}] $center_net]
  set gate_buffer_net [trunk_buffer gates_$column [expr {[lindex $branch_x $side] + 1.0}] $feed_net]
  foreach inst $members {
    set clock_pin [$inst findITerm CLK]
    set leaf_net [dict get $leaf_of [$inst getName]]
    $clock_pin disconnect
    $clock_pin connect $gate_buffer_net
    dict set leaf_of [$inst getName] [$gate_buffer_net getName]
    lset counts $column [expr {[lindex $counts $column] - 1}]
    set gate_net [[$inst findITerm GCLK] getNet]
    lappend gate_nets [$gate_net getName]
    foreach iterm [$gate_net getITerms] {
      set sink [$iterm getInst]
      if {$sink eq $inst} {
        continue
      }
      if {[string match spare_* [$sink getName]]} {
        error "spare flop [$sink getName] behind [$inst getName]"
      }
      dict set leaf_of [$sink getName] $leaf_net
    }
    puts [format "%s on %s drives %d clock pins" [$inst getName] [$gate_buffer_net getName] \
      [expr {[llength [$gate_net getITerms]] - 1}]]
  }
}

detailed_placement
estimate_parasitics -placement

# clock arrival by leaf: registers, then the slices' clock pins, ahead of them by
# the slices' own insertion delay
proc report_leaf_latencies {} {
  puts "leaf corner  registers  earliest   latest     mean    skew  from mean (ps); slice pins"
  foreach net $::leaf_nets {
    foreach corner {slow fast} {
      set registers {}
      set slices {}
      foreach pin [all_registers -clock_pins] {
        set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[dict get $::leaf_of [$inst getName]] ne [$net getName]} {
          continue
        }
        set arrival [clock_arrival $pin $corner]
        if {[[$inst getMaster] isBlock]} {
          lappend slices [format "%s %.1f" [$inst getName] $arrival]
        } elseif {$arrival ne ""} {
          lappend registers $arrival
        }
      }
      puts "[$net getName] $corner [summary $registers]; [join $slices {, }]"
    }
  }
}

# A tree under each leaf and each gate, balancing the registers against the
# slices' own insertion delay, which their timing views give
clock_tree_synthesis -clk_nets [concat [lmap net $leaf_nets {$net getName}] $gate_nets] \
  -max_skew $::env(CLOCK_MAX_SKEW) -max_slew $::env(CLOCK_MAX_SLEW)

# long leaves
# The builder prices clock wires at M5's resistance, and a leaf that ran 56 um
# along the spine's east end reached 61.8 ps at its clock pins when routed.
# A leaf whose sinks span more than CLOCK_LEAF_SPAN um (half perimeter) gives
# the half farther from its buffer to a second buffer of the same cell, fed
# from the same net and placed among them, so both halves keep one buffer
# stage.
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[microns [expr {$width + $height}]] <= $::env(CLOCK_LEAF_SPAN)} {
    continue
  }
  lassign [$inst getLocation] driver_x driver_y
  set axis [expr {$width >= $height ? 0 : 1}]
  set origin [expr {$axis == 0 ? $driver_x : $driver_y}]
  set sinks [lsort -real -command [list apply {{origin axis a b} {
    expr {abs([lindex $a $axis] - $origin) < abs([lindex $b $axis] - $origin) ? -1 : 1}}} $origin $axis] $sinks]
  set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
  set name [$inst getName]_far
  set buffer [odb::dbInst_create $block [$inst getMaster] $name]
  set far_net [odb::dbNet_create $block ${name}_net]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect [[$inst findITerm A] getNet]
  [$buffer findITerm Y] connect $far_net
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    lassign $sink x y iterm
    $iterm disconnect
    $iterm connect $far_net
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  puts [format "%s spans %.1f um: %d of its %d sinks moved to %s" [$inst getName] \
    [microns [expr {$width + $height}]] [llength $far] [llength $sinks] $name]
}

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_leaf_latencies

# balance between the levels
# A slice's registers see the clock at its pin plus the mean latency of its
# own tree, which its views step writes for each corner. Delay stages go in
# front of the four leaves when the slices are late, or in front of the four
# slice buffers when they are early, each the cell that brings the two means
# nearest at the slow corner, until they are within the balance of
# CLOCK_BALANCE_TARGET. The target puts the slices' registers ahead of the
# top's: flat timing counts the input ports' budgets from the mean over both
# levels, most of it the slices', and with the slices 12.9 ps late by this
# estimate the west port's inputs kept 36 ps of flat setup.
proc read_latency {file} {
  set channel [open $file]
  set value [string trim [read $channel]]
  close $channel
  return $value
}
set slice_latency [dict create slow [read_latency $::env(SLICE_LATENCY_SLOW)] fast [read_latency $::env(SLICE_LATENCY_FAST)]]

proc level_means {corner} {
  set registers {}
  set slices {}
  foreach pin [all_registers -clock_pins] {
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    set arrival [clock_arrival $pin $corner]
    if {$arrival eq ""} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend slices [expr {$arrival + [dict get $::slice_latency $corner]}]
    } else {
      lappend registers $arrival
    }
  }
  list [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] \
    [expr {[tcl::mathop::+ {*}$slices] / [llength $slices]}]
}

proc report_balance {stage} {
  foreach corner {slow fast} {
    lassign [level_means $corner] top slices
    puts [format "%s %s: top registers %.1f ps, slice registers %.1f ps, slices %+.1f ps" \
      $stage $corner $top $slices [expr {$slices - $top}]]
  }
}

# A stage is one buffer in front of each of the four leaves and the gates'
# buffers, or of the four slice buffers. Its cell is chosen by trying each
# in turn, and the stage is taken out again, by hand, when none brings the
# means nearer.
proc stage_targets {gap} {
  if {$gap > 0} {
    set names [concat [lmap column {0 1 2 3} {format clock_trunk_leaf_%d $column}] \
      [lmap column $::gate_columns {format clock_trunk_gates_%d $column}]]
  } else {
    set names [lmap column {0 1 2 3} {format clock_trunk_slices_%d $column}]
  }
  lmap name $names {$::block findInst $name}
}

proc remove_stage {buffers} {
  foreach buffer $buffers {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_balance before
for {set stage 0} {$stage < 8} {incr stage} {
  lassign [level_means slow] top slices
  set gap [expr {$slices - $top - $::env(CLOCK_BALANCE_TARGET)}]
  if {abs($gap) <= $::env(CLOCK_BALANCE)} {
    break
  }
  set buffers {}
  foreach inst [stage_targets $gap] {
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -buffer_cell [lindex $::env(CLOCK_DELAY_CELLS) 0] \
      -load_pins [list [get_pins [$inst getName]/A]] \
      -buffer_name clock_balance_${stage}_[$inst getName] -net_name clknet_balance_${stage}_[$inst getName] \
      -location [list [microns $x] [microns [expr {$y + [database_units 0.270]}]]]]
    lappend buffers [$block findInst [get_name $buffer]]
  }
  set best ""
  foreach cell $::env(CLOCK_DELAY_CELLS) {
    foreach buffer $buffers {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
    }
    estimate_parasitics -placement
    lassign [level_means slow] trial_top trial_slices
    set trial_gap [expr {$trial_slices - $trial_top - $::env(CLOCK_BALANCE_TARGET)}]
    if {$best eq "" || abs($trial_gap) < abs([lindex $best 1])} {
      set best [list $cell $trial_gap]
    }
  }
  lassign $best cell trial_gap
  if {abs($trial_gap) >= abs($gap)} {
    remove_stage $buffers
    break
  }
  foreach buffer $buffers {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
  }
  detailed_placement
  estimate_parasitics -placement
  puts [format "balance stage %d: %s in front of the %s, slices %+.1f ps from the top" $stage $cell \
    [expr {$gap > 0 ? "leaves and gates" : "slice buffers"}] [expr {$trial_gap + $::env(CLOCK_BALANCE_TARGET)}]]
}
report_balance balanced

# port budgets from the mean arrival of the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_corners tree

# delay cells as input port buffers
# An input that may change at the mean clock arrival needs about 45 ps of
# hold at the fast corner, because the 5 % derates each way act on some
# 300 ps of tree. Where a port's buffer feeds one register, the buffer
# becomes a delay cell that gives most of it, in place of a buffer and two
# delay cells from hold repair. It is kept from repair, which would size it
# back into a buffer.
set delay_cell [[ord::get_db] findMaster $::env(PORT_DELAY_CELL)]
set swapped 0
foreach port [get_ports $::env(PORT_DELAY_PORTS)] {
  set net [$block findNet [get_full_name $port]]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set sinks [[[$buffer findITerm Y] getNet] getITerms]
  if {[llength $sinks] != 2} {
    continue
  }
  foreach sink $sinks {
    if {[$sink getInst] ne $buffer && [[[$sink getInst] getMaster] isSequential]} {
      $buffer swapMaster $delay_cell
      $buffer setDoNotTouch 1
      incr swapped
    }
  }
}
puts "input port buffers made delay cells: $swapped"
estimate_parasitics -placement

# repair at both corners
# Hold is left to the stage after detailed routing, which repairs it on
# extracted wires.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_port_registers
report_corners repaired
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 5
}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
