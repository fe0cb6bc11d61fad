# =============================================================================
# views.tcl  Abstract and timing view of one corner
# =============================================================================
# Run once for each corner: with several corners in one session, every
# view took the slow clock-to-output. The clock driver SDC is left out,
# since write_timing_model would count its delay into every arc.
source flow/scripts/load.tcl
source flow/scripts/corners.tcl
set role $::env(FLOW_VIEW)
if {![info exists view_corners]} {
  set view_corners {slow SS typical TT fast FF}
}
set ::clock_tree_built 1
read_corners [list $role [dict get $view_corners $role]]
read_db $out_dir/final.odb
set_estimates
read_spef $out_dir/final.spef
read_sdc [lindex $sdc_func 0]

# The mode SDC no longer measures the mean arrival, which propagated the
# clock as a side effect; an ideal clock left the tile's tree out of every
# clock-to-output arc (tile-10's first views, 140 ps short at SS).
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$role -cell_name $design $out_dir/${design}_$role.lib
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
