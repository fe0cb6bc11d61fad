# =============================================================================
# ci_checks.tcl  CI gate on a level after global placement
# =============================================================================
source flow/scripts/load.tcl
read_timing
read_db $out_dir/global_place.odb

source scripts/check.tcl

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Every warning while an SDC is read counts, since a query that matches
# nothing only warns. The shift mode is read after the functional checks.
proc read_mode {mode} {
  # The body runs in the capture's own scope, so the mode goes in by value.
  with_output_to_variable text [list read_constraints $mode]
  set warnings [regexp -all -inline -line {^.*WARNING STA-\d+.*$} $text]
  foreach line $warnings {
    puts $line
  }
  check {[llength $warnings] == 0} "$mode: SDC read without warnings ([llength $warnings])"
}

read_mode func
set_estimates
estimate_parasitics -placement
with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
puts $text
check {[string trim $text] eq ""} "func: check_setup finds no unconstrained endpoint, unclocked register or loop"
read_mode shift

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "macro $name fixed ([$inst getPlacementStatus])"
  check {$x0 >= [$core xMin] && $y0 >= [$core yMin] && $x1 <= [$core xMax] && $y1 <= [$core yMax]} \
    "macro $name inside the core"
  lassign [$inst getLocation] x y
  check {$x % $grid == 0 && $y % $grid == 0} "macro $name on the manufacturing grid"
  foreach {other ox0 oy0 ox1 oy1} $boxes {
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      check 0 "macro $name overlaps $other"
    }
  }
  lappend boxes $name $x0 $y0 $x1 $y1
}
check {[llength $boxes] > 0} "macros found ([expr {[llength $boxes] / 5}])"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
# Standard cells are not legal yet, so the grid check covers fixed
# instances and every supply pin is checked for its net.
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr open
      if {$open <= 10} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
check {$open == 0} "every supply pin on its net ($open open)"
foreach net {VDD VSS} {
  check {![catch {check_power_grid -net $net -floorplanning}]} "$net grid connected"
}

puts "ci_checks: $failures failed"
if {$failures} {
  exit 1
}
