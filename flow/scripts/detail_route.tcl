# =============================================================================
# detail_route.tcl  Detailed route, antenna check, routed timing
# =============================================================================
source flow/scripts/load.tcl
source flow/scripts/corners.tcl
load_clocked global_route.odb

if {![grt::have_routes]} {
  error "detail_route: global_route.odb holds no global routes"
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
detailed_route \
  -output_drc $out_dir/detail_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# The ASAP7 technology LEF has no antenna rules, so this stays clean; it is
# run so that a rule added later would show here.
set antenna_nets [check_antennas -report_file $out_dir/detail_route_antennas.rpt]
if {$antenna_nets > 0} {
  error "detail_route: $antenna_nets nets break antenna rules"
}

# -----------------------------------------------------------------------------
# Routed timing
# -----------------------------------------------------------------------------
# The database is written before extraction, which drops the router's
# patches.
write_db $out_dir/routed.odb

read_extracted $out_dir/routed.spef
report_corners routed
report_clock_arrivals routed $clock_port
