source flow/irrawaddy_fec_3_0/extracted.tcl
source $::env(FLOW_DIR)/eco.tcl

# Hold repair finds no room for buffers at some inputs in the crowded west
# region. The LVT and SLVT cells on the paths that still miss become RVT,
# which is slower and has the same footprint, so no wire changes.
set swapped 0
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $::env(HOLD_MARGIN) \
    -group_path_count 100 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$block findInst [get_full_name $cell]]
    set master [[$inst getMaster] getName]
    if {[sta::is_clock $pin] || ![regexp {^((?:BUF|HB|INV)\w+_ASAP7_75t_)S?L$} $master -> stem]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster ${stem}R]
    puts "$master to ${stem}R: [$inst getName]"
    incr swapped
  }
}
puts "cells made RVT: $swapped"
if {$swapped} {
  extract 09_flat_hold_swapped
  report_corners swapped
  write_db $::env(OUT_DB)
  write_def $::env(OUT_DEF)
}
