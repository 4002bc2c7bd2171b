source $::env(FLOW_DIR)/load.tcl

set die [$block getDieArea]
set core_width [microns [$die xMax]]
set core_height [microns [$die yMax]]

# pin slots, as in the floorplan: tracks along the edge less those that the
# straps of the same layer will cover
proc pin_slots {layer_name low high} {
  set layer [$::tech findLayer $layer_name]
  set grid [[$::block findTrackGrid $layer] getGridY]
  set pitch [microns [$layer getPitch]]
  set strap [expr {[info exists ::env(STRAP_$layer_name)] ? $::env(STRAP_$layer_name) : ""}]
  set slots {}
  foreach track $grid {
    set position [microns $track]
    if {$position < $low || $position > $high} {
      continue
    }
    if {$strap ne ""} {
      lassign $strap width spacing strap_pitch offset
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

# pin order, as in the floorplan
set ctrl_width [llength [get_ports in_ctrl*]]
set lane_width [expr {[llength [get_ports in_lanes*]] / 4}]
set groups {}
for {set bit 0} {$bit < $lane_width} {incr bit} {
  set group {}
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend group lanes\[[expr {$lane * $lane_width + $bit}]\]
  }
  lappend groups $group
}
set order [concat {*}[lrange $groups 0 [expr {$lane_width / 2 - 1}]]]
for {set bit 0} {$bit < $ctrl_width} {incr bit} {
  lappend order ctrl\[$bit\]
}
lappend order {*}[concat {*}[lrange $groups [expr {$lane_width / 2}] end]]

# Over the north band only M6 runs west to east, and it is short of tracks
# where every lane that enters beside the band leaves at the same height.
# The lower part of the south band has M6 to spare over all four south
# macros, so the lanes of the first bits enter and leave there, on M6 over
# the outer south macros, and cross the slice under the north band. Each
# bit moves with its four lanes, so every pass-through lane stays straight.
lassign $::env(SOUTH_PIN_SPAN) south_low south_high
set south_count [expr {4 * $::env(SOUTH_PIN_BITS)}]
set south [lrange $order 0 [expr {$south_count - 1}]]
set north [lrange $order $south_count end]

set south_slots [pin_slots M6 $south_low $south_high]
if {[llength $south_slots] < [llength $south]} {
  error "[llength $south_slots] M6 slots from $south_low to $south_high um for [llength $south] pins"
}
set step [expr {($south_high - $south_low) / [llength $south]}]
set index 0
foreach name $south {
  set y [take_slot south_slots [expr {$south_low + ($index + 0.5) * $step}]]
  place_pin -pin_name in_$name -layer M6 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name out_$name -layer M6 -location [list $core_width $y] -force_to_die_boundary
  incr index
}

# The rest keep the span beside the north band and take M4 more often, so
# that each edge still holds as many pins on M4 as on M6. STRIP_PINS of
# them go to the strip between the bands, where every layer runs west to
# east, and the others spread over the heights of the north band.
set halo $::env(SRAM_HALO)
set south_band_top 0.0
set north_band_bottom [microns [$die yMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < [$die yMax] / 2} {
    set south_band_top [expr {max($south_band_top, [microns [$box yMax]] + $halo)}]
  } else {
    set north_band_bottom [expr {min($north_band_bottom, [microns [$box yMin]] - $halo)}]
  }
}
set low [expr {$south_band_top + 0.5}]
set high [expr {$core_height - 0.5}]
foreach layer {M4 M6} {
  set slots($layer) [pin_slots $layer $low $high]
}
set strip_count [expr {[info exists ::env(STRIP_PINS)] ? $::env(STRIP_PINS) : 0}]
set m4_wanted [expr {([llength $order] + 1) / 2}]
set m4_placed 0
for {set index 0} {$index < [llength $north]} {incr index} {
  set layer [expr {round(($index + 1) * $m4_wanted / double([llength $north])) > $m4_placed ? "M4" : "M6"}]
  if {$layer eq "M4"} {
    incr m4_placed
  }
  if {$index < $strip_count} {
    set target [expr {$low + ($index + 0.5) * ($north_band_bottom - $low) / $strip_count}]
  } elseif {$strip_count} {
    set target [expr {$north_band_bottom + ($index - $strip_count + 0.5) * ($high - $north_band_bottom) / ([llength $north] - $strip_count)}]
  } else {
    set target [expr {$low + ($index + 0.5) * ($high - $low) / [llength $north]}]
  }
  set y [take_slot slots($layer) $target]
  set name [lindex $north $index]
  place_pin -pin_name in_$name -layer $layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name out_$name -layer $layer -location [list $core_width $y] -force_to_die_boundary
}
puts [format "edge pins: %d a side on M6 from %.2f to %.2f um, %d from %.2f to %.2f um (%d on M4, %d below %.2f um)" \
  [llength $south] $south_low $south_high [llength $north] $low $high $m4_placed $strip_count $north_band_bottom]

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
