# =============================================================================
# floorplan_bargello_fab.tcl  Tiles, spine fences, macros and top pins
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
# place_macro moves a mirrored copy onto the tracks, up to half a row pair,
# so the two tiles of a column stand a gap apart to avoid an overlap.
set north_y [on_grid [expr {$south_y + $tile_height + $tile_gap}] [expr {2 * $row_height}] $core_y0]

foreach name $tile_names orient $tile_orients x [list $west_x $west_x $east_x $east_x] \
    y [list $south_y $north_y $south_y $north_y] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

set spine_x0 [on_grid [expr {$west_x + $tile_width + $spine_gap}] $site_width $core_x0]
set spine_x1 [on_grid [expr {$east_x - $spine_gap}] $site_width $core_x0]
set middle_x [expr {($spine_x0 + $spine_x1) / 2.0}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
puts [format "floorplan: spine %.3f to %.3f um, %.2f um wide" $spine_x0 $spine_x1 [expr {$spine_x1 - $spine_x0}]]

# -----------------------------------------------------------------------------
# Count FIFO macros
# -----------------------------------------------------------------------------
# Each tile's count FIFO stands in that tile's spine quarter, against the
# free lane, which leaves the spine's edges to the station registers. Its
# pins face the tile that pops it.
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
  set band_y [expr {$tile_index % 2 ? $north_y : $south_y}]
  set y [on_grid [expr {$band_y + ($tile_height - $height) / 2.0}] [expr {2 * $row_height}] $core_y0]
  if {$tile_index < 2} {
    set x [expr {$middle_x - $spine_lane / 2.0 - $macro_halo - $width}]
    set orient R0
  } else {
    set x [expr {$middle_x + $spine_lane / 2.0 + $macro_halo}]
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
# Spine fences
# -----------------------------------------------------------------------------
# Flops are sorted by name. Logic from synthesis has no hierarchical name,
# so each gate joins the fence of the first tile input, flop or macro that
# its output cone was traced back from. The output multiplexers are traced
# first, from the link inputs of the tile they feed.
proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [[$inst getMaster] getName]]
}

set fence_of {}
proc claim_cone {fence iterms} {
  global fence_of
  set count 0
  for {set i 0} {$i < [llength $iterms]} {incr i} {
    set net [[lindex $iterms $i] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [dict exists $fence_of $name]} {
      continue
    }
    if {[is_register $inst]} {
      # The select registers of an output belong with its multiplexers.
      if {[regexp {u_crossbar_\d\.route} $name]} {
        dict set fence_of $name $fence
        incr count
      }
      continue
    }
    dict set fence_of $name $fence
    incr count
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend iterms $input
      }
    }
  }
  return $count
}

proc data_inputs {insts} {
  set iterms {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

# station[k] of every plane holds global input k/32, which tile k/64 sends
# and the buffers that fan a station bit out to the eight outputs stay with it
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {u_crossbar_\d\.station\\?\[(\d+)\\?\]} $name -> bit]} {
    continue
  }
  set fence quarter_[expr {$bit / 64}]
  dict set fence_of $name $fence
  set stages [list $inst]
  for {set i 0} {$i < [llength $stages]} {incr i} {
    foreach output [[lindex $stages $i] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        set stage [$load getInst]
        if {[$load isInputSignal] && [regexp {^(BUF|HB)} [[$stage getMaster] getName]] \
            && ![dict exists $fence_of [$stage getName]]} {
          dict set fence_of [$stage getName] $fence
          lappend stages $stage
        }
      }
    }
  }
}

foreach index {0 1 2 3} {
  set tile_inst [$block findInst [lindex $tile_names $index]]
  set link_inputs {}
  foreach iterm [$tile_inst getITerms] {
    if {[string match link_in* [[$iterm getMTerm] getName]]} {
      lappend link_inputs $iterm
    }
  }
  claim_cone quarter_$index $link_inputs
}

set seeds {quarter_0 {} quarter_1 {} quarter_2 {} quarter_3 {} registers {}}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp "$count_fifo_regexp" $name -> index]} {
    set fence quarter_$index
  } elseif {[string match u_spine.u_regs.* $name]} {
    set fence registers
  } else {
    continue
  }
  if {![[$inst getMaster] isBlock] && ![dict exists $fence_of $name]} {
    dict set fence_of $name $fence
  }
  dict lappend seeds $fence $inst
}
dict for {fence insts} $seeds {
  claim_cone $fence [data_inputs $insts]
}

# Boxes on the site and row grid
set row_step [expr {2 * $row_height}]
set south_top [on_grid [expr {$core_y0 + $register_height}] $row_step $core_y0]
set centre_bottom [on_grid [expr {$middle_y - $matcher_height / 2.0}] $row_step $core_y0]
set centre_top [on_grid [expr {$middle_y + $matcher_height / 2.0}] $row_step $core_y0]
set quarter_bottom [expr {$south_top + $fence_gap}]
set quarter_top [expr {$centre_bottom - $fence_gap}]
set lane_west [on_grid [expr {$middle_x - $spine_lane / 2.0}] $site_width $core_x0]
set lane_east [on_grid [expr {$middle_x + $spine_lane / 2.0}] $site_width $core_x0]
set edge_west [on_grid [expr {$spine_x0 + $fence_gap}] $site_width $core_x0]
set edge_east [on_grid [expr {$spine_x1 - $fence_gap}] $site_width $core_x0]

# The matcher gets no fence: the quarters leave it the centre band of the
# spine, which also holds the buffers of the long station nets. Free strips
# between the fences and along the tile edges keep every cell outside a
# fence within 13 um of a free site, inside the legalizer's reach of 27 um.
set boxes [dict create \
  registers [list $edge_west $core_y0 $lane_west $south_top $lane_east $core_y0 $edge_east $south_top] \
  quarter_0 [list $edge_west $quarter_bottom $lane_west $quarter_top] \
  quarter_1 [list $edge_west [expr {$centre_top + $fence_gap}] $lane_west $core_y1] \
  quarter_2 [list $lane_east $quarter_bottom $edge_east $quarter_top] \
  quarter_3 [list $lane_east [expr {$centre_top + $fence_gap}] $edge_east $core_y1]]

# Each count FIFO is cut out of its quarter. The global placer takes a
# region's whole box as free ground, so it spread the quarter's cells over
# the macro, and legalization then piled them at up to 96% density beside
# it, where two thirds of the router's markers lay (run fab-09).
proc cut_out {box hole} {
  lassign $box x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
    return $box
  }
  set pieces {}
  if {$hy0 > $y0} {
    lappend pieces $x0 $y0 $x1 $hy0
  }
  if {$hy1 < $y1} {
    lappend pieces $x0 $hy1 $x1 $y1
  }
  set band_y0 [expr {max($y0, $hy0)}]
  set band_y1 [expr {min($y1, $hy1)}]
  if {$hx0 > $x0} {
    lappend pieces $x0 $band_y0 $hx0 $band_y1
  }
  if {$hx1 < $x1} {
    lappend pieces $hx1 $band_y0 $x1 $band_y1
  }
  return $pieces
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp $count_fifo_regexp [$inst getName] -> index]} {
    continue
  }
  set bbox [$inst getBBox]
  set hole [list \
    [on_grid [expr {[$bbox xMin] / double($dbu) - $macro_halo}] $site_width $core_x0] \
    [on_grid [expr {[$bbox yMin] / double($dbu) - $macro_halo}] $row_step $core_y0] \
    [on_grid [expr {[$bbox xMax] / double($dbu) + $macro_halo}] $site_width $core_x0] \
    [on_grid [expr {[$bbox yMax] / double($dbu) + $macro_halo}] $row_step $core_y0]]
  dict set boxes quarter_$index [cut_out [dict get $boxes quarter_$index] $hole]
}

set area_of {}
dict for {name fence} $fence_of {
  set master [[$block findInst $name] getMaster]
  dict incr area_of $fence [expr {[$master getWidth] * [$master getHeight]}]
}

dict for {fence box} $boxes {
  if {$fence_type eq "NONE"} {
    break
  }
  set region [odb::dbRegion_create $block $fence]
  $region setRegionType $fence_type
  set box_area 0.0
  foreach {x0 y0 x1 y1} $box {
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set box_area [expr {$box_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set group [odb::dbGroup_create $region $fence]
  set count 0
  dict for {name member} $fence_of {
    if {$member eq $fence} {
      $group addInst [$block findInst $name]
      incr count
    }
  }
  set cell_area [expr {[dict get $area_of $fence] / double($dbu * $dbu)}]
  set xs {}
  set ys {}
  foreach {x0 y0 x1 y1} $box {
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  puts [format "floorplan: fence %-9s %7.2f %7.2f %7.2f %7.2f  %d boxes  %6d cells  %7.1f um2  %4.1f%%" \
    $fence [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] \
    [expr {[llength $box] / 4}] $count $cell_area [expr {100.0 * $cell_area / $box_area}]]
}
set free 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $fence_of [$inst getName]]} {
    incr free
  }
}
puts "floorplan: $free cells outside the fences"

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
