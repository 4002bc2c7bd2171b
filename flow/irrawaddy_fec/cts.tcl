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
set leaf_nets {}
foreach side {0 1} {
  set branch_net [trunk_buffer branch_$side [lindex $branch_x $side] $center_net]
  foreach column [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
    lappend leaf_nets [trunk_buffer leaf_$column [lindex $leaf_x $column] $branch_net]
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

# A tree under each leaf, balancing the registers against the slices' own insertion
# delay, which their timing views give
clock_tree_synthesis -clk_nets [lmap net $leaf_nets {$net getName}] \
  -max_skew $::env(CLOCK_MAX_SKEW) -max_slew $::env(CLOCK_MAX_SLEW)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_leaf_latencies

# port budgets from the mean arrival of the tree, then repair at both corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_corners tree
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 80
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
