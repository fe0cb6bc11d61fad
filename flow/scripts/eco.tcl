# =============================================================================
# eco.tcl  Timing fixes on the routed tile
# =============================================================================
source flow/scripts/load.tcl
source flow/scripts/corners.tcl
load_clocked routed.odb
read_extracted $out_dir/eco_start.spef
report_corners eco_start

proc worst_slack {side} {
  set worst 1e30
  foreach name [sta::scenes] {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $name] $side]])}]
  }
  return $worst
}

# Shift paths into SI count for hold, as in the repairs before routing.
set scan_ports [get_ports {scan_en test_mode}]
unset_case_analysis $scan_ports
set_false_path -hold -from $scan_ports
set hold_wns [worst_slack min]
unset_path_exceptions -hold -from $scan_ports
set_case_analysis 0 $scan_ports
set setup_wns [worst_slack max]
puts [format "eco: setup wns %.1f ps, hold wns %.1f ps with scan free" $setup_wns $hold_wns]

set block [ord::get_db_block]
if {$setup_wns >= 0 && $hold_wns >= 0} {
  # The routed database is copied, since writing it after extraction
  # would drop the router's patches.
  puts "eco: nothing to repair, routed database kept"
  file copy -force $out_dir/routed.odb $out_dir/eco.odb
  file copy -force $out_dir/eco_start.figures $out_dir/eco.figures
} else {
  # Repair
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  repair_timing -setup -skip_last_gasp
  repair_hold_free_scan 0

  # Legal placement of new and resized cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Reroute the nets of changed cells
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $changed] nets rerouted"
  global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt

  detailed_route \
    -output_drc $out_dir/eco_drc.rpt \
    -verbose 1
  check_antennas -report_file $out_dir/eco_antennas.rpt
  write_db $out_dir/eco.odb

  read_extracted $out_dir/eco.spef
  report_corners eco
  report_clock_arrivals eco $clock_port
}
