# =============================================================================
# eco_retry.tcl  The ECO stage's detailed route again, in a session of its own
# =============================================================================
# After a pin without an access point stopped the router, or its markers
# stayed (eco_route.tcl), the database as it stood before that call is read,
# the wires of the nets in eco_retry_nets.txt are destroyed, the layers next
# to the markers in eco_retry_markers.txt are kept free around them, and the
# router runs afresh.
source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/scripts/router_markers.tcl
source flow/scripts/eco_route.tcl
load_clocked eco_guided.odb

if {![grt::have_routes]} {
  error "eco_retry: eco_guided.odb holds no global routes"
}
set block [ord::get_db_block]
set nets [eco_retry_nets]
if {[llength $nets] == 0} {
  error "eco_retry: no nets in [eco_retry_file]"
}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    # The router's report prints names without the escapes of the database
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco_retry: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco_retry: wires of $name destroyed"
}
# Around each listed marker, the routing layers above and below the
# marker's own are kept free for this route (eco_route.tcl, eco_finish):
# the marker's layer itself is left open, since a pin may sit under it.
set keepout [expr {[info exists eco_marker_keepout] ? $eco_marker_keepout : 0.1}]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
foreach marker [eco_retry_markers] {
  lassign $marker layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    error "eco_retry: marker layer $layer_name is not a routing layer"
  }
  foreach level [list [expr {[$layer getRoutingLevel] - 1}] [expr {[$layer getRoutingLevel] + 1}]] {
    set neighbour [$tech findRoutingLayer $level]
    if {$neighbour eq "NULL"} {
      continue
    }
    lappend ::eco_keepouts [odb::dbObstruction_create $block $neighbour \
      [expr {round(($x1 - $keepout) * $dbu)}] [expr {round(($y1 - $keepout) * $dbu)}] \
      [expr {round(($x2 + $keepout) * $dbu)}] [expr {round(($y2 + $keepout) * $dbu)}]]
    puts [format "eco_retry: %s kept free %.3f um around the marker at (%s, %s) on %s" \
      [$neighbour getName] $keepout $x1 $y1 $layer_name]
  }
}
eco_detailed_route
eco_finish
