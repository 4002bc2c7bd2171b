read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layers [lmap name $::env(REPORT_LAYERS) {$tech findLayer $name}]

proc grid_values {} {
  set grid [$::block getGCellGrid]
  if {$grid eq "NULL"} {
    error "$::env(INPUT_DB) holds no global route gcell grid"
  }
  set values {}
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  foreach layer $::layers {
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend values [$grid getCapacity $layer $column $row] [$grid getUsage $layer $column $row]
      }
    }
  }
  return $values
}

# The router counts the power straps, the macros' obstructions and the
# reserve kept for the detailed router as usage. A route that leaves every
# net out gives that part alone, so the report carries it beside the usage.
# It must keep the same reserves as the route, regions included.
set routed [grid_values]
set_routing_layers -signal $::env(ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTE_ADJUSTMENT)
if {[info exists ::env(REGION_ADJUSTMENTS)]} {
  foreach {layer adjustment x1 y1 x2 y2} $::env(REGION_ADJUSTMENTS) {
    set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer $layer -adjustment $adjustment
  }
}
global_route -skip_large_fanout_nets 0 -allow_congestion
set fixed [grid_values]

set grid [$block getGCellGrid]
set report [open $::env(REPORT) w]
puts $report "units [$tech getDbUnitsPerMicron]"
puts $report "adjustment $::env(ROUTE_ADJUSTMENT)"
puts $report "grid_x [join [$grid getGridX]]"
puts $report "grid_y [join [$grid getGridY]]"
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set index 0
foreach layer $layers {
  set name [$layer getName]
  set direction [string tolower [$layer getDirection]]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lassign [lrange $routed $index [expr {$index + 1}]] capacity usage
      set blocked [lindex $fixed [expr {$index + 1}]]
      puts $report [format "gcell %s %s %d %d %d %d %d" $name $direction $column $row \
        [expr {round($capacity)}] [expr {round($usage)}] [expr {round($blocked)}]]
      incr index 2
    }
  }
}
close $report
puts "gcell usage of [llength $layers] layers written to $::env(REPORT)"
