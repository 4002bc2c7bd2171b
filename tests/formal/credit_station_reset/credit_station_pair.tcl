# Reads one copy of the top from the folder of that name and stashes it as a
# module of that name. The reset tree, the west port, the east port and the
# credit stations between them stay as logic. Every other instance is turned
# into ports, its inputs compared and its outputs shared by both copies.
proc read_top {folder} {
  set top_files {
    fec_pkg.sv irrawaddy_fec.sv reset_tree.sv west_port.sv cfg_decoder.sv
    loss_estimator.sv redundancy_selector.sv desc_builder.sv coef_generator.sv
    issue_stage.sv spine_station.sv east_port.sv
  }
  set paths {}
  foreach file $top_files {
    lappend paths $folder/$file
  }

  yosys read_verilog -sv $folder/fec_pkg.sv
  yosys read_verilog -sv -lib $folder/fec_slice.sv
  yosys read_verilog -sv -lib $folder/clock_gate.sv
  yosys read_slang --keep-hierarchy --top irrawaddy_fec {*}$paths
  yosys hierarchy -check -top irrawaddy_fec
  yosys proc

  set kept {irrawaddy_fec/c:u_reset_tree irrawaddy_fec/c:u_west_port %u irrawaddy_fec/c:u_east_port %u}
  yosys select -assert-count 3 {*}$kept
  yosys select -assert-count 8 irrawaddy_fec/t:*fec_slice*
  yosys expose -evert irrawaddy_fec/c:* irrawaddy_fec/t:\$* %d {*}$kept %d
  yosys flatten irrawaddy_fec
  yosys hierarchy -top irrawaddy_fec

  # flip-flops are the only state left
  yosys select -assert-none irrawaddy_fec/c:* irrawaddy_fec/t:\$* %d
  yosys select -assert-none irrawaddy_fec/t:\$*ff* irrawaddy_fec/t:\$dff %d
  yosys select -assert-none irrawaddy_fec/t:\$*latch* irrawaddy_fec/t:\$mem*

  # Besides the boundary, the wrapper asserts that every register but the
  # credit stations and the credit count stays equal, and the credit count
  # too once it has been reset. The induction needs both.
  set registers {irrawaddy_fec/t:$dff %x:+[Q] irrawaddy_fec/t:$dff %d}
  set credit {irrawaddy_fec/w:credit_station_0 irrawaddy_fec/w:credit_station_1 %u irrawaddy_fec/w:u_west_port.credit_count %u}
  yosys select -assert-count 3 {*}$credit
  set state [bundle $folder state {*}$registers]
  bundle $folder steady {*}$registers {*}$credit %d
  bundle $folder credit_count irrawaddy_fec/w:u_west_port.credit_count
  set boundary [bundle $folder boundary irrawaddy_fec/o:* irrawaddy_fec/w:state %d irrawaddy_fec/w:steady %d irrawaddy_fec/w:credit_count %d]

  yosys rename irrawaddy_fec $folder
  yosys design -stash $folder
  return [list $state $boundary]
}

# Drives a new output of the top from the selected wires, in name order, and
# returns their names.
proc bundle {folder port args} {
  set list_file $folder.$port.txt
  yosys tee -q -o $list_file dump {*}$args
  set handle [open $list_file]
  set text [read $handle]
  close $handle

  set names {}
  set width 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*wire\s+(?:width\s+(\d+)\s+)?(?:\S+\s+\d+\s+)?(\S+)\s*$} $line -> bits name]} {
      lappend names $name
      incr width [expr {$bits eq "" ? 1 : $bits}]
    }
  }
  set names [lsort $names]

  yosys add -output $port $width irrawaddy_fec
  yosys connect -set $port [join $names ,] irrawaddy_fec
  return $names
}

yosys plugin -i slang

set original [read_top original]
set mutant [read_top mutant]
if {$original ne $mutant} {
  error "the two copies differ in their registers or their boundary"
}
puts "credit station pair: [llength [lindex $original 0]] registers, [llength [lindex $original 1]] boundary signals"

yosys design -copy-from original -as original original
yosys design -copy-from mutant -as mutant mutant
yosys miter -equiv -make_outcmp -flatten original mutant credit_station_pair
yosys hierarchy -top credit_station_pair

# A register of one copy and its twin in the other that load the same signal
# are merged. That is exact, because both copies start from one state, and it
# leaves the solver only the pairs that can differ. The reset tree's keep
# attribute would stop the merge.
yosys setattr -unset keep credit_station_pair
yosys opt_merge
yosys opt_clean
