# =============================================================================
# check_floorplan.tcl  Placed level against floorplan and scan targets
# =============================================================================
# Run from the repository root in openroad, with FLOW_LEVEL and FLOW_OUT set.
# FLOW_SETTINGS may name another settings file to hold against the targets,
# and FLOW_ODB another database.
set level $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_OUT)
set settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/$level.tcl"}]
set odb [expr {[info exists ::env(FLOW_ODB)] ? $::env(FLOW_ODB) : "$out_dir/placed.odb"}]
source $settings
read_db $odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

source scripts/check.tcl

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
# Tile and top targets of the Bargello-FAB Architecture Plan, section 8
set targets {
  bargello_tile {utilization 0.52 max_layer M6 supply_layer M6 chains 4}
  bargello_fab  {utilization {} max_layer M7 supply_layer M9 chains 4}
}
set target [dict get $targets $level]

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------
# The die must be die_size of the settings to the database unit, with its
# origin at 0, 0. A size off the unit grid or a missing die_size fails.
set found [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set expected {}
set stated "not set"
if {[info exists die_size] && [llength $die_size] == 2} {
  lassign $die_size width height
  set stated "$width x $height um"
  set grid_width [expr {$width * $dbu}]
  set grid_height [expr {$height * $dbu}]
  if {abs($grid_width - round($grid_width)) < 1e-6 && abs($grid_height - round($grid_height)) < 1e-6} {
    set expected [list 0 0 [expr {round($grid_width)}] [expr {round($grid_height)}]]
  }
}
check {$found eq $expected} [format "die %.3f x %.3f um at the origin (%d x %d dbu), die_size %s" \
  $die_width $die_height [$die dx] [$die dy] $stated]

set aspect [expr {$die_height / $die_width}]
check {$aspect > 0.75 && $aspect < 1.33} [format "outline near square (%.1f x %.1f um)" $die_width $die_height]

set figures [open $out_dir/floorplan.figures]
set floorplan [read $figures]
close $figures
set planned [dict get $target utilization]
if {$planned ne ""} {
  set utilization [dict get $floorplan utilization]
  check {$core_utilization == $planned} "settings: utilization target $core_utilization (plan $planned)"
  check {abs($utilization - $planned) <= 0.02} \
    [format "utilization of synthesized cells and macros %.1f%% (plan %.0f%%)" [expr {100 * $utilization}] [expr {100 * $planned}]]
}

set placed_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr placed_area [expr {[$master getWidth] * [$master getHeight]}]
}
puts [format "note placed utilization %.1f%%" [expr {100.0 * $placed_area / [$core area]}]]

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
check {$max_routing_layer eq [dict get $target max_layer]} "settings: signals up to $max_routing_layer"
check {$supply_pin_layer eq [dict get $target supply_layer]} "settings: supply pins on $supply_pin_layer"

set tech [ord::get_db_tech]
set top_level [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne [dict get $target supply_layer]} {
          lappend high_pins [$bterm getName]
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check {[llength $high_pins] == 0} "pins on their layers ([lrange [lsort -unique $high_pins] 0 4])"

# -----------------------------------------------------------------------------
# Macros: halos and pins facing the logic that reads them
# -----------------------------------------------------------------------------
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]

  set rows 0
  foreach row [$block getRows] {
    incr rows [overlaps [$row getBBox] $x0 $y0 $x1 $y1]
  }
  set cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      incr cells
    }
  }
  check {$rows == 0 && $cells == 0} "macro $name keeps a $macro_halo um halo ($rows rows, $cells cells inside)"

  if {[[$macro getMaster] getType] ne "BLOCK" || $level ne "bargello_tile"} {
    continue
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set pin_x 0.0
  set pins 0
  set logic_x 0.0
  set loads 0
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set pin_x [expr {$pin_x + $x}]
      incr pins
    }
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $macro && ![[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        set logic_x [expr {$logic_x + $x}]
        incr loads
      }
    }
  }
  set pin_side [expr {$pin_x / $pins < $centre ? "west" : "east"}]
  set logic_side [expr {$logic_x / $loads < $centre ? "west" : "east"}]
  check {$pin_side eq $logic_side} "macro $name ([$macro getOrient]) pins face $pin_side, its readers lie $logic_side"
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc edge_of {name} {
  global die
  lassign [pin_place $name] x y
  if {$x <= [$die xMin] + 100} { return west }
  if {$x >= [$die xMax] - 100} { return east }
  if {$y <= [$die yMin] + 100} { return south }
  return north
}

set misplaced {}
if {$level eq "bargello_tile"} {
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
      continue
    }
    lassign [pin_place $name] x y
    set half [expr {$y < $middle ? 0 : 1}]
    set side [edge_of $name]
    if {[regexp {^(ing|egr)(\d)_} $name -> kind port]} {
      set ok [expr {$side eq "west" && $half == $port}]
    } elseif {[regexp {^link_(in|out)\[(\d+)\]} $name -> kind bit]} {
      set ok [expr {$side eq "east" && $half == $bit / 128}]
    } else {
      set ok [expr {$side eq "east"}]
    }
    if {!$ok} {
      lappend misplaced $name
    }
  }
  check {[llength $misplaced] == 0} "port streams west by slice, spine ports east ([lrange $misplaced 0 4])"
  lassign [pin_place clk] x y
  check {[edge_of clk] eq "east" && $y > [$die yMax] - [$die dy] / 20} \
    [format "clock pin at the north end of the east edge (%.2f, %.2f)" [um $x] [um $y]]
} else {
  set corner [expr {($core_margin + $corner_pin_span + 1.0) * $dbu}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [pin_place $name] x y
    if {[regexp {^(ing|egr)(\d)_} $name -> kind port]} {
      set ok [expr {[edge_of $name] eq ($port < 4 ? "west" : "east")}]
    } else {
      set ok [expr {$x < [$die xMin] + $corner && $y < [$die yMin] + $corner}]
    }
    if {!$ok} {
      lappend misplaced $name
    }
  }
  check {[llength $misplaced] == 0} "ports 0-3 west, 4-7 east, others at the south-west corner ([lrange $misplaced 0 4])"

  foreach {name orient} {u_tile_0 R0 u_tile_1 MX u_tile_2 MY u_tile_3 R180} {
    set inst [$block findInst $name]
    check {$inst ne "NULL" && [$inst getOrient] eq $orient} "$name placed $orient"
  }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Each chain is followed from its scan_in port through SI and QN, across any
# buffers or inverters that repair put on it, to its scan_out port.
proc next_stage {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  if {$depth > 6} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_stage [$output getNet] [expr {$depth + 1}]]
          if {[llength $found]} {
            return $found
          }
        }
      }
    }
  }
  return {}
}

set scanned 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scanned
  }
}
set chains [dict get $target chains]
set base [expr {$level eq "bargello_tile" ? 0 : 16}]
set stitched 0
set seen {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [expr {$base + $chain}]
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    lassign [next_stage $net 0] kind object
    if {$kind eq "flop"} {
      if {[dict exists $seen [$object getName]]} {
        set end "loop at [$object getName]"
        break
      }
      dict set seen [$object getName] 1
      incr length
      set net [[$object findITerm QN] getNet]
    } else {
      set end $object
      break
    }
  }
  incr stitched $length
  check {$end eq "scan_out\[$port\]" && $length > 0} "chain scan_in\[$port\] to $end, $length flops"
}
check {$stitched == $scanned} "every scan flop on a chain ($stitched of $scanned)"

puts "check_floorplan: $level, $failures failed"
if {$failures} {
  exit 1
}
