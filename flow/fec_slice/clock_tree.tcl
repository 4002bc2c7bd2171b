source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# SRAM clock gates
# The gates whose output clocks a macro are taken off the clock net, so that
# the tree is built for the registers alone. They get a branch of their own.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} {
      lappend sram_gates [list $inst $pin]
    }
  }
}
set clock_net [[$block findBTerm clk] getNet]
foreach entry $sram_gates {
  [[lindex $entry 0] findITerm CLK] disconnect
}
puts "SRAM clock gates [llength $sram_gates]"

# register tree
estimate_parasitics -placement
clock_tree_synthesis -max_skew $::env(CLOCK_MAX_SKEW)
set ::clock_tree_built 1

# SRAM branch
# Each gate is sized up and stands beside its macro's clock pins at the top
# of the pair channel, so its output wire is short. The gates of a channel
# share a leaf buffer, and the leaves share a root buffer beside the clock pin.
lassign $::env(SRAM_CLOCK_BUFFERS) root_master leaf_master
set gate_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
set halo [database_units $::env(SRAM_HALO)]
set channels {}
foreach entry $sram_gates {
  lassign $entry gate macro_pin
  $gate swapMaster $gate_master
  set pin_box [$macro_pin getBBox]
  set macro_box [[$macro_pin getInst] getBBox]
  if {[$pin_box xMin] == [$macro_box xMin]} {
    set x [expr {[$macro_box xMin] - $halo - [$gate_master getWidth]}]
    set channel [expr {[microns [$macro_box xMin]] - $::env(SRAM_CHANNEL) / 2}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
    set channel [expr {[microns [$macro_box xMax]] + $::env(SRAM_CHANNEL) / 2}]
  }
  set row [expr {[string match *read_gate* [$gate getName]] ? 1 : 2}]
  $gate setLocation $x [expr {[$pin_box yMin] - $row * [$gate_master getHeight]}]
  dict lappend channels [expr {round($channel)}] $gate
}

set root_driver [[lindex [$clock_net getITerms] 0] getInst]
lassign [$root_driver getLocation] root_x root_y
set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_master] sram_clock_root]
[$root findITerm A] connect $clock_net
set trunk [odb::dbNet_create $block sram_clock_trunk]
[$root findITerm Y] connect $trunk
$root setLocation [expr {$root_x - [[$root getMaster] getWidth]}] $root_y
set branch [list $root]

set index 0
dict for {key gates} $channels {
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_master] sram_clock_leaf_$index]
  [$leaf findITerm A] connect $trunk
  set net [odb::dbNet_create $block sram_clock_$index]
  [$leaf findITerm Y] connect $net
  set x 0
  set y 0
  foreach gate $gates {
    [$gate findITerm CLK] connect $net
    lassign [$gate getLocation] gate_x gate_y
    set x [expr {$x + $gate_x / [llength $gates]}]
    set y [expr {max($y, $gate_y)}]
  }
  $leaf setLocation [expr {round($x)}] [expr {$y - 3 * [$gate_master getHeight]}]
  lappend branch $leaf {*}$gates
  incr index
}
foreach net [$block getNets] {
  if {[string match sram_clock* [$net getName]]} {
    $net setSigType CLOCK
  }
}
global_connect
detailed_placement

# SRAM lead
# Without help the branch is as slow as the register tree, because it spans
# the same height and adds the gate. Buffers at the root of the register tree
# delay it until the macros' clock pins lead the registers' mean by the target
# at the slow corner, and every macro input meets hold with the margin at the
# fast corner, by skew alone. Both are read on estimates from the extraction
# rules, which come nearer the routed tree than the clock wire setting.
set macro_inputs {}
foreach entry $sram_gates {
  set macro [get_cells [[[lindex $entry 1] getInst] getName]]
  lappend macro_inputs {*}[get_pins -of_objects $macro -filter "direction == input"]
}

proc sram_lead {corner} {
  estimate_parasitics -placement
  expr {[mean_clock_arrival clk $corner] - [macro_clock_arrival $corner]}
}

proc sram_hold {corner} {
  get_property [lindex [find_timing_paths -path_delay min -scene $corner -to $::macro_inputs] 0] slack
}

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set stage 0
while 1 {
  set lead [sram_lead slow]
  set hold [sram_hold fast]
  puts [format "%d delay stages: SRAM lead %.1f ps at the slow corner, SRAM input hold %.1f ps at the fast corner" \
    $stage $lead $hold]
  if {($lead >= $::env(SRAM_CLOCK_LEAD) && $hold >= $::env(HOLD_MARGIN)) || $stage == 4} {
    break
  }
  set root_net [[$root_driver findITerm Y] getNet]
  set loads {}
  foreach pin [$root_net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    }
  }
  set buffer [insert_buffer -buffer_cell $::env(REGISTER_DELAY_BUFFER) -load_pins $loads \
    -buffer_name register_clock_delay_$stage -net_name register_clock_delay_$stage \
    -location [list [microns $root_x] [microns [expr {$root_y + ($stage + 1) * [$gate_master getHeight]}]]]]
  lappend branch [$block findInst [get_name $buffer]]
  detailed_placement
  incr stage
}
foreach inst $branch {
  set_dont_touch [get_cells [$inst getName]]
}

# timing repair on the tree
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts "hold buffers $hold_buffers"
report_corners
foreach corner {slow fast} {
  puts [format "%s corner: register clock mean %.1f ps, SRAM clock pins %.1f ps, lead %.1f ps" $corner \
    [mean_clock_arrival clk $corner] [macro_clock_arrival $corner] [sram_lead $corner]]
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
