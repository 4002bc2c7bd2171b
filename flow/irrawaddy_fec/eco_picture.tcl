read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(IN_DEF)

# cells that the patch added, over the west region that holds them
# Highlighting needs the interactive viewer, so each added cell is drawn as a
# box of a region of its own, made for the picture only.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set marks [odb::dbRegion_create $block added_cells]
set xs {}
set ys {}
foreach name [split [string trim [read [open $::env(ADDED_LIST)]]] \n] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  odb::dbBox_create $marks [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  lassign [$inst getLocation] x y
  lappend xs [expr {$x / double($dbu)}]
  lappend ys [expr {$y / double($dbu)}]
}
set margin 6.0
save_image -resolution 0.02 \
  -area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Regions true} \
  $::env(PICTURE)
