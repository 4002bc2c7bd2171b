source $::env(FLOW_DIR)/load.tcl

# rows that new cells take, by their lower edge
set taken [dict create]
foreach name [split [string trim [read [open $::env(ADDED_LIST)]]] \n] {
  set box [[$block findInst $name] getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Released fill goes back to its place, under its own name, wherever no new
# cell stands, so that the layout changes only around the patch.
set db [ord::get_db]
set restored 0
set left_out 0
foreach line [split [string trim [read [open $::env(FILL_LIST)]]] \n] {
  lassign $line name master x y orient
  set cell [$db findMaster $master]
  set width [$cell getWidth]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span x0 x1
      if {$x < $x1 && $x0 < $x + $width} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    incr left_out
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "released fill put back: $restored, left out under new cells: $left_out"

global_connect
check_placement
write_db $::env(OUT_DB)
