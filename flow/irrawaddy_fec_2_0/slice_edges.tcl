# Wires kept clear of the slices' metal outside their outline.
#
# The slice's rows reach its outline, so the rails of its first and last rows
# and the vias on them lie up to 23 nm outside it, where its abstract has no
# obstruction. A net of the top routed within the layer's spacing of that
# metal is taken out and routed again, with the metal shown to the router as
# obstructions, which are removed again before the database is written.
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]

proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(REPORT_DIR)/$name.spef
  read_spef $::env(REPORT_DIR)/$name.spef
}

# the slice's metal outside its outline, in its own coordinates
set rectangles [list]
set file [open $::env(SLICE_OVERHANG)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 5 || [$tech findLayer [lindex $line 0]] eq "NULL"} {
    error "$::env(SLICE_OVERHANG): line not read: $line"
  }
  lappend rectangles $line
}
close $file
if {[llength $rectangles] == 0} {
  error "$::env(SLICE_OVERHANG) lists no metal"
}

# the same metal at every slice of the top, by layer, in database units
set outside [dict create]
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fec_slice"} {
    continue
  }
  incr slices
  set transform [$inst getTransform]
  foreach rectangle $rectangles {
    lassign $rectangle layer x1 y1 x2 y2
    set box [odb::Rect]
    $box init [database_units $x1] [database_units $y1] [database_units $x2] [database_units $y2]
    $transform apply $box
    dict lappend outside $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$slices == 0} {
  error "the top holds no slice"
}
puts "slices: $slices; rectangles outside each: [llength $rectangles]"

# rows of y in which that metal lies, widened by the largest spacing, so that
# most wire shapes are passed over at once
set widest 0
dict for {layer boxes} $outside {
  set widest [expr {max($widest, [[$tech findLayer $layer] getSpacing])}]
}
set bands [list]
dict for {layer boxes} $outside {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend bands [list [expr {$y1 - $widest}] [expr {$y2 + $widest}]]
  }
}
set bands [lsort -unique $bands]

proc in_bands {y1 y2} {
  foreach band $::bands {
    if {$y2 > [lindex $band 0] && $y1 < [lindex $band 1]} {
      return 1
    }
  }
  return 0
}

# Euclidean gap between two boxes, 0 where they touch or overlap
proc gap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max(0, $bx1 - $ax2, $ax1 - $bx2)}]
  set dy [expr {max(0, $by1 - $ay2, $ay1 - $by2)}]
  expr {sqrt($dx * $dx + $dy * $dy)}
}

# a shape of a net on a layer against the slices' metal outside their outline
proc too_close {layer box} {
  if {![dict exists $::outside $layer] || ![in_bands [lindex $box 1] [lindex $box 3]]} {
    return ""
  }
  set spacing [[$::tech findLayer $layer] getSpacing]
  foreach other [dict get $::outside $layer] {
    set distance [gap $box $other]
    if {$distance < $spacing} {
      return [format "%s %.1f nm at (%.3f, %.3f) um" $layer [expr {1000.0 * [microns $distance]}] \
        [microns [lindex $box 0]] [microns [lindex $box 1]]]
    }
  }
  return ""
}

# nets of the top with a wire or via shape too close, with their first place
proc conflicts {} {
  set found [dict create]
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        set parts [list]
        foreach part [$via getBoxes] {
          lappend parts [list [[$part getTechLayer] getName] \
            [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]]
        }
      } else {
        set parts [list [list [[$shape getTechLayer] getName] \
          [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]
      }
      foreach part $parts {
        set place [too_close {*}$part]
        if {$place ne ""} {
          dict set found [$net getName] [list $net $place]
          break
        }
      }
      if {[dict exists $found [$net getName]]} {
        break
      }
    }
  }
  return $found
}

set before [conflicts]
dict for {name entry} $before {
  puts "too close: $name, [lindex $entry 1]"
}
puts "nets too close to the slices' metal outside their outline: [dict size $before]"

if {[dict size $before] == 0} {
  puts "no net too close: the routed database is kept"
  write_db $::env(OUT_DB)
  write_def $::env(OUT_DEF)
  exit
}

extract 09_slice_edges_before
report_corners before

# the metal shown to the router while the nets are routed again
set obstructions [list]
dict for {layer boxes} $outside {
  set tech_layer [$tech findLayer $layer]
  foreach box $boxes {
    lappend obstructions [odb::dbObstruction_create $block $tech_layer {*}$box]
  }
}

global_route -start_incremental
dict for {name entry} $before {
  set wire [[lindex $entry 0] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/slice_edges_drc.rpt -verbose 1

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

set after [conflicts]
dict for {name entry} $after {
  puts "still too close: $name, [lindex $entry 1]"
}
dict for {name entry} $before {
  if {[[lindex $entry 0] getWire] eq "NULL"} {
    error "net $name has no wire after routing"
  }
}
if {[dict size $after] > 0} {
  error "nets still too close to the slices' metal outside their outline: [dict size $after]"
}

extract 09_slice_edges_after
report_corners after

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
