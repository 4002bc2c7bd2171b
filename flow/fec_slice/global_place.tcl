source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

global_placement -timing_driven -density $::env(PLACE_DENSITY)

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
