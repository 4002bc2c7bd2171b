read_db $::env(IN_DB)
set block [ord::get_db_block]

if {$::env(VIEW) eq "lef"} {
  set supply_layers $::env(SUPPLY_PIN_LAYERS)

  # Chip integration joins the supplies on the straps of the supply layers, so
  # those straps become the VDD and VSS pins, and the layers are left open
  # between them. The edits stay in this session and are never written back.
  # signal wires must stay below them
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $itr begin $wire
    while {[$itr next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] in $supply_layers} {
        error "signal net [$net getName] is routed on [[$shape getTechLayer] getName]"
      }
    }
  }

  # straps as supply pins
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no $name port"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set straps 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [lmap shape [$via getBoxes] {[$shape getTechLayer] getName}]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        set on_supply_layer 0
        foreach layer $layers {
          if {$layer in $supply_layers} {
            set on_supply_layer 1
          }
        }
        if {!$on_supply_layer} {
          continue
        }
        if {![$box isVia]} {
          odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr straps
        }
        odb::dbSBox_destroy $box
      }
    }
    if {!$straps} {
      error "$name has no strap on $supply_layers"
    }
    $bpin setPlacementStatus FIRM
    puts "$name: $straps straps on $supply_layers"
  }

  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
  exit
}

# timing model of one corner, with the slices as their own views
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# The parasitics come ahead of the constraints, whose port delays count from
# the mean clock arrival at the registers, and again after them, because a
# port load set after them is timed wrongly until they are read anew.
# The model is written from the layout constraints without their
# set_driving_cell lines, because write_timing_model counts the clock port's
# driver into every arc.
set file [open $::env(VIEW_SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set kept {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend kept $line
  }
}
set model_sdc [file rootname $::env(VIEW_FILE)].sdc
set file [open $model_sdc w]
puts $file [join $kept "\n"]
close $file

read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# A driver with loads but no parasitics means that they were extracted from
# another layout.
sta::with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
set unannotated 0
foreach name [split $text "\n"] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
if {$unannotated} {
  error "$unannotated drivers with loads have no parasitics in $::env(SPEF_FILE)"
}

report_wns
report_tns
report_worst_slack -min
write_timing_model -library_name irrawaddy_fec_$::env(VIEW) -cell_name irrawaddy_fec $::env(VIEW_FILE)
