read_db $::env(IN_DB)
foreach lib [concat $::env(SLOW_LIBS) $::env(SLICE_SLOW_LIB)] {
  read_liberty $lib
}
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc database_units {value} {
  expr {round($value * $::dbu)}
}

# slices and the regions beside them
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fec_slice"} {
    regexp {_([ns][0-3])$} [$inst getName] -> place
    dict set slices $place $inst
  }
}

proc edge {name side} {
  microns [[[dict get $::slices $name] getBBox] $side]
}

set halo 1.0
set core [$block getCoreArea]
set core_west [microns [$core xMin]]
set core_east [microns [$core xMax]]
set core_south [microns [$core yMin]]
set core_north [microns [$core yMax]]
set west_end [expr {[edge n0 xMin] - $halo}]
set east_start [expr {[edge n3 xMax] + $halo}]
set spine_south [expr {[edge s0 yMax] + $halo}]
set spine_north [expr {[edge n0 yMin] - $halo}]
set spine_middle [expr {($spine_south + $spine_north) / 2}]

# Every top register belongs to one fence by its name. A fence keeps all other cells out,
# so the logic of its registers and the cells that repair adds are taken in as well.
# A spine window that would overlap an earlier one is moved east of it.
set fences {}
set boxes {}
proc fence {name box pattern} {
  lassign $box x0 y0 x1 y1
  set moved 1
  while {$moved} {
    set moved 0
    foreach {other used} $::boxes {
      lassign $used u0 v0 u1 v1
      if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
        set x1 [expr {$x1 + $u1 - $x0}]
        set x0 $u1
        set moved 1
      }
    }
  }
  lappend ::fences $name $pattern
  lappend ::boxes $name [list $x0 $y0 $x1 $y1]
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [database_units $x0] [database_units $y0] [database_units $x1] [database_units $y1]
  odb::dbGroup_create $region $name
  puts [format "fence %-16s %.2f %.2f %.2f %.2f" $name $x0 $y0 $x1 $y1]
}

# west region: west port, issue stage, top units and the first reset stations
fence west [list $core_west $core_south $west_end $core_north] \
  {^(u_(west_port|issue_stage|cfg_decoder|loss_estimator|redundancy_selector|desc_builder|coef_generator)\.|u_reset_tree\.reset_station_(1|2|3_west|4_west)\M)}

# east region: east port and its reset stations
fence east [list $east_start $core_south $core_east $core_north] \
  {^(u_east_port\.|u_reset_tree\.reset_station_(3|4)_east\M)}

# descriptor stations in the south half of the spine, an equal hop apart from issue to east port
set hop [expr {($core_east - $core_west) / 7.0}]
for {set station 0} {$station < 6} {incr station} {
  set center [expr {$core_west + ($station + 1) * $hop}]
  fence desc_station_$station [list [expr {$center - 4.0}] $spine_south [expr {$center + 4.0}] $spine_middle] \
    "^desc_station_$station\\."
}

# credit stations in the north half, in order from the east port back west
set hop [expr {($core_east - $core_west) / 3.0}]
for {set station 0} {$station < 2} {incr station} {
  set center [expr {$core_east - ($station + 1) * $hop}]
  fence credit_station_$station [list [expr {$center - 1.5}] $spine_middle [expr {$center + 1.5}] $spine_north] \
    "^credit_station_$station\\M"
}

# reset stations in the north half, beside the reset pins of their slice column
for {set column 0} {$column < 4} {incr column} {
  set center [microns [lindex [[[dict get $slices n$column] findITerm rst_n] getAvgXY] 1]]
  fence reset_column_$column [list [expr {$center - 1.5}] $spine_middle [expr {$center + 1.5}] $spine_north] \
    "^u_reset_tree\\.reset_station_3_\[ns\]$column\\M"
}
set center [expr {($core_west + $core_east) / 2}]
fence reset_spine [list [expr {$center - 1.5}] $spine_middle [expr {$center + 1.5}] $spine_north] \
  {^u_reset_tree\.reset_station_(3|4)_spine\M}

# registers by name
set member [dict create]
set queue {}
set stray 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set found 0
  foreach {fence pattern} $fences {
    if {[regexp $pattern $name]} {
      dict set member $name $fence
      lappend queue $inst
      set found 1
      break
    }
  }
  if {!$found} {
    puts "register $name is in no fence"
    incr stray
  }
}
if {$stray} {
  error "$stray registers are in no fence"
}

# Logic joins the fence that reaches it first through logic, and cells that repair makes
# join the fence that they stand in. Clock, reset and other nets of over 64 pins take no part.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst} {
        lappend found $cell
      }
    }
  }
  return $found
}

proc is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isSequential] && ![$master isBlock] && [$master getType] eq "CORE"}
}

proc take_in_logic {} {
  set queue $::queue
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      set fence [dict get $::member [$inst getName]]
      foreach cell [neighbours $inst] {
        if {[is_logic $cell] && ![dict exists $::member [$cell getName]]} {
          dict set ::member [$cell getName] $fence
          lappend next $cell
        }
      }
    }
    set queue $next
  }
}

proc take_in_new_cells {} {
  foreach inst [$::block getInsts] {
    if {![is_logic $inst] || [dict exists $::member [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [microns $x]
    set y [microns $y]
    foreach {fence box} $::boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        dict set ::member [$inst getName] $fence
        break
      }
    }
  }
}

proc fill_groups {} {
  foreach group [$::block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
  }
  dict for {name fence} $::member {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      [$::block findGroup $fence] addInst $inst
    }
  }
}

take_in_logic
fill_groups

# chain hops stay straight wires across the channels, which have no rows for repeaters
set hops 0
foreach net [$block getNets] {
  set slice_pins 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr slice_pins
    }
  }
  if {$slice_pins >= 2 && $slice_pins == [llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    set_dont_touch [get_nets [$net getName]]
    incr hops
  }
}
puts "chain hops kept as wires: $hops"

# placement and repair, with new cells taken into their fence before each legalization
proc legalize {} {
  take_in_new_cells
  fill_groups
  detailed_placement
}

global_placement -timing_driven -density 0.7 -bin_grid_count 256

# scan chains by location
# All chains begin and end at the scan pins under the west region. The west region
# is cut into stripes, one a chain, each walked north on its west half and back
# south on its east half. The other chains run east along a band of the spine,
# through a stripe of the east region and back west along another band, so that
# no chain ends far from its pin. Chains are shared by the flop counts.
set west {}
set spine {}
set east {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set fence [dict get $member [$inst getName]]
  set region [expr {$fence in {west east} ? $fence : "spine"}]
  set box [$inst getBBox]
  lappend $region [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $inst]
}
set chains $::env(SCAN_CHAINS)
set west_chains [expr {round($chains * [llength $west] / double([llength $west] + [llength $spine] + [llength $east]))}]
set far_chains [expr {$chains - $west_chains}]

# the part of a list that falls to one of several equal shares
proc share {items index count} {
  lrange $items [expr {$index * [llength $items] / $count}] [expr {($index + 1) * [llength $items] / $count - 1}]
}

# out along the long side on one half, back on the other
proc walk {flops} {
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index [expr {1 - $along}] $flops]
  concat [lsort -real -increasing -index $along [share $sorted 0 2]] \
    [lsort -real -decreasing -index $along [share $sorted 1 2]]
}

set orders {}
set west [lsort -real -index 0 $west]
for {set stripe 0} {$stripe < $west_chains} {incr stripe} {
  lappend orders [walk [share $west $stripe $west_chains]]
}
set east [lsort -real -index 0 $east]
set spine [lsort -real -index 1 $spine]
for {set stripe 0} {$stripe < $far_chains} {incr stripe} {
  set out [lsort -real -increasing -index 0 [share $spine [expr {2 * $stripe}] [expr {2 * $far_chains}]]]
  set back [lsort -real -decreasing -index 0 [share $spine [expr {2 * $stripe + 1}] [expr {2 * $far_chains}]]]
  lappend orders [concat $out [walk [share $east $stripe $far_chains]] $back]
}

# Synthesis drives each unstitched scan output from a low tie, directly or
# through a buffer, and one tie may serve several outputs.
proc release_tie {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {![llength [$input getITerms]]} {
        odb::dbNet_destroy $input
      } elseif {[llength [$input getITerms]] == 1} {
        release_tie $input
        odb::dbNet_destroy $input
      }
    } elseif {[string match TIELO* $master]} {
      odb::dbInst_destroy $inst
    } else {
      error "[$net getName] is driven by $master, not by a tie cell"
    }
  }
}

set chain 0
foreach order $orders {
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$chain]
    [$block findBTerm scan_in\[$chain\]] connect $previous
  }
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    set previous [$output getNet]
  }

  # the chain's end takes the output from the tie that held it low
  set port [$block findBTerm scan_out\[$chain\]]
  set tied [$port getNet]
  release_tie $tied
  $port connect $previous
  odb::dbNet_destroy $tied
  puts [format "scan chain %d: %d flops, from %.1f %.1f to %.1f %.1f um" $chain [llength $order] \
    {*}[lrange [lindex $order 0] 0 1] {*}[lrange [lindex $order end] 0 1]]
  incr chain
}

estimate_parasitics -placement
buffer_ports -inputs -outputs

# The fan-out limit also gives scan_en, which reaches every flop, its buffer tree.
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design
legalize

estimate_parasitics -placement
repair_timing -setup
legalize
check_placement

# where the cells of each part ended
set parts {
  "west port"   {^u_west_port\.}
  "issue stage" {^u_issue_stage\.}
  "top units"   {^u_(cfg_decoder|loss_estimator|redundancy_selector|desc_builder|coef_generator)\.}
  "stations"    {^(desc_station_|credit_station_|u_reset_tree\.reset_station_3_[ns])}
  "east port"   {^u_east_port\.}
}
puts [format "%-12s %9s %6s %6s %6s" part registers west spine east]
foreach {part pattern} $parts {
  set counts {0 0 0 0}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set x [microns [lindex [$inst getLocation] 0]]
    set where [expr {$x < $west_end ? 1 : $x > $east_start ? 3 : 2}]
    lset counts 0 [expr {[lindex $counts 0] + 1}]
    lset counts $where [expr {[lindex $counts $where] + 1}]
  }
  puts [format "%-12s %9d %6d %6d %6d" $part {*}$counts]
}
set counts [dict create]
dict for {name fence} $member {
  dict incr counts $fence
}
puts "cells by fence: $counts"

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew}
report_wns
report_tns
report_design_area

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
