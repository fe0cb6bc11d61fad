# =============================================================================
# global_place.tcl  Global placement and scan chain stitching
# =============================================================================
source flow/scripts/load.tcl
source flow/scripts/scan.tcl
load_stage pdn.odb

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# buffer_ports skips inputs under case analysis, which switch in the other
# mode, so those get theirs by hand.
buffer_ports -inputs -outputs
set primary [string map {VT {}} [lindex $vt_list 0]]
foreach port {scan_en test_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_$primary -buffer_name ${port}_port_buffer
  }
}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# A level may add options of its own in place_options.
if {![info exists place_options]} {
  set place_options {}
}
global_placement -timing_driven -routability_driven -density $place_density {*}$place_options

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
scan_stitch $scan_chains $scan_in_base $out_dir/scan_chains.txt

# Buffers from timing-driven placement join the supplies here.
global_connect

estimate_parasitics -placement
report_stage global_place
write_db $out_dir/global_place.odb
