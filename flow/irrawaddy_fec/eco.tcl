source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]

proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(REPORT_DIR)/$name.spef
  read_spef $::env(REPORT_DIR)/$name.spef
}

proc slacks {} {
  list [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]
}

extract 09_eco_before
report_corners before
lassign [slacks] setup hold slow_hold

# Nothing is changed where the routed layout meets setup and hold with the margins.
if {$setup >= $::env(SETUP_MARGIN) && min($hold, $slow_hold) >= $::env(HOLD_MARGIN)} {
  puts "no violations: the routed database is kept"
  write_db $::env(OUT_DB)
  write_def $::env(OUT_DEF)
  exit
}

# cells as they stand before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 80
detailed_placement
check_placement

# Wires of every net at a new, resized or moved cell are taken out and routed again,
# since the router keeps standing wires that no longer reach their pins.
set touched [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $touched]"

global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 1

extract 09_eco_after
report_corners after

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
