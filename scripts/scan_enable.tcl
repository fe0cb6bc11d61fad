# =============================================================================
# scan_enable.tcl  scan_en timed as data to every scan enable pin
# =============================================================================
# One corner a session, SCAN_EN_CORNER slow or fast. In openroad, with the
# flow's environment, on the level's final database and final.spef, or on
# SCAN_EN_ODB and SCAN_EN_SPEF (placement: estimates and an ideal clock).
# In sta, with the environment of flow/scripts/flat_timing.tcl, on its flat
# set-up. SCAN_EN_BOUND_PS replaces the bound.

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
# The shift clock and the shift-mode input budget of the integration notes,
# section 4, leave one period less the budget for the path from the port,
# counted as the mode's setup check counts it.
set shift_period_ps 5000.0
set input_budget_ps 2000.0
set bound_ps [expr {$shift_period_ps - $input_budget_ps}]
if {[info exists ::env(SCAN_EN_BOUND_PS)]} {
  set bound_ps $::env(SCAN_EN_BOUND_PS)
}

# -----------------------------------------------------------------------------
# Design, parasitics and shift constraints
# -----------------------------------------------------------------------------
if {[info exists ::env(FLAT_LEVEL)]} {
  set ::env(FLAT_MODE) shift
  source flow/scripts/flat_timing.tcl
  set report_dir $out_dir
  set parasitics "flat, [dict get {slow SS fast FF} $corner] extraction of sign-off"
} else {
  source flow/scripts/load.tcl
  set corner $::env(SCAN_EN_CORNER)
  set odb [expr {[info exists ::env(SCAN_EN_ODB)] ? $::env(SCAN_EN_ODB) : "$out_dir/final.odb"}]
  set spef [expr {[info exists ::env(SCAN_EN_SPEF)] ? $::env(SCAN_EN_SPEF) : "$out_dir/final.spef"}]
  set report_dir [expr {[info exists ::env(SCAN_EN_OUT)] ? $::env(SCAN_EN_OUT) : $out_dir}]
  file mkdir $report_dir

  read_timing [dict get {slow SS fast FF} $corner]
  read_db $odb
  set_estimates
  if {$spef eq "placement"} {
    estimate_parasitics -placement
    set parasitics "placement estimates, ideal clock"
  } elseif {[file exists $spef]} {
    read_spef $spef
    set ::clock_tree_built 1
    set parasitics [file tail $spef]
  } else {
    puts "FAIL $level $corner scan_en: not timed, no parasitics $spef"
    exit 1
  }
  read_constraints shift
}

# Both mode files hold scan_en constant. Removing its case analysis keeps
# the rest of the shift mode, with its input budget on scan_en.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable

# -----------------------------------------------------------------------------
# Endpoints
# -----------------------------------------------------------------------------
# The SE pin of every scan flop and the test enable (SE) of every clock gate
set flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*" *]
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
set expected [expr {[llength $flops] + [llength $gates]}]
set endpoints [get_pins -quiet -of_objects [concat $flops $gates] -filter "lib_pin_name == SE"]

set clock_period [get_property [get_clocks clk] period]

# -----------------------------------------------------------------------------
# Paths from the port
# -----------------------------------------------------------------------------
# One path an endpoint. The arrival is counted from the port's own arrival,
# which holds the input budget and the clock reference.
proc scan_enable_paths {delay} {
  global scan_enable endpoints
  if {[llength $endpoints] == 0} {
    return {}
  }
  return [find_timing_paths -from $scan_enable -to $endpoints -path_delay $delay \
    -group_path_count [expr {[llength $endpoints] + 1}] -endpoint_path_count 1 -unique_paths_to_endpoint]
}

proc path_summary {paths} {
  set count 0
  set seen {}
  set worst_slack ""
  set worst_pin ""
  set latest ""
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    if {[dict exists $seen $pin]} {
      continue
    }
    dict set seen $pin 1
    incr count
    set slack [get_property $path slack]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst_pin $pin
    }
    set points [get_property $path points]
    set from_port [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    if {$latest eq "" || $from_port > [lindex $latest 0]} {
      set latest [list $from_port $pin]
    }
  }
  return [list $count $worst_slack $worst_pin {*}$latest]
}

set setup_paths [scan_enable_paths max]
lassign [path_summary $setup_paths] setup_count setup_slack setup_pin from_port latest_pin
set checks {setup}
if {$corner eq "fast"} {
  lappend checks hold
  set hold_paths [scan_enable_paths min]
  lassign [path_summary $hold_paths] hold_count hold_slack hold_pin
}

set report $report_dir/scan_enable_$corner.rpt
report_checks -from $scan_enable -to $endpoints -path_delay max -group_path_count 3 \
  -fields {slew cap fanout} -digits 1 > $report
if {$corner eq "fast"} {
  report_checks -from $scan_enable -to $endpoints -path_delay min -group_path_count 3 -digits 1 >> $report
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
# The path from the port is what the setup check leaves of the period less
# the budget. Every endpoint must be timed, and at least one found.
set problems {}
if {abs($clock_period - $shift_period_ps) > 0.01} {
  lappend problems [format "shift clock period %.1f ps, not %.1f" $clock_period $shift_period_ps]
}
if {$expected == 0 || [llength $endpoints] != $expected} {
  lappend problems "[llength $endpoints] SE pins on $expected scan flops and clock gates"
}
if {$setup_count != $expected} {
  lappend problems "setup timed at $setup_count of $expected endpoints"
}
set path_ps ""
if {$setup_count} {
  set path_ps [expr {$shift_period_ps - $input_budget_ps - $setup_slack}]
  if {$path_ps > $bound_ps} {
    lappend problems [format "path %.1f ps over the bound" $path_ps]
  }
}
if {"hold" in $checks} {
  if {$hold_count != $expected} {
    lappend problems "hold timed at $hold_count of $expected endpoints"
  }
  if {$hold_count && $hold_slack < 0} {
    lappend problems [format "hold slack %.1f ps at %s" $hold_slack $hold_pin]
  }
}

set figures [format "%d of %d endpoints (%d flops, %d clock gates)" \
  $setup_count $expected [llength $flops] [llength $gates]]
if {$setup_count} {
  append figures [format ", path %.1f ps of %.1f, setup slack %.1f ps at %s, latest arrival %.1f ps after the port at %s" \
    $path_ps $bound_ps $setup_slack $setup_pin $from_port $latest_pin]
}
if {"hold" in $checks} {
  append figures ", hold at $hold_count endpoints"
  if {$hold_count} {
    append figures [format ", hold slack %.1f ps at %s" $hold_slack $hold_pin]
  }
}
append figures " ($parasitics)"

if {[llength $problems]} {
  puts "FAIL $level $corner scan_en: [join $problems {; }]: $figures"
  exit 1
}
puts "PASS $level $corner scan_en: $figures"
