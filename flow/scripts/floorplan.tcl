# =============================================================================
# floorplan.tcl  Outline, scan flops, macros, pins and taps
# =============================================================================
source flow/scripts/load.tcl
source flow/scripts/scan.tcl

read_physical
read_timing
read_verilog $out_dir/synth.v
link_design $design
read_constraints func

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# Until RTL freeze the tile's core is sized from the synthesized cell area
# and the macros at the target utilization, as a rectangle of the set aspect
# ratio. The top is sized around its tiles.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: synthesized cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
if {[llength $die_size]} {
  lassign $die_size die_width die_height
} elseif {[llength $hard_blocks]} {
  # Top: a port buffer channel, two tiles and a gap each side of the spine
  # across, the south channel and two tiles up.
  set tile [[ord::get_db] findMaster [lindex $hard_blocks 0]]
  set tile_width [expr {[$tile getWidth] / double($dbu)}]
  set tile_height [expr {[$tile getHeight] / double($dbu)}]
  set die_width [snap [expr {2 * ($core_margin + $port_channel + $tile_width + $spine_gap) + $spine_width}] \
    [expr {8 * $site_width}]]
  set die_height [snap [expr {2 * $core_margin + $south_channel + 2 * $tile_height + $north_margin}] \
    [expr {2 * $row_height}]]
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_width [expr {sqrt($core_area / $core_aspect)}]
  set die_width [snap [expr {$core_width + 2 * $core_margin}] [expr {8 * $site_width}]]
  set die_height [snap [expr {$core_aspect * $core_width + 2 * $core_margin}] [expr {2 * $row_height}]]
}
set core [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

set core_box [$block getCoreArea]
set core_area [expr {[$core_box dx] * [$core_box dy] / double($dbu * $dbu)}]
set figures [open $out_dir/floorplan.figures w]
puts $figures [format "die_width %.3f\ndie_height %.3f\ncore_area %.1f" $die_width $die_height $core_area]
puts $figures [format "cell_area %.1f\nmacro_area %.1f" $cell_area $macro_area]
puts $figures [format "utilization %.4f" [expr {($cell_area + $macro_area) / $core_area}]]
close $figures

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
scan_replace

# -----------------------------------------------------------------------------
# Macros and pins
# -----------------------------------------------------------------------------
source flow/scripts/floorplan_$level.tcl

# -----------------------------------------------------------------------------
# Tie cells
# -----------------------------------------------------------------------------
# One tie cell a load, placed beside it, so no tie net crosses the block.
set primary [string map {VT {}} [lindex $vt_list 0]]
foreach {cell port} [list TIEHIx1_ASAP7_75t_$primary H TIELOx1_ASAP7_75t_$primary L] {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  repair_tie_fanout -separation 0.5 [get_name [get_property $lib_cell library]]/$cell/$port
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
# Rows inside a macro's halo are cut, which keeps cells off its edges.
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

write_db $out_dir/floorplan.odb
