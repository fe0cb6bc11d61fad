# =============================================================================
# eco_retry.tcl  The ECO stage's detailed route again, in a session of its own
# =============================================================================
# After a pin without an access point stopped the router, or its markers
# stayed (eco_route.tcl), the database as it stood before that call is read,
# the wires of the nets in eco_retry_nets.txt are destroyed, and the router
# runs afresh.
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
eco_detailed_route
eco_finish
