# =============================================================================
# check_tile.tcl  Final tile against its Vt, area and clock targets
# =============================================================================
# Run from the repository root in openroad, with FLOW_LEVEL, FLOW_OUT,
# FLOW_LIB and FLOW_HOME set. CHECK_ODB and CHECK_SPEF may name another
# database and its parasitics.
source flow/scripts/load.tcl
source flow/scripts/corners.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$out_dir/final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$out_dir/final.spef"}]

set ::clock_tree_built 1
read_corners {slow SS typical TT fast FF}
read_db $odb
set_estimates
if {[file exists $spef]} {
  foreach name [sta::scenes] {
    read_spef -corner $name $spef
  }
} else {
  puts "note $spef not found, parasitics estimated from placement"
  estimate_parasitics -placement
}
read_constraints func

source scripts/check.tcl

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
# The SLVT share and starting utilization are the requirements'. Of the
# 600 ps insertion delay from the top's corner pin, the top's trunk to the
# tile pins takes about 250 ps at the slow corner, and of the 100 ps skew
# across tiles and spine, 40 ps is left for the top's balance of the tile
# pins against the spine.
set slvt_share_max      0.32
set start_utilization   0.52
set insertion_max_ps    350
set skew_max_ps         60

# -----------------------------------------------------------------------------
# Cells by threshold voltage
# -----------------------------------------------------------------------------
# Taps and filler are left out, as are the macros.
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
check {$cells > 0 && double($slvt) / $cells <= $slvt_share_max} \
  [format "SLVT cells %d of %d (%.1f%%, at most %.0f%%)" $slvt $cells \
    [expr {$cells ? 100.0 * $slvt / $cells : 0}] [expr {100 * $slvt_share_max}]]

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
# The outline was sized from the synthesized cells; what placement, the
# tree and repair added since is reported beside it.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set figures [open $out_dir/floorplan.figures]
set floorplan [read $figures]
close $figures
set synthesized [expr {([dict get $floorplan cell_area] + [dict get $floorplan macro_area]) / $core_area}]
set final [expr {($cell_area + $macro_area) / $core_area}]
check {abs($synthesized - $start_utilization) <= 0.02} \
  [format "outline at %.1f%% utilization of synthesized cells and macros (target %.0f%%)" \
    [expr {100 * $synthesized}] [expr {100 * $start_utilization}]]
puts [format "note final utilization %.1f%% (%.1f um2 of cells, %.1f um2 of macros, core %.1f um2)" \
  [expr {100 * $final}] $cell_area $macro_area $core_area]

# -----------------------------------------------------------------------------
# Clock insertion delay and skew
# -----------------------------------------------------------------------------
set arrivals [clock_arrivals $clock_port]
check {[dict size $arrivals] == 3} "clock $clock_port propagated to the registers at three corners"
dict for {corner figures} $arrivals {
  lassign $figures earliest mean latest count
  set skew [expr {$latest - $earliest}]
  if {$corner eq "slow"} {
    check {$mean <= $insertion_max_ps} \
      [format "insertion delay at %s %.1f ps mean, %.1f ps latest (tile share %d ps)" \
        $corner $mean $latest $insertion_max_ps]
  } else {
    puts [format "note insertion delay at %s %.1f ps mean, %.1f ps latest" $corner $mean $latest]
  }
  check {$skew <= $skew_max_ps} \
    [format "skew at %s %.1f ps over %d registers (tile share %d ps)" $corner $skew $count $skew_max_ps]
}

puts "check_tile: $design, $failures failed"
if {$failures} {
  exit 1
}
