# =============================================================================
# abstract.tcl  Placed tile views for the top: LEF and timing model
# =============================================================================
# One corner a session: with several loaded, every view takes the slow
# clock-to-output. The views come from the mode SDC without the clock
# driver, which write_timing_model would otherwise add into every arc.
source flow/scripts/load.tcl
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
read_timing $corner
read_db $out_dir/placed.odb
read_sdc [lindex $sdc_func 0]
set_estimates
estimate_parasitics -placement

file mkdir $out_dir/abstract
write_abstract_lef -bloat_occupied_layers $out_dir/abstract/$design.lef
set suffix [expr {$corner eq "SS" ? "" : "_$corner"}]
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/abstract/$design$suffix.lib
