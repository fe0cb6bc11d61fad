# =============================================================================
# global_route.tcl  Global route, repair on its parasitics
# =============================================================================
source flow/scripts/load.tcl
source flow/scripts/corners.tcl
load_clocked cts.odb

# A level's route_layer_rc replaces the platform's layer values, which were
# fitted on small blocks, with a fit to the level's own extraction.
if {[info exists route_layer_rc]} {
  foreach {layer resistance capacitance} $route_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# Without -allow_congestion the router stops on any overflow, so detailed
# routing never starts on a congested database.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
pin_access
global_route -verbose -congestion_report_file $out_dir/global_route_congestion.rpt

estimate_parasitics -global_routing
report_corners global_route_first

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------
# Scan enable and test mode are freed only while the buffer trees are built,
# as in placement.
# The margins cover routed wires that come out longer than the global
# route's; without them 79 pins ended 2% over the 320 ps slew limit.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/global_route_congestion.rpt

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

repair_hold_free_scan $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/global_route_congestion.rpt

# Hold buffers and the rerouted nets can cost setup again.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/global_route_congestion.rpt
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Figures and the gate to detailed routing
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_corners global_route
report_clock_arrivals global_route $clock_port
write_db $out_dir/global_route.odb

set slow_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$slow_wns < $route_wns_floor} {
  error [format "global_route: slow setup WNS %.1f ps is below %s ps, detailed routing not started" \
    $slow_wns $route_wns_floor]
}
