read_db $::env(IN_DB)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::dbu)}
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 and M6 where cells stand
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# Each slice draws some 65 mA through its M6 pins, so M7 crosses them every 2.7 um on
# each rail. At the 5.4 um of the cell grid's pitch the drop at the slices was 2.4 %.
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 2.7 -offset 1.35 -extend_to_boundary

# M8 and M9 straps at their widest, 2 um, repeat every 6 um with the rails 3 um apart,
# so a bump of either rail finds its strap every 6 um
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5 -extend_to_boundary

# connections
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# the kit's deck wants 45 nm between V6 cuts and pdngen packs them at 34 nm
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}

# default V8 arrays break the GDS wire check, so their cuts are spread
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices are fed on their M6 pins from the M7 straps above them
define_pdn_grid -name slices -macro -cells fec_slice -halo 1.0 -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# bumps: M9 feed points over the SRAM band of each slice row, at most 40 um apart on each rail
set sram_band 28.0
set bump_pitch 40.0
set pad_size 16.0
set north_band 0
set south_band 1e9
set slices_west 1e9
set slices_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fec_slice"} {
    continue
  }
  set box [$inst getBBox]
  set slices_west [expr {min($slices_west, [microns [$box xMin]])}]
  set slices_east [expr {max($slices_east, [microns [$box xMax]])}]
  if {[$inst getOrient] eq "R0"} {
    set north_band [expr {max($north_band, [microns [$box yMax]] - $sram_band / 2)}]
  } else {
    set south_band [expr {min($south_band, [microns [$box yMin]] + $sram_band / 2)}]
  }
}

# VDD bumps start at the west end of the slices, and VSS bumps stand halfway between them
set bumps {}
set start $slices_west
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      }
    }
  }
  # each bump takes the last strap within the pitch of the one before, so no gap
  # between bumps of a rail is wider than the pitch
  set places {}
  set previous ""
  foreach x [lsort -real -unique $straps] {
    if {$x < $start - 1e-3 || $x > $slices_east} {
      continue
    }
    if {![llength $places]} {
      lappend places $x
    } elseif {$x - [lindex $places end] > $bump_pitch + 1e-3} {
      lappend places $previous
    }
    set previous $x
  }
  if {$previous - [lindex $places end] > $bump_pitch / 2} {
    lappend places $previous
  }
  foreach x $places {
    foreach y [list $north_band $south_band] {
      dict lappend bumps $net [list $x $y]
    }
  }
  set start [expr {[lindex $places 0] + $bump_pitch / 2}]
}

# for sign-off each bump is five points along its strap, spanning the pad, and for
# the flow's own drop estimate one pad-sized source
set file [open $::env(BUMPS) w]
puts $file "\[power\]"
dict for {net places} $bumps {
  set points {}
  set sources [open [file rootname $::env(BUMPS)]_$net.vsrc w]
  foreach place $places {
    lassign $place x y
    foreach offset {-0.5 -0.25 0 0.25 0.5} {
      lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset * $pad_size}]]
    }
    puts $sources [format "%.3f, %.3f, %.1f, %s" $x $y $pad_size [expr {$net eq "VDD" ? $::env(SUPPLY_VOLTS) : 0}]]
  }
  close $sources
  puts $file "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "$net: [llength $places] bumps at [lsort -real -index 0 $places]"
}
close $file

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
