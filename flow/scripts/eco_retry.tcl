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
# Where the marker lies on a macro's edge, they are kept free along that
# whole side of the macro, eco_marker_keepout (um) wide: in fab-28, with
# 0.1 um kept free around the two markers at count FIFO 1's rdata_out[32]
# and [33], net _09779_ came down from the same M5 track 0.29 um further
# south, onto the track of rdata_out[30].
set keepout [expr {[info exists eco_marker_keepout] ? $eco_marker_keepout : 0.1}]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc keep_free {layer box where} {
  global tech dbu
  foreach level [list [expr {[$layer getRoutingLevel] - 1}] [expr {[$layer getRoutingLevel] + 1}]] {
    set neighbour [$tech findRoutingLayer $level]
    if {$neighbour eq "NULL"} {
      continue
    }
    lassign $box x1 y1 x2 y2
    lappend ::eco_keepouts [odb::dbObstruction_create [ord::get_db_block] $neighbour \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    puts [format "eco_retry: %s kept free over (%.3f, %.3f) to (%.3f, %.3f), %s" [$neighbour getName] $x1 $y1 $x2 $y2 $where]
  }
}
foreach marker [eco_retry_markers] {
  lassign $marker layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    error "eco_retry: marker layer $layer_name is not a routing layer"
  }
  keep_free $layer [list [expr {$x1 - $keepout}] [expr {$y1 - $keepout}] [expr {$x2 + $keepout}] [expr {$y2 + $keepout}]] \
    "around the marker at ($x1, $y1) on $layer_name"
  set touch 0.005
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    lassign [list [expr {[$bbox xMin] / double($dbu)}] [expr {[$bbox yMin] / double($dbu)}] \
      [expr {[$bbox xMax] / double($dbu)}] [expr {[$bbox yMax] / double($dbu)}]] left bottom right top
    set along_y [expr {$y2 >= $bottom && $y1 <= $top}]
    set along_x [expr {$x2 >= $left && $x1 <= $right}]
    set side {}
    if {$along_y && abs($x1 - $left) <= $touch} {
      set side [list [expr {$left - $keepout}] $bottom $left $top]
    } elseif {$along_y && abs($x2 - $right) <= $touch} {
      set side [list $right $bottom [expr {$right + $keepout}] $top]
    } elseif {$along_x && abs($y1 - $bottom) <= $touch} {
      set side [list $left [expr {$bottom - $keepout}] $right $bottom]
    } elseif {$along_x && abs($y2 - $top) <= $touch} {
      set side [list $left $top $right [expr {$top + $keepout}]]
    }
    if {$side ne {}} {
      keep_free $layer $side "along the side of [$inst getName] at the marker"
    }
  }
}
eco_detailed_route
eco_finish
