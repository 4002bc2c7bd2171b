read_db $::env(SLICE_DB)

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
  exit
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# the model is written from the slice constraints without their set_driving_cell lines,
# because write_timing_model counts the clock port's driver into every arc
set file [open $::env(SLICE_SDC)]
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
read_sdc $model_sdc

source $::env(SET_RC_TCL)
estimate_parasitics -placement
report_wns
report_tns
write_timing_model -library_name fec_slice_$::env(VIEW) -cell_name fec_slice $::env(VIEW_FILE)
