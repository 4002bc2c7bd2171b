source $::env(FLOW_DIR)/load.tcl

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# repair rows and cell area
set srams {}
set cell_area 0.0
set scan_growth 0.0
set tie_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^TIE(HI|LO)} [$master getName]]} {
    set loads 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
    set tie_growth [expr {$tie_growth + ($loads - 1) * $area}]
  }
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_$flavour]
    set scan_area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}
set srams [lmap pair [lsort -dictionary -index 0 [lmap inst $srams {list [$inst getName] $inst}]] {lindex $pair 1}]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set pairs [expr {([llength $srams] + 1) / 2}]

# outline
# The macros stand in mirrored pairs that face a shared pin channel, in two
# bands: the larger half of the pairs along the north edge, centred, and the
# rest along the south edge, split between the west and east ends, so that the
# logic between them forms a T around the middle. The slice is shaped so that
# four columns and two rows of slices fill a 3:1 die with the top's own
# regions, 4 w + TOP_FIXED_WIDTH = 3 (2 h + TOP_FIXED_HEIGHT), and its height
# gives the logic outside the bands the start utilization over the cells as
# they will be placed, scan flops and tie cells included.
set channel $::env(SRAM_CHANNEL)
set halo $::env(SRAM_HALO)
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set pair_width [expr {2 * $sram_width + $channel}]
set north_pairs [expr {($pairs + 1) / 2}]
set south_pairs [expr {$pairs - $north_pairs}]
set west_pairs [expr {($south_pairs + 1) / 2}]
set east_pairs [expr {$south_pairs - $west_pairs}]
set start_area [expr {$cell_area + $scan_growth + $tie_growth}]
set free_area [expr {$start_area / $utilization}]
set band_height [expr {$sram_height + $halo}]
set north_keep_out [expr {($north_pairs * $pair_width + 2 * $halo) * $band_height}]
set south_keep_out [expr {0.0}]
foreach group [list $west_pairs $east_pairs] {
  if {$group} {
    set south_keep_out [expr {$south_keep_out + ($group * $pair_width + $halo) * $band_height}]
  }
}
set core_area [expr {$free_area + $north_keep_out + $south_keep_out}]
set fixed_width $::env(TOP_FIXED_WIDTH)
set fixed_height $::env(TOP_FIXED_HEIGHT)
set aspect $::env(DIE_ASPECT)

# 4 w + Wf = a (2 h + Hf) with w h = area, solved for w
set quadratic_b [expr {$fixed_width - $aspect * $fixed_height}]
set ideal_width [expr {(-$quadratic_b + sqrt($quadratic_b ** 2 + 32 * $aspect * $core_area)) / 8}]
set least_width [expr {$north_pairs * $pair_width + 2 * $halo + 2 * $site_width}]
set ideal_width [expr {max($ideal_width, $least_width)}]
set core_height [expr {round($core_area / $ideal_width / $row_height) * $row_height}]
set core_width [snap_up [expr {$core_area / $core_height}] $site_width]

# Macro pins sit on every second M4 track, so the macros' origins go on the M4
# pitch. The north band keeps a sliver under the die edge where the row grid
# and the M4 pitch disagree.
set m4 [$tech findLayer M4]
set m4_pitch [microns [$m4 getPitch]]
set north_y [snap_down [expr {$core_height - $sram_height}] $m4_pitch]

# An M5 strap that ends over a macro's supply bar gets no via there, so each
# pair moves by whole sites until every strap crossing its bars lies wholly on
# them.
set bar_low $sram_width
set bar_high 0.0
foreach box [[lindex [[$sram_master findMTerm VDD] getMPins] 0] getGeometry] {
  set bar_low [expr {min($bar_low, [microns [$box xMin]])}]
  set bar_high [expr {max($bar_high, [microns [$box xMax]])}]
}
lassign $::env(STRAP_M5) m5_width m5_spacing m5_pitch m5_offset

proc pair_clear_of_straps {x} {
  foreach macro_x [list $x [expr {$x + $::sram_width + $::channel}]] {
    foreach edge [list [expr {$macro_x + $::bar_low}] [expr {$macro_x + $::sram_width - $::bar_high}] \
        [expr {$macro_x + $::bar_high}] [expr {$macro_x + $::sram_width - $::bar_low}]] {
      foreach start [list $::m5_offset [expr {$::m5_offset + $::m5_width + $::m5_spacing}]] {
        set phase [expr {fmod($edge - $start, $::m5_pitch)}]
        if {$phase < 0} {
          set phase [expr {$phase + $::m5_pitch}]
        }
        if {$phase > 1e-4 && $phase < $::m5_width - 1e-4} {
          return 0
        }
      }
    }
  }
  return 1
}

proc clear_pair_x {x directions} {
  for {set step 0} {$step < 100} {incr step} {
    foreach candidate [lmap direction $directions {expr {$x + $direction * $step * $::site_width}}] {
      if {$candidate >= 0 && $candidate + $::pair_width <= $::core_width && [pair_clear_of_straps $candidate]} {
        return $candidate
      }
    }
  }
  error "no place near $x um keeps the M5 straps whole on the macros' bars"
}

set north_x [snap_down [expr {($core_width - $north_pairs * $pair_width) / 2}] $site_width]
set logic_area [expr {$core_width * $core_height - $north_keep_out - $south_keep_out}]

puts [format "cells as placed  %.1f um2 = synthesized %.1f + scan flops %.1f + a tie cell a load %.1f" \
  $start_area $cell_area $scan_growth $tie_growth]
puts [format "pairs            %d north, %d south-west, %d south-east, each 2 x %.2f macro + %.2f channel = %.2f um" \
  $north_pairs $west_pairs $east_pairs $sram_width $channel $pair_width]
puts [format "core area        %.1f um2 = logic %.1f (%.1f um2 / %.2f) + band keep-outs %.1f + %.1f" \
  $core_area $free_area $start_area $utilization $north_keep_out $south_keep_out]
puts [format "core height      %.3f um, rows nearest %.1f um2 / %.3f um from 4 w + %.1f = %.1f (2 h + %.1f)" \
  $core_height $core_area $ideal_width $fixed_width $aspect $fixed_height]
puts [format "core width       %.3f um = %.1f um2 / %.3f um, snapped to sites" $core_width $core_area $core_height]
puts [format "die of the top   %.1f x %.1f um at these shares" \
  [expr {4 * $core_width + $fixed_width}] [expr {2 * $core_height + $fixed_height}]]
puts [format "utilization      %.1f %% of %.1f um2 outside the bands" \
  [expr {100 * $start_area / $logic_area}] $logic_area]

initialize_floorplan \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height] \
  -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# M6 tracks in step with M4
# The top places the slice upright in its north row and mirrored (MX) in its
# south row. An edge pin lands on the top's tracks both ways only if the M4 and
# M6 tracks start alike modulo 16 nm, the common step of their pitches, and the
# kit starts them 4 nm apart. The M6 tracks therefore start on the M4 offset.
lassign [[$block findTrackGrid $m4] getGridPatternY 0] m4_origin m4_count m4_step
set m6 [$tech findLayer M6]
set m6_grid [$block findTrackGrid $m6]
lassign [$m6_grid getGridPatternX 0] m6_x_origin m6_x_count m6_x_step
lassign [$m6_grid getGridPatternY 0] m6_y_origin m6_y_count m6_y_step
odb::dbTrackGrid_destroy $m6_grid
make_tracks M6 -x_offset [microns $m6_x_origin] -x_pitch [microns $m6_x_step] \
  -y_offset [microns $m4_origin] -y_pitch [microns $m6_y_step]

# repair rows
# Each pair is a macro with its pins on its east side and one with its pins on
# its west side, so both pin columns face the channel. North macros are
# upright (MY, R0), with their data pins at the south end of the channel;
# south macros are flipped (R180, MX), so their data pins face north too and
# all data pins open onto the logic between the bands. Rows fill the north
# band west to east, then the south-west and south-east pairs.
set pair_origins {}
set x [clear_pair_x $north_x {-1 1}]
for {set pair 0} {$pair < $north_pairs} {incr pair} {
  set x [clear_pair_x $x 1]
  lappend pair_origins [list $x $north_y MY R0]
  set x [expr {$x + $pair_width}]
}
set x 0.0
for {set pair 0} {$pair < $west_pairs} {incr pair} {
  set x [clear_pair_x $x 1]
  lappend pair_origins [list $x 0 R180 MX]
  set x [expr {$x + $pair_width}]
}
set x [snap_down [expr {$core_width - $pair_width}] $site_width]
for {set pair 0} {$pair < $east_pairs} {incr pair} {
  set x [clear_pair_x $x -1]
  lappend pair_origins [list $x 0 R180 MX]
  set x [expr {$x - $pair_width}]
}
foreach origin $pair_origins {
  lassign $origin x y
  puts [format "pair at %.3f, %.3f um" $x $y]
}
for {set index 0} {$index < [llength $srams]} {incr index} {
  lassign [lindex $pair_origins [expr {$index / 2}]] pair_x pair_y west_orientation east_orientation
  set inst [lindex $srams $index]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $pair_x $pair_y] -orientation $west_orientation -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$pair_x + $sram_width + $channel}] $pair_y] \
      -orientation $east_orientation -exact
  }
  $inst setPlacementStatus FIRM
}

# Pins of the flipped macros land on the M4 tracks only once the band is
# lifted by the remainder of their offset.
lassign [[$block findTrackGrid $m4] getGridPatternY 0] m4_origin m4_count m4_step
foreach inst $srams {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      break
    }
  }
  lassign [$iterm getAvgXY] found x y
  set lift [expr {($m4_origin - $y) % $m4_step}]
  if {$lift} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $lift}]
    $inst setPlacementStatus FIRM
    puts [format "%s lifted by %.3f um onto the M4 tracks" [$inst getName] [microns $lift]]
  }
}
set channels {}
foreach inst $srams {
  if {[$inst getOrient] in {MY R180}} {
    set box [$inst getBBox]
    lappend channels [list [microns [$box xMax]] [microns [$box yMin]]]
  }
}

# keep-outs
set die [$block getDieArea]
set keep_out [database_units $halo]
foreach inst $srams {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$die xMin], [$box xMin] - $keep_out)}] [expr {max([$die yMin], [$box yMin] - $keep_out)}] \
    [expr {min([$die xMax], [$box xMax] + $keep_out)}] [expr {min([$die yMax], [$box yMax] + $keep_out)}]
}

# The channels keep their rows for the buffers that repair adds at the
# macro pins, but global placement leaves them to the pin escapes.
foreach origin $channels {
  lassign $origin left bottom
  set blockage [odb::dbBlockage_create $block [database_units [expr {$left + $halo}]] \
    [database_units [expr {max(0, $bottom - $halo)}]] [database_units [expr {$left + $channel - $halo}]] \
    [database_units [expr {min($core_height, $bottom + $sram_height + $halo)}]]]
  $blockage setSoft
}

# rows and taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# pin slots
# Slots are the tracks of a layer along an edge, less those within a strap
# pair's width of the straps' offset, which the power grid of the same layer
# will cover.
proc pin_slots {layer_name low high strap} {
  set layer [$::tech findLayer $layer_name]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set grid [[$::block findTrackGrid $layer] getGridY]
  } else {
    set grid [[$::block findTrackGrid $layer] getGridX]
  }
  set pitch [microns [$layer getPitch]]
  lassign $strap width spacing strap_pitch offset
  set slots {}
  foreach track $grid {
    set position [microns $track]
    if {$position < $low || $position > $high} {
      continue
    }
    if {$strap ne ""} {
      set reach [expr {2 * $width + $spacing + $pitch}]
      set shifted [expr {$position - $offset + $reach}]
      set phase [expr {$shifted - floor($shifted / $strap_pitch) * $strap_pitch}]
      if {$phase < 2 * $reach} {
        continue
      }
    }
    lappend slots $position
  }
  return $slots
}

proc take_slot {slots_name target} {
  upvar $slots_name slots
  set best 0
  for {set index 1} {$index < [llength $slots]} {incr index} {
    if {abs([lindex $slots $index] - $target) < abs([lindex $slots $best] - $target)} {
      set best $index
    }
  }
  set position [lindex $slots $best]
  set slots [lreplace $slots $best $best]
  return $position
}

# lane and control pins, west and east
# Lane bits go in the order bit j of lanes 0 to 3, so lane k + 1 that enters
# and lane k that leaves sit one pin apart. The control bundle, which every
# multiplier reads, takes the middle of the edge.
set ctrl_width [llength [get_ports in_ctrl*]]
set lane_width [expr {[llength [get_ports in_lanes*]] / 4}]
set order {}
for {set bit 0} {$bit < $lane_width / 2} {incr bit} {
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend order lanes\[[expr {$lane * $lane_width + $bit}]\]
  }
}
for {set bit 0} {$bit < $ctrl_width} {incr bit} {
  lappend order ctrl\[$bit\]
}
for {set bit [expr {$lane_width / 2}]} {$bit < $lane_width} {incr bit} {
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend order lanes\[[expr {$lane * $lane_width + $bit}]\]
  }
}

set edge_layers $::env(EDGE_PIN_LAYERS)
# They span the edge above the south-west and south-east pairs, beside the
# north band.
set corner 0.5
set south_band_top [expr {$sram_height + $halo}]
set low [expr {($west_pairs || $east_pairs ? $south_band_top : 0) + $corner}]
set high [expr {$core_height - $corner}]
foreach layer $edge_layers {
  set strap [expr {[info exists ::env(STRAP_$layer)] ? $::env(STRAP_$layer) : ""}]
  set slots($layer) [pin_slots $layer $low $high $strap]
}
set step [expr {($high - $low) / [llength $order]}]
for {set index 0} {$index < [llength $order]} {incr index} {
  set layer [lindex $edge_layers [expr {$index % [llength $edge_layers]}]]
  set y [take_slot slots($layer) [expr {$low + ($index + 0.5) * $step}]]
  set name [lindex $order $index]
  place_pin -pin_name in_$name -layer $layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name out_$name -layer $layer -location [list $core_width $y] -force_to_die_boundary
}

# edge pins on the top's tracks, upright and mirrored
# The top starts its M4 and M6 tracks on the slice's pin heights, so an upright
# slice sits on a multiple of the common period of the two pitches. A mirrored
# slice needs a top edge at twice each layer's track offset modulo its pitch,
# which one height meets only if every pin of a layer sits on one offset.
set residues {}
set period 1
foreach layer_name $edge_layers {
  set layer [$tech findLayer $layer_name]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count pitch
  set offsets {}
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          dict set offsets [expr {(([$box yMin] + [$box yMax]) / 2 - $origin) % $pitch}] 1
        }
      }
    }
  }
  if {[dict keys $offsets] ne {0}} {
    error "$layer_name edge pins lie [dict size $offsets] ways against the tracks: [dict keys $offsets] dbu off"
  }
  dict set residues $layer_name [list $origin $pitch]
  set multiple $period
  while {$multiple % $pitch} {
    incr multiple $period
  }
  set period $multiple
}
set mirror_edge ""
for {set edge 0} {$edge < $period && $mirror_edge eq ""} {incr edge} {
  set fits 1
  dict for {layer_name residue} $residues {
    lassign $residue origin pitch
    if {($edge - 2 * $origin) % $pitch} {
      set fits 0
    }
  }
  if {$fits} {
    set mirror_edge $edge
  }
}
if {$mirror_edge eq ""} {
  error "no mirrored height puts both [join $edge_layers { and }] pin sets on track"
}
dict for {layer_name residue} $residues {
  lassign $residue origin pitch
  puts [format "%s pins on tracks at %.3f um + k x %.3f um, upright and mirrored" \
    $layer_name [microns [expr {$origin % $pitch}]] [microns $pitch]]
}
puts [format "upright slice origin at k x %.3f um, mirrored slice top edge at %.3f um + k x %.3f um" \
  [microns $period] [microns $mirror_edge] [microns $period]]

# clock, reset and scan pins, south
# Each chain starts and ends in its own equal share of the width, as its
# flops are stitched after placement.
set layer $::env(SPINE_PIN_LAYER)
set strap [expr {[info exists ::env(STRAP_$layer)] ? $::env(STRAP_$layer) : ""}]
set south_low [expr {$west_pairs * $pair_width + $halo + $corner}]
set south_high [expr {$core_width - $east_pairs * $pair_width - $halo - $corner}]
set south [pin_slots $layer $south_low $south_high $strap]
set middle [expr {$core_width / 2}]
place_pin -pin_name clk -layer $layer -location [list [take_slot south $middle] 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer $layer -location [list [take_slot south [expr {$middle - 2}]] 0] -force_to_die_boundary
place_pin -pin_name scan_en -layer $layer -location [list [take_slot south [expr {$middle + 2}]] 0] -force_to_die_boundary
set chains [llength [get_ports scan_in*]]
set share [expr {($south_high - $south_low) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set x_in [take_slot south [expr {$south_low + ($chain + 0.25) * $share}]]
  set x_out [take_slot south [expr {$south_low + ($chain + 0.75) * $share}]]
  place_pin -pin_name scan_in\[$chain\] -layer $layer -location [list $x_in 0] -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer $layer -location [list $x_out 0] -force_to_die_boundary
}

# scan flops
# Every DFFHQN becomes the SDFH of the same drive and flavour, with SE on
# scan_en. The masters differ in pins, so each flop is made anew under its
# own name; SI is joined when the chains are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops       $swapped"

# tie cells, one for each load
set tie_ports {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^TIE(HI|LO)} [$master getName]]} {
    set library [get_name [get_property [lindex [get_lib_cells */[$master getName]] 0] library]]
    foreach term [$master getMTerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        dict set tie_ports $library/[$master getName]/[$term getName] 1
      }
    }
  }
}
foreach lib_port [dict keys $tie_ports] {
  repair_tie_fanout -separation 0.5 $lib_port
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
