# =============================================================================
# handoff_check.tcl  Port slacks under hand-off and source constraints
# =============================================================================
# Run in sta from the repository root like handoff_sdc.tcl, first with
# HANDOFF_SIDE original, then with HANDOFF_SIDE handoff on HANDOFF_SDC. Both
# sides share the figures file HANDOFF_FIGURES of the original constraints.
set tolerance 1.0
set tag [join [lmap name {LEVEL MODE CORNER} { expr {[info exists ::env(HANDOFF_$name)] ? $::env(HANDOFF_$name) : "?"} }]]

# name, direction, port patterns
set port_groups {
  bargello_tile {
    ingress_in    input   ing*
    ingress_out   output  ing*
    egress_in     input   egr*
    egress_out    output  egr*
    link_in       input   link_in*
    grant         input   grant_*
    rx_start      input   rx_start*
    count         input   {cnt_valid* cnt_count*}
    control       input   {ready_early cfg_timeout* slot_start rst_n}
    test_in       input   {scan_en test_mode scan_in*}
    link_out      output  link_out*
    request       output  req_*
    served        output  served_*
    count_pop     output  cnt_pop*
    release       output  slot_release*
    test_out      output  scan_out*
  }
  bargello_fab {
    ingress_in    input   ing*
    ingress_out   output  ing*
    egress_in     input   egr*
    egress_out    output  egr*
    register_in   input   reg_*
    register_out  output  reg_*
    reset         input   rst_n
    test_in       input   {scan_en test_mode scan_in*}
    status_out    output  {fab_ready scan_out*}
  }
}

# Worst port slack, ps
proc worst_slack {selector ports path_delay} {
  set worst ""
  foreach path [find_timing_paths $selector $ports -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  expr {$worst eq "" ? "none" : [format %.2f $worst]}
}

# Figures by name
proc read_figures {file} {
  set figures {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[llength $line] == 3} {
      dict set figures [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $stream
  return $figures
}

if {[catch {

set level     $::env(HANDOFF_LEVEL)
set mode      $::env(HANDOFF_MODE)
set corner    $::env(HANDOFF_CORNER)
set side      $::env(HANDOFF_SIDE)
set reference $::env(HANDOFF_FIGURES)
source flow/$level.tcl
set tiles [expr {[info exists tile_names] ? $tile_names : {}}]
set lib_tag  [dict get {slow SS typical TT fast FF} $corner]

# -----------------------------------------------------------------------------
# Libraries, netlists and extraction
# -----------------------------------------------------------------------------
source flow/scripts/handoff_read.tcl

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Both sides read the clock port's driver first, as sign-off does: the
# hand-off latencies include it.
set driver constraints/$level/clock_driver.sdc
read_sdc $driver

if {$side eq "original"} {
  # The helper's mean over this level's own registers, as in handoff_sdc.tcl:
  # sign-off keeps register files and tiles out as blocks.
  own_registers_begin
  set ::clock_tree_built 1
  foreach file [set sdc_$mode] {
    if {$file ne $driver} {
      read_sdc $file
    }
  }
  own_registers_end
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set figures_file $reference
} elseif {$side eq "handoff"} {
  set handoff_sdc $::env(HANDOFF_SDC)
  read_sdc $handoff_sdc
  set figures_file [file rootname $handoff_sdc].figures
} else {
  error "HANDOFF_SIDE is original or handoff, not $side"
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------
# name, setup and hold slack (ps)
set figures [list design [list \
  [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]]]
set selections [list inputs -from [all_inputs -no_clocks] outputs -to [all_outputs]]
foreach {name direction patterns} [dict get $port_groups $level] {
  set ports [get_ports -quiet -filter "direction == $direction" $patterns]
  if {![llength $ports]} {
    error "port group $name matches no $direction port"
  }
  lappend selections $name [expr {$direction eq "input" ? "-from" : "-to"}] $ports
}
foreach {name selector ports} $selections {
  dict set figures $name [list [worst_slack $selector $ports max] [worst_slack $selector $ports min]]
}

set stream [open $figures_file w]
dict for {name values} $figures {
  puts $stream [format "%-14s %10s %10s" $name {*}$values]
}
close $stream

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
if {$side eq "handoff"} {
  if {![file exists $reference]} {
    error "no figures of the original constraints in $reference"
  }
  set original [read_figures $reference]
  if {![dict size $original]} {
    error "$reference holds no figures"
  }
  set faults {}
  set compared 0
  set largest 0.0
  set largest_at ""
  dict for {name values} $original {
    if {![dict exists $figures $name]} {
      lappend faults "$name missing from the hand-off figures"
      continue
    }
    foreach check {setup hold} was $values is [dict get $figures $name] {
      if {$was eq "none" && $is eq "none"} continue
      if {$was eq "none" || $is eq "none"} {
        lappend faults "$name $check $was original, $is hand-off"
        continue
      }
      incr compared
      set difference [expr {abs($is - $was)}]
      if {$difference > $largest} {
        set largest $difference
        set largest_at "$name $check"
      }
      if {$difference > $tolerance} {
        lappend faults "$name $check $was original, $is hand-off"
      }
    }
  }
  if {[llength $faults]} {
    puts "FAIL $tag: [join $faults {; }]"
    exit 1
  }
  if {!$compared} {
    error "no slack to compare"
  }
  puts [format "PASS %s: %d slacks within %.0f ps, largest difference %.2f ps (%s)" $tag \
    $compared $tolerance $largest $largest_at]
} else {
  puts "handoff_check: $tag original figures in $figures_file"
}

} message]} {
  puts "FAIL $tag: $message"
  exit 1
}
