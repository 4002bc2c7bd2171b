read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SLICE_LEF)
read_verilog $::env(NETLIST)
link_design irrawaddy_fec

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# slices by row and column
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fec_slice"} {
    if {![regexp {_([ns])([0-3])$} [$inst getName] -> row column]} {
      error "slice instance [$inst getName] is not named for its row and column"
    }
    dict set slices $row$column $inst
  }
}
if {[dict size $slices] != 8} {
  error "expected eight fec_slice instances, found [dict size $slices]"
}
set slice_master [[dict get $slices n0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# die from its parts, columns on the M5 track grid so the slice pins stay on tracks
set grid [microns [[[ord::get_db_tech] findLayer M5] getPitch]]
set row_height 0.270
set west_width 25.0
set east_width 12.0
set spine_height 12.0
set channel_limit 12.0
set least_margin 2.0

set column_pitch [expr {floor(($slice_width + $channel_limit) / $grid + 1e-6) * $grid}]
set channel_width [expr {$column_pitch - $slice_width}]
set parts_width [expr {$west_width + 4 * $slice_width + 3 * $channel_width + $east_width}]
set parts_height [expr {2 * $slice_height + $spine_height + 2 * $least_margin}]
if {$parts_width >= 3 * $parts_height} {
  set die_width [snap_up $parts_width [expr {3 * $row_height}]]
  set die_height [expr {$die_width / 3}]
} else {
  # a short die gets its missing width in the west region, which holds the top units
  set die_height [snap_up $parts_height $row_height]
  set die_width [expr {3 * $die_height}]
}
set west_width [expr {floor(($die_width - 4 * $slice_width - 3 * $channel_width - $east_width) / $grid) * $grid}]
set east_width [expr {$die_width - $west_width - 4 * $slice_width - 3 * $channel_width}]
set margin [snap_up [expr {($die_height - 2 * $slice_height - $spine_height) / 2}] $row_height]
set spine_height [expr {$die_height - 2 * $slice_height - 2 * $margin}]

puts [format "die width  %.3f um = west %.3f + 4 x slice %.3f + 3 x channel %.3f + east %.3f" \
  $die_width $west_width $slice_width $channel_width $east_width]
puts [format "die height %.3f um = 2 x slice %.3f + spine %.3f + 2 x margin %.3f" \
  $die_height $slice_height $spine_height $margin]
puts [format "outline %.3f x %.3f um, aspect %.4f : 1" $die_width $die_height [expr {$die_width / $die_height}]]

# core, with the rows that the next steps cut back
set core_inset 1.08
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $margin [expr {$die_width - $core_inset}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
source $::env(TRACKS_TCL)

# M4 and M6 tracks start where the slice's edge pins lie, so that the upright row has them
# on track. The mirrored row has them on track too only where the two layers start alike
# modulo 16 nm, in the slice and so here.
foreach name {M4 M6} {
  set layer [[ord::get_db_tech] findLayer $name]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] x_origin x_count x_step
  lassign [$grid getGridPatternY 0] y_origin y_count y_step
  set offsets {}
  foreach mterm [$slice_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          lappend offsets [expr {(([$box yMin] + [$box yMax]) / 2) % $y_step}]
        }
      }
    }
  }
  set offsets [lsort -unique -integer $offsets]
  if {[llength $offsets] != 1} {
    error "slice pins on $name lie on [llength $offsets] track offsets"
  }
  if {$offsets != $y_origin % $y_step} {
    odb::dbTrackGrid_destroy $grid
    make_tracks $name -x_offset [microns $x_origin] -x_pitch [microns $x_step] \
      -y_offset [microns $offsets] -y_pitch [microns $y_step]
  }
  puts "$name tracks start at [microns $offsets] um every [microns $y_step] um"
}

# A mirrored slice can have its M4 and M6 pins on the top's tracks only where both levels
# start the tracks of the two layers alike modulo 16 nm. Where place_macro finds no such
# place, the M6 pins are put on track and the M4 pins stay off it, which routing refuses.
set pins_off_track 0
proc place_slice {inst x y orientation} {
  if {![catch {place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation} message]} {
    return
  }
  puts "warning: [$inst getName] $orientation: $message"
  set layer [[ord::get_db_tech] findLayer M6]
  lassign [[$::block findTrackGrid $layer] getGridPatternY 0] origin count step
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          set center [expr {([$box yMin] + [$box yMax]) / 2}]
        } elseif {[[$box getTechLayer] getName] eq "M4"} {
          incr ::pins_off_track
        }
      }
    }
  }
  set top [expr {round($y * $::dbu) + [$master getHeight]}]
  set top [expr {$top + (($origin + $center - $top) % $step)}]
  set y [expr {($top - [$master getHeight]) / double($::dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# slices in two rows facing the spine
set south_y $margin
set north_y [expr {$margin + $slice_height + $spine_height}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$west_width + $column * $column_pitch}]
  place_slice [dict get $slices n$column] $x $north_y R0
  place_slice [dict get $slices s$column] $x $south_y MX
}
if {$pins_off_track} {
  puts "warning: $pins_off_track slice pins on M4 are off the top's tracks"
}
dict for {name inst} $slices {
  $inst setPlacementStatus FIRM
}

# placed geometry
proc edge {name side} {
  set box [[dict get $::slices $name] getBBox]
  microns [$box $side]
}
for {set column 1} {$column < 4} {incr column} {
  puts [format "column channel %d: %.3f um" $column [expr {[edge n$column xMin] - [edge n[expr {$column - 1}] xMax]}]]
}
puts [format "spine: %.3f um, north row top %.3f um, die top %.3f um" \
  [expr {[edge n0 yMin] - [edge s0 yMax]}] [edge n0 yMax] $die_height]

# rows in the west region, the spine and the east region only
set halo 1.0
cut_rows -halo_width_x $halo -halo_width_y $halo
set slices_west [edge n0 xMin]
set slices_east [edge n3 xMax]
set spine_south [edge s0 yMax]
set spine_north [edge n0 yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  set inside_columns [expr {[microns [$box xMin]] >= $slices_west && [microns [$box xMax]] <= $slices_east}]
  set inside_spine [expr {[microns [$box yMin]] >= $spine_south && [microns [$box yMax]] <= $spine_north}]
  if {$inside_columns && !$inside_spine} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# top pins
proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc spread_pins {names layer edge from to} {
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $::die_width $position] }
      north { set location [list $position $::die_height] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Pins follow the rows as placed, which sit on the tracks a little off the
# planned heights.
set north_bottom [edge n0 yMin]
set north_top [edge n0 yMax]
set south_bottom [edge s0 yMin]
set spine_bottom [edge s0 yMax]

# data: bit 0 at the top of the west and east edges
spread_pins [lreverse [bus_bits mb_data 0 255]] M4 west $north_bottom $north_top
spread_pins [lreverse [bus_bits mb_data 256 511]] M4 west $south_bottom $spine_bottom
spread_pins [lreverse [bus_bits tx_data 0 255]] M4 east $north_bottom $north_top
spread_pins [lreverse [bus_bits tx_data 256 511]] M4 east $south_bottom $spine_bottom

# descriptors, handshakes, clock and reset at the spine
set west_spine [concat [bus_bits mb_desc 32 63] {mb_ready rst_n clk mb_valid} [bus_bits mb_desc 0 31]]
spread_pins $west_spine M4 west $spine_bottom $north_bottom
set east_spine [concat [bus_bits tx_desc 32 63] {tx_credit tx_valid} [bus_bits tx_desc 0 31]]
spread_pins $east_spine M4 east $spine_bottom $north_bottom

# loss reports at the west end of the north edge
spread_pins [concat lr_valid [bus_bits lr_data 0 31]] M5 north 2.0 [expr {$west_width - 4.0}]

# scan: top chains under the west region, each slice column's chains under the channel west of it
set scan_names [concat scan_en [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]]
spread_pins $scan_names M5 south 2.0 [expr {$west_width - 4.0}]
for {set column 0} {$column < 4} {incr column} {
  set names {}
  foreach slice [list $column [expr {$column + 4}]] {
    for {set chain 0} {$chain < 3} {incr chain} {
      set index [expr {8 + 3 * $slice + $chain}]
      lappend names "scan_in\[$index\]" "scan_out\[$index\]"
    }
  }
  set channel_east [expr {$west_width + $column * $column_pitch}]
  set channel_west [expr {$column == 0 ? $west_width - 3.0 : $channel_east - $channel_width}]
  spread_pins $names M5 south [expr {$channel_west + 0.5}] [expr {$channel_east - 0.5}]
}

foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}

# scan flops
# Every DFFHQN of the top becomes the SDFH of the same drive and flavour, with SE on
# scan_en. The masters differ in pins, so each flop is made anew under its own name.
# SI is joined when the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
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
puts "scan flops: $swapped"

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
