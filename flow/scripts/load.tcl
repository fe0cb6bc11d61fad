# =============================================================================
# load.tcl  Libraries, settings and shared steps of the OpenROAD stages
# =============================================================================
set level    $::env(FLOW_LEVEL)
set out_dir  $::env(FLOW_OUT)
set lib_dir  $::env(FLOW_LIB)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.tcl
set_thread_count $::env(FLOW_THREADS)

# -----------------------------------------------------------------------------
# Physical libraries
# -----------------------------------------------------------------------------
proc read_physical {} {
  global platform vt_list hard_blocks out_dir blackbox_libs
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    set tag [string map {VT {}} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $blackbox_libs {
    read_lef $platform/lef/$macro.lef
  }
  # A hardened block brings the LEF of its routed database (views.tcl).
  foreach block $hard_blocks {
    read_lef $out_dir/../$block/$block.lef
  }
}

# -----------------------------------------------------------------------------
# Timing libraries, one corner
# -----------------------------------------------------------------------------
proc read_timing {{corner SS}} {
  global lib_dir platform vt_list hard_blocks out_dir blackbox_libs
  source $platform/liberty_suppressions.tcl
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_*.lib]
    }
  }
  foreach macro $blackbox_libs {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  # The routed block's view of this corner (views.tcl names them by role).
  foreach block $hard_blocks {
    set role [dict get {SS slow TT typical FF fast} $corner]
    read_liberty $out_dir/../$block/${block}_$role.lib
  }
}

# -----------------------------------------------------------------------------
# Constraints and parasitic estimates
# -----------------------------------------------------------------------------
# A block's timing view keeps one table an arc, no shorter than its late
# path, so its early clock-to-output is too long for hold. Where a level sets
# block_early_derate, its flow takes that derate on the blocks' early arcs.
proc read_constraints {{mode func}} {
  global sdc_func sdc_shift hard_blocks
  foreach file [set sdc_$mode] {
    read_sdc $file
  }
  if {[info exists ::block_early_derate]} {
    foreach block $hard_blocks {
      set_timing_derate -early -cell_delay $::block_early_derate [get_cells -filter "ref_name == $block" *]
    }
  }
}

proc set_estimates {} {
  global platform min_routing_layer max_routing_layer min_clock_layer
  source $platform/setRC.tcl
  # Clock wires are estimated on M5, which the tree uses, not at the
  # platform's 51 ohm/um average.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  set_routing_layers -clock $min_clock_layer-$max_routing_layer
}

proc load_stage {odb} {
  global out_dir
  read_timing
  read_db $out_dir/$odb
  read_constraints func
  set_estimates
}

# -----------------------------------------------------------------------------
# Timing summary of a stage
# -----------------------------------------------------------------------------
proc report_stage {stage} {
  global out_dir
  set report $out_dir/$stage.timing.rpt
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set file [open $out_dir/$stage.figures w]
  puts $file [format "wns_ps %.1f" $wns]
  puts $file [format "tns_ps %.1f" $tns]
  puts $file [format "hold_ps %.1f" $hold]
  puts $file [format "cells %d" [llength [get_cells *]]]
  puts $file [format "cell_area_um2 %.1f" [expr {[rsz::design_area] * 1e12}]]
  close $file
  report_worst_slack -max > $report
  report_tns >> $report
  report_worst_slack -min >> $report
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
  puts [format "%s: wns %.1f ps, tns %.1f ps, hold %.1f ps" $stage $wns $tns $hold]
}
