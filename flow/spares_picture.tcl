read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)

# spare cells over the whole level
# Highlighting needs the interactive viewer, so each spare is drawn as a box
# of a region of its own, and every other standard cell is taken out of the
# database, which is read for the picture only.
set block [ord::get_db_block]
set marks [odb::dbRegion_create $block spare_cells]
set count 0
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    set box [$inst getBBox]
    odb::dbBox_create $marks [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr count
  } elseif {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
if {!$count} {
  error "no instance named $::env(SPARE_PREFIX)* in $::env(IN_DEF)"
}
save_image -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Regions true} \
  $::env(PICTURE)
