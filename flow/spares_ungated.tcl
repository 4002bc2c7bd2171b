source flow/spares.tcl

# spare flops on the clock root
# Placed before the tree, a spare flop takes the clock of its nearest
# register, which is often a gate's output. A spare behind a gate would be
# clocked only while that gate runs, so every spare flop moves to the clock
# port's net and the tree builder gives it an ungated leaf.
set root [[$block findBTerm clk] getNet]
set moved 0
foreach flop $spare_flops {
  set clock [$flop findITerm CLK]
  if {[$clock getNet] ne $root} {
    $clock disconnect
    $clock connect $root
    incr moved
  }
}
puts "spare flops moved to the clock root: $moved of [llength $spare_flops]"

write_db $::env(SPARE_OUT_DB)
write_def $::env(SPARE_OUT_DEF)
if {[info exists ::env(SPARE_OUT_NETLIST)]} {
  write_verilog $::env(SPARE_OUT_NETLIST)
}
