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
# Both outlines are fixed in the level settings.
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

if {[llength $die_size] != 2} {
  error "floorplan: die_size of $level is not set"
}
lassign $die_size die_width die_height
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
