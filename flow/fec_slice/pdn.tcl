source $::env(FLOW_DIR)/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# Rails on M1 and M2 follow the rows, M5 straps cross the macros, and the M6
# straps are the block's supply pins, which the top reaches from M7.
lassign $::env(STRAP_M5) m5_width m5_spacing m5_pitch m5_offset
lassign $::env(STRAP_M6) m6_width m6_spacing m6_pitch m6_offset
define_pdn_grid -name core -pins $::env(TOP_SUPPLY_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# repair-row macros
# Their supply pins are M4 bars across the body, which the M5 straps cross.
set sram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set sram_masters [[$inst getMaster] getName] 1
  }
}
define_pdn_grid -name sram -macro -cells [dict keys $sram_masters] -orient {R0 MY MX R180}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Signal pins were placed beside the straps' tracks, which is checked here.
# A strap of the pin's layer runs on to the edge, so only the position across
# the layer counts, with one track to spare.
set clashes 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set pitch [$layer getPitch]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set across {yMin yMax}
      } else {
        set across {xMin xMax}
      }
      lassign $across low high
      foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        foreach wire [$net getSWires] {
          foreach shape [$wire getWires] {
            if {![$shape isVia] && [$shape getTechLayer] eq $layer
                && [$shape $low] - $pitch < [$box $high] && [$shape $high] + $pitch > [$box $low]} {
              puts "pin [$term getName] is within a track of a [$net getName] strap on [$layer getName]"
              incr clashes
            }
          }
        }
      }
    }
  }
}
if {$clashes} {
  error "$clashes signal pins lie within a track of a supply strap"
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
