# =============================================================================
# check_floorplan_fab.tcl  Placed top against its floorplan targets
# =============================================================================
# Run from the repository root in openroad, with FLOW_OUT set. FLOW_SETTINGS
# may name another settings file, and FLOW_ODB another database.
set out_dir $::env(FLOW_OUT)
set settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/bargello_fab.tcl"}]
set odb [expr {[info exists ::env(FLOW_ODB)] ? $::env(FLOW_ODB) : "$out_dir/placed.odb"}]
source $settings
read_db $odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

source scripts/check.tcl

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
# Top floorplan of the Bargello-FAB Architecture Plan, section 8
set spine_range     {55.0 65.0}
set channel_limit   10.0
set top_layer       M7
set mesh_layers     {M7 M8 M9}
set quadrants {
  u_tile_0 {R0   west south}
  u_tile_1 {MX   west north}
  u_tile_2 {MY   east south}
  u_tile_3 {R180 east north}
}

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
dict for {name target} $quadrants {
  lassign $target orient side half
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    check 0 "$name exists"
    continue
  }
  set box [$inst getBBox]
  set found_side [expr {[$box xMax] <= $middle_x ? "west" : ([$box xMin] >= $middle_x ? "east" : "across")}]
  set found_half [expr {[$box yMin] + [$box yMax] < 2 * $middle_y ? "south" : "north"}]
  check {[$inst getOrient] eq $orient && $found_side eq $side && $found_half eq $half} \
    "$name $orient in the $half-$side quarter ([$inst getOrient], $found_half-$found_side)"
  dict set tile_box $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# -----------------------------------------------------------------------------
# Spine and channels
# -----------------------------------------------------------------------------
lassign [dict get $tile_box u_tile_0] sw_x0 sw_y0 sw_x1 sw_y1
lassign [dict get $tile_box u_tile_1] nw_x0 nw_y0 nw_x1 nw_y1
lassign [dict get $tile_box u_tile_2] se_x0 se_y0 se_x1 se_y1
lassign [dict get $tile_box u_tile_3] ne_x0 ne_y0 ne_x1 ne_y1
set spine [um [expr {min($se_x0, $ne_x0) - max($sw_x1, $nw_x1)}]]
lassign $spine_range spine_min spine_max
check {$spine >= $spine_min && $spine <= $spine_max} \
  [format "spine between the tile columns %.2f um (%.0f to %.0f)" $spine $spine_min $spine_max]

set channels [dict create \
  "west port"  [um [expr {min($sw_x0, $nw_x0) - [$die xMin]}]] \
  "east port"  [um [expr {[$die xMax] - max($se_x1, $ne_x1)}]] \
  "south"      [um [expr {min($sw_y0, $se_y0) - [$die yMin]}]] \
  "north"      [um [expr {[$die yMax] - max($nw_y1, $ne_y1)}]] \
  "west tiles" [um [expr {$nw_y0 - $sw_y1}]] \
  "east tiles" [um [expr {$ne_y0 - $se_y1}]]]
dict for {name width} $channels {
  check {$width >= 0 && $width <= $channel_limit} [format "%s channel %.2f um (at most %.0f)" $name $width $channel_limit]
}

# -----------------------------------------------------------------------------
# Spine contents
# -----------------------------------------------------------------------------
# A station register of global input i sits beside tile i/2, and the output
# multiplexers and count FIFO of tile t in its quarter of the spine: the
# same side of the die centre in both directions, and inside the spine.
set spine_x0 [expr {max($sw_x1, $nw_x1)}]
set spine_x1 [expr {min($se_x0, $ne_x0)}]
proc quarter_of {inst} {
  global middle_x middle_y
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {($x < $middle_x ? 0 : 2) + ($y < $middle_y ? 0 : 1)}]
}

set stations 0
set misplaced {}
foreach inst [$block getInsts] {
  if {[regexp {u_crossbar_\d\.station\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    incr stations
    if {[quarter_of $inst] != $bit / 64} {
      lappend misplaced [$inst getName]
    }
  }
}
check {$stations == 1024 && [llength $misplaced] == 0} \
  "station registers beside the tile of their input ($stations found, [llength $misplaced] astray [lrange $misplaced 0 2])"

foreach index {0 1 2 3} {
  set group [$block findGroup quarter_$index]
  if {$group eq "NULL"} {
    check 0 "fence quarter_$index exists"
    continue
  }
  set members 0
  set astray 0
  foreach inst [$group getInsts] {
    incr members
    set box [$inst getBBox]
    if {[quarter_of $inst] != $index || [$box xMin] < $spine_x0 || [$box xMax] > $spine_x1} {
      incr astray
    }
  }
  check {$members > 0 && $astray == 0} "quarter $index: multiplexers and count FIFO in the spine beside u_tile_$index ($members cells, $astray astray)"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp $count_fifo_regexp [$inst getName] -> index]} {
    check {[quarter_of $inst] == $index} "[$inst getName] beside u_tile_$index"
  }
}

# The matcher's registers have their centre within a tenth of the die of
# its centre, and the register block's registers lie in the spine's
# southern fifth.
proc registers_of {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
set x 0.0
set y 0.0
set matcher [registers_of u_spine.u_matcher.]
foreach inst $matcher {
  set box [$inst getBBox]
  set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set count [llength $matcher]
set offset [um [expr {hypot($x / max($count, 1) - $middle_x, $y / max($count, 1) - $middle_y)}]]
check {$count > 0 && $offset <= [um [$die dy]] / 10} [format "matcher at the die centre (%d registers, %.1f um off)" $count $offset]

set south_end [expr {[$die yMin] + [$die dy] / 5}]
set registers [registers_of u_spine.u_regs.]
set astray 0
foreach inst $registers {
  if {[[$inst getBBox] yMax] > $south_end} {
    incr astray
  }
}
check {[llength $registers] > 0 && $astray == 0} \
  "register block at the south end ([llength $registers] registers, $astray above [format %.1f [um $south_end]] um)"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Port P belongs to tile P/2, and its pins stand on that tile's outer edge
# within the tile's height. The rest gather at the south-west corner.
set corner [expr {round(($core_margin + $corner_pin_span + 1.0) * $dbu)}]
set astray {}
set corner_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[regexp {^(ing|egr)(\d)_} $name -> kind port]} {
    lassign [dict get $tile_box u_tile_[expr {$port / 2}]] x0 y0 x1 y1
    set edge_x [expr {$port < 4 ? [$die xMin] : [$die xMax]}]
    set ok [expr {abs($x - $edge_x) <= 100 && $y >= $y0 && $y <= $y1}]
  } else {
    set ok [expr {$x < [$die xMin] + $corner && $y < [$die yMin] + $corner}]
    incr corner_count
  }
  if {!$ok} {
    lappend astray $name
  }
}
check {[llength $astray] == 0} "port pins on their tile's outer edge, $corner_count others at the south-west corner ([lrange $astray 0 4])"

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
check {$max_routing_layer eq $top_layer} "settings: signals up to $max_routing_layer ($top_layer)"
set straps {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set straps [[$wire getTechLayer] getName] 1
      }
    }
  }
}
set missing {}
foreach layer $mesh_layers {
  if {![dict exists $straps $layer]} {
    lappend missing $layer
  }
}
check {[llength $missing] == 0} "supply mesh on [join $mesh_layers {, }] (missing: $missing)"

set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high
      break
    }
  }
}
check {$high == 0} "no signal wire above $top_layer ($high nets)"

puts "check_floorplan_fab: $failures failed"
if {$failures} {
  exit 1
}
