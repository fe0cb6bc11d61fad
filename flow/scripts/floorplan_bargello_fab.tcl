# =============================================================================
# floorplan_bargello_fab.tcl  Tiles, spine macros and top pins
# =============================================================================
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set core_y1 [expr {[$core_box yMax] / double($dbu)}]

proc on_grid {value step origin} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------
# Tile t serves ports 2t and 2t+1: tile 0 south-west, 1 north-west, 2
# south-east, 3 north-east, each mirrored so its spine edge faces the spine
# and its clock pin comes to the die centre.
set tile [[ord::get_db] findMaster [lindex $hard_blocks 0]]
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]
set west_x [on_grid [expr {$core_x0 + $port_channel}] $site_width $core_x0]
set east_x [on_grid [expr {$core_x1 - $port_channel - $tile_width}] $site_width $core_x0]
set south_y [on_grid [expr {$core_y0 + $south_channel}] [expr {2 * $row_height}] $core_y0]
# One row pair between the tiles: place_macro moves a mirrored copy onto the
# tracks, and abutted copies can then overlap.
set north_y [on_grid [expr {$south_y + $tile_height + 2 * $row_height}] [expr {2 * $row_height}] $core_y0]

foreach name $tile_names orient $tile_orients x [list $west_x $west_x $east_x $east_x] \
    y [list $south_y $north_y $south_y $north_y] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

set spine_x0 [expr {$west_x + $tile_width + $spine_gap}]
set spine_x1 [expr {$east_x - $spine_gap}]
set middle_x [expr {($spine_x0 + $spine_x1) / 2.0}]

# -----------------------------------------------------------------------------
# Count FIFO macros
# -----------------------------------------------------------------------------
# Each tile's count FIFO sits in the spine quarter beside that tile, near the
# spine's centre line, which leaves the spine's edges to the station
# registers. Its pins face the tile that pops it.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [lsearch $hard_blocks [$master getName]] >= 0} {
    continue
  }
  if {![regexp $count_fifo_regexp [$inst getName] -> tile_index]} {
    error "floorplan: no tile index in [$inst getName]"
  }
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set west [expr {$tile_index < 2}]
  set north [expr {$tile_index % 2}]
  set band_y [expr {$north ? $north_y : $south_y}]
  set y [on_grid [expr {$band_y + ($tile_height - $height) / 2.0}] [expr {2 * $row_height}] $core_y0]
  if {$west} {
    set x [expr {$middle_x - 2.0 - $width}]
    set orient R0
  } else {
    set x [expr {$middle_x + 2.0}]
    set orient MY
  }
  place_macro -macro_name [$inst getName] -location [list [on_grid $x $site_width $core_x0] $y] -orientation $orient
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# A port stream pin faces the tile pin it feeds, on the same track, so that
# its wire and port buffer run straight across the port channel. Clock,
# reset, register port, status and scan pins gather at the south-west
# corner beside the clock tap.
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set streamed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(ing|egr)(\d)_} $name -> kind port]} {
    continue
  }
  set net [$bterm getNet]
  set tile_pin ""
  foreach iterm [$net getITerms] {
    if {[lsearch $hard_blocks [[[$iterm getInst] getMaster] getName]] >= 0} {
      set tile_pin $iterm
      break
    }
  }
  if {$tile_pin eq ""} {
    error "floorplan: port $name reaches no tile"
  }
  lassign [$tile_pin getAvgXY] found x y
  set edge_x [expr {$port < 4 ? 0.0 : $die_width}]
  place_pin -pin_name $name -layer $io_layer_horizontal -location [list $edge_x [expr {$y / double($dbu)}]] \
    -pin_size {0.2 0.024} -force_to_die_boundary
  lappend streamed $name
}

set corner_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $streamed} {
    lappend corner_pins [$bterm getName]
  }
}
set_io_pin_constraint -region bottom:[format "%.2f-%.2f" $core_x0 [expr {$core_x0 + $corner_pin_span}]] \
  -pin_names $corner_pins
place_pins -hor_layers $io_layer_horizontal -ver_layers $io_layer_vertical \
  -min_distance 1 -min_distance_in_tracks
