# =============================================================================
# corners.tcl  Corners and timing reports of the back-end stages
# =============================================================================
source flow/${level}_backend.tcl

# -----------------------------------------------------------------------------
# Liberty by corner
# -----------------------------------------------------------------------------
# The register files have one typical view, which each corner reads, and
# the mode SDC derates them. A hardened block brings its routed view of the
# corner, written in a session of its own (views.tcl).
proc read_corners {{corners {slow SS fast FF}}} {
  global lib_dir platform vt_list blackbox_libs hard_blocks out_dir
  source $platform/liberty_suppressions.tcl
  # The FF Liberty of a later release has extra arcs on a few XOR and
  # half-adder cells, which the SS view lacks.
  suppress_message STA 1111
  define_corners {*}[dict keys $corners]
  dict for {name corner} $corners {
    foreach vt $vt_list {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -corner $name [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_*.lib]
      }
    }
    foreach macro $blackbox_libs {
      read_liberty -corner $name $platform/lib/NLDM/$macro.lib
    }
    foreach block $hard_blocks {
      read_liberty -corner $name $out_dir/../$block/${block}_$name.lib
    }
  }
}

# -----------------------------------------------------------------------------
# Database after the clock tree
# -----------------------------------------------------------------------------
# Port budgets then count from a register at the mean clock arrival, which
# the SDC finds once the tree is built and the clock is propagated.
proc load_clocked {odb {corners {slow SS fast FF}}} {
  global out_dir
  set ::clock_tree_built 1
  read_corners $corners
  read_db $out_dir/$odb
  set_estimates
  read_constraints func
}

# -----------------------------------------------------------------------------
# Figures and reports by corner
# -----------------------------------------------------------------------------
proc report_corners {stage} {
  global out_dir
  set report $out_dir/$stage.timing.rpt
  set figures [open $out_dir/$stage.figures w]
  file delete $report
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    puts $figures [format "%-6s setup_wns_ps %8.1f  setup_tns_ps %10.1f  hold_wns_ps %8.1f  hold_tns_ps %10.1f" \
      $name $setup $tns $hold $hold_tns]
    puts [format "%s %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" \
      $stage $name $setup $tns $hold $hold_tns]
    report_checks -scenes $name -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
    report_checks -scenes $name -path_delay min -group_path_count 10 -digits 1 >> $report
  }
  puts $figures [format "cells %d" [llength [get_cells *]]]
  puts $figures [format "cell_area_um2 %.1f" [expr {[rsz::design_area] * 1e12}]]
  close $figures
  report_clock_skew -setup -digits 1 >> $report
  report_clock_skew -hold -digits 1 >> $report
}

# -----------------------------------------------------------------------------
# Clock arrival at the registers
# -----------------------------------------------------------------------------
# {corner {earliest mean latest registers}} in ps from the clock pin, by the
# same measure as the port budgets. Clock gates and macros are left out.
proc clock_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  set result {}
  dict for {corner values} $times {
    dict set result $corner [list \
      [sta::time_sta_ui [tcl::mathfunc::min {*}$values]] \
      [sta::time_sta_ui [dict get $means $corner]] \
      [sta::time_sta_ui [tcl::mathfunc::max {*}$values]] \
      [llength $values]]
  }
  return $result
}

# The arrival at the clock port's loads (port_ps) is mostly the driving cell
# of the SDC. A block's insertion from its pin in place is insertion less
# port_ps.
proc port_arrivals {clock} {
  set sums {}
  set count 0
  sta::worst_slack_cmd max
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock] {
      dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time}]
    }
    incr count
  }
  if {$count == 0} {
    error "port_arrivals: the clock port $clock has no load"
  }
  return [dict map {corner sum} $sums {expr {$sum / $count}}]
}

proc report_clock_arrivals {stage clock} {
  global out_dir
  set port_arrivals [port_arrivals $clock]
  set file [open $out_dir/$stage.figures a]
  dict for {corner figures} [clock_arrivals $clock] {
    lassign $figures earliest mean latest count
    set port_ps [sta::time_sta_ui [dict get $port_arrivals $corner]]
    set line [format "%-6s insertion_min_ps %6.1f  insertion_mean_ps %6.1f  insertion_max_ps %6.1f  skew_ps %5.1f  registers %d  port_ps %5.1f" \
      $corner $earliest $mean $latest [expr {$latest - $earliest}] $count $port_ps]
    puts $file $line
    puts "$stage $line"
  }
  close $file
}

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------
# Read back into each corner by name: read once, the fast corner kept the
# estimate of an earlier step on some nets.
proc read_extracted {spef} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach name [sta::scenes] {
    read_spef -corner $name $spef
  }
}

# -----------------------------------------------------------------------------
# Hold repair with scan enable free
# -----------------------------------------------------------------------------
# Shift paths into SI and the registers behind the clock gates are timed
# only with scan_en free. Paths from scan_en itself are left out, since both
# modes hold it constant.
proc repair_hold_free_scan {margin} {
  set scan_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $scan_ports
  set_false_path -hold -from $scan_ports
  repair_timing -hold -hold_margin $margin
  unset_path_exceptions -hold -from $scan_ports
  set_case_analysis 0 $scan_ports
}
