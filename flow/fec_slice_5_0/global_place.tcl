source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# product register seeds
# Each pair's channel opens onto logic without a macro across it: the north
# channels onto the middle of the south edge, the south channels onto the
# north corners. Left to itself the placer put the cones of the north rows
# in the north corners and those of rows 5 and 6 in the middle, so their
# products crossed a macro on M6, the north band's outer macros and the
# south band's inner ones. Each row's product registers are therefore held
# where its channel opens while the cells are placed, and the cones form
# around them.
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set halo $::env(SRAM_HALO)
set bands {north {} south {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band [expr {[[$inst getBBox] yMin] > $middle ? "north" : "south"}]
    dict lappend bands $band [list [[$inst getBBox] xMin] $inst]
  }
}
set seeded {}
dict for {band macros} $bands {
  if {$band ni $::env(SEED_BANDS)} {
    continue
  }
  set macros [lmap pair [lsort -integer -index 0 $macros] {lindex $pair 1}]
  for {set index 0} {$index < [llength $macros]} {incr index 2} {
    set west [[lindex $macros $index] getBBox]
    set east [[lindex $macros [expr {$index + 1}]] getBBox]
    set left [expr {[microns [$west xMax]] - $::env(SEED_MARGIN)}]
    set right [expr {[microns [$east xMin]] + $::env(SEED_MARGIN)}]
    if {$band eq "north"} {
      set edge [expr {[microns [$west yMin]] - $halo - 0.5}]
      set direction -1
    } else {
      set edge [expr {[microns [$west yMax]] + $halo + 0.5}]
      set direction 1
    }
    set registers {}
    foreach macro [list [lindex $macros $index] [lindex $macros [expr {$index + 1}]]] {
      regexp {^g_row\\?\[(\d+)\\?\]} [$macro getName] -> row
      set pattern [format {^g_row\\?\[%d\\?\]\.s2_product} $row]
      foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
          lappend registers $inst
        }
      }
    }
    set width [expr {1.5 * [microns [[[lindex $registers 0] getMaster] getWidth]]}]
    set height [expr {1.5 * [microns [[[lindex $registers 0] getMaster] getHeight]]}]
    set per_row [expr {max(1, int(($right - $left) / $width))}]
    for {set slot 0} {$slot < [llength $registers]} {incr slot} {
      set inst [lindex $registers $slot]
      set x [expr {$left + ($slot % $per_row) * $width}]
      set y [expr {$edge + $direction * ($slot / $per_row + ($direction < 0)) * $height}]
      $inst setLocation [database_units $x] [database_units $y]
      $inst setPlacementStatus FIRM
      lappend seeded $inst
    }
    puts [format "%s pair at %.1f um: %d product registers held from x %.1f to %.1f um, %s of y %.1f um" \
      $band [microns [$west xMin]] [llength $registers] $left $right [expr {$direction < 0 ? "below" : "above"}] $edge]
  }
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)
foreach inst $seeded {
  $inst setPlacementStatus PLACED
}

# scan chains by location
# The flops are shared out in equal counts to vertical stripes, one a chain,
# west to east, as the scan pins are. Each stripe is walked in an even number
# of columns, up one and down the next, so its chain starts and ends on the
# south edge, near its pins.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $inst]
  }
}
set flops [lsort -real -index 0 $flops]
set chains [llength [get_ports scan_in*]]
if {$chains != $::env(SCAN_CHAINS)} {
  error "the design has $chains scan inputs, the flow expects $::env(SCAN_CHAINS) chains"
}
set column_width 4.0

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * [llength $flops] / $chains}]
  set last [expr {($chain + 1) * [llength $flops] / $chains - 1}]
  set stripe [lrange $flops $first $last]
  set west [lindex $stripe 0 0]
  set east [lindex $stripe end 0]
  set columns [expr {max(2, 2 * round(($east - $west) / (2 * $column_width)))}]
  set step [expr {($east - $west) / $columns + 1e-6}]

  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach flop $stripe {
      set index [expr {min($columns - 1, int(([lindex $flop 0] - $west) / $step))}]
      if {$index == $column} {
        lappend members $flop
      }
    }
    if {$column % 2 == 0} {
      lappend order {*}[lsort -real -increasing -index 1 $members]
    } else {
      lappend order {*}[lsort -real -decreasing -index 1 $members]
    }
  }

  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    set previous [$output getNet]
  }

  # The RTL ties scan_out low until the chain is stitched.
  set port [$block findBTerm scan_out\[$chain\]]
  set tied [$port getNet]
  foreach pin [$tied getITerms] {
    set tie [$pin getInst]
    $pin disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  $port connect $previous
  odb::dbNet_destroy $tied
  puts "scan chain $chain: [llength $order] flops in $columns columns"
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
