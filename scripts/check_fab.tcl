# =============================================================================
# check_fab.tcl  Final top against its clock and Vt targets
# =============================================================================
# Run from the repository root in openroad, with FLOW_LEVEL, FLOW_OUT,
# FLOW_LIB and FLOW_HOME set. CHECK_ODB and CHECK_SPEF may name another
# database and its parasitics.
source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/scripts/clock_balance_fab.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$out_dir/final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$out_dir/final.spef"}]

set ::clock_tree_built 1
read_corners {slow SS fast FF}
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
set slvt_share_max      0.32
set insertion_max_ps    600
set skew_max_ps         100

# -----------------------------------------------------------------------------
# SLVT share of the top's own cells
# -----------------------------------------------------------------------------
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
check {$cells > 0 && double($slvt) / $cells <= $slvt_share_max} \
  [format "SLVT cells %d of %d (%.1f%%, at most %.0f%%)" $slvt $cells [expr {$cells ? 100.0 * $slvt / $cells : 0}] \
    [expr {100 * $slvt_share_max}]]

# -----------------------------------------------------------------------------
# Insertion delay and skew across tiles and spine
# -----------------------------------------------------------------------------
# A tile's registers are its clock pin's arrival plus the tile's own
# insertion from its final figures (clock_balance_fab.tcl).
report_clock_balance
set balance {}
set file [open $out_dir/clock_balance.rpt]
foreach line [split [read $file] \n] {
  if {[regexp {^(\w+)\s+insertion_ps\s+(\S+)\s+skew_ps\s+(\S+)} $line -> corner insertion skew]} {
    dict set balance $corner [list $insertion $skew]
  }
}
close $file
foreach corner {slow fast} {
  if {![dict exists $balance $corner]} {
    check 0 "clock clk reaches the registers at the $corner corner"
    continue
  }
  lassign [dict get $balance $corner] insertion skew
  check {$insertion <= $insertion_max_ps} \
    [format "insertion delay at %s %.1f ps latest from the corner pin (at most %d ps)" $corner $insertion $insertion_max_ps]
  check {$skew <= $skew_max_ps} \
    [format "skew at %s %.1f ps across tiles and spine (at most %d ps)" $corner $skew $skew_max_ps]
}

puts "check_fab: bargello_fab, $failures failed"
