# =============================================================================
# detail_place.tcl  Electrical repair, legal placement and timing
# =============================================================================
source flow/scripts/load.tcl
load_stage global_place.odb


# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The fanout limit is the flow's own and stays out of the constraints. Both
# modes hold scan enable and test mode constant, and repair leaves constant
# nets alone, so they are freed while the buffer trees are built and held
# again for timing repair in the functional mode.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -skip_last_gasp

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
report_stage place
write_db $out_dir/placed.odb

# -----------------------------------------------------------------------------
# Congestion estimate
# -----------------------------------------------------------------------------
# Routed only for its overflow figure; the database above stays unrouted.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -allow_congestion -congestion_report_file $out_dir/place_congestion.rpt
