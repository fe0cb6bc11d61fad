# =============================================================================
# spine_midline.tcl  Global route of the top, tracks at the spine midline
# =============================================================================
source flow/scripts/load.tcl
set odb [expr {[info exists ::env(FLOW_ODB)] ? $::env(FLOW_ODB) : "placed.odb"}]
load_stage $odb

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
set adjustment 0.25
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $adjustment
global_route -allow_congestion -verbose -guide_file $out_dir/spine_midline.guide \
  -congestion_report_file $out_dir/spine_midline_congestion.rpt

# -----------------------------------------------------------------------------
# Cut through the spine
# -----------------------------------------------------------------------------
# The cut runs across the spine at half the die height. Demand is the number
# of nets whose guide on a layer spans the cut. Supply is the layer's tracks
# between the tile columns, less those a supply strap covers, less the
# router's adjustment.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set cut_y [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_x0 [$die xMax]
set spine_x1 [$die xMin]
foreach name $tile_names {
  set box [[$block findInst $name] getBBox]
  if {[$box xMax] < ([$die xMin] + [$die xMax]) / 2} {
    set spine_x0 [expr {min($spine_x0, [$box xMax])}]
  } else {
    set spine_x1 [expr {max($spine_x1, [$box xMin])}]
  }
}

set bin [expr {round(10.0 * $dbu)}]
set layers {M5 M7}
set demand {}
set file [open $out_dir/spine_midline.guide]
set net ""
while {[gets $file line] >= 0} {
  if {$line eq "(" || $line eq ")"} {
    continue
  }
  set fields [split [string trim $line]]
  if {[llength $fields] == 1} {
    set net $line
    set seen {}
    continue
  }
  lassign $fields x0 y0 x1 y1 layer
  if {$layer ni $layers || $y0 >= $cut_y || $y1 <= $cut_y || $x1 <= $spine_x0 || $x0 >= $spine_x1} {
    continue
  }
  set column [expr {(($x0 + $x1) / 2 - $spine_x0) / $bin}]
  if {![dict exists $seen $layer,$column]} {
    dict set seen $layer,$column 1
    dict incr demand $layer,$column
    dict incr demand $layer
  }
}
close $file

proc covered {x layer} {
  global straps
  foreach {x0 x1} [dict get $straps $layer] {
    if {$x >= $x0 && $x <= $x1} {
      return 1
    }
  }
  return 0
}

set tech [ord::get_db_tech]
set straps {}
foreach layer $layers {
  set tech_layer [$tech findLayer $layer]
  set clearance [expr {[$tech_layer getSpacing] + [$tech_layer getWidth] / 2}]
  dict set straps $layer {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer && [$wire yMin] < $cut_y && [$wire yMax] > $cut_y} {
          dict lappend straps $layer [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]
        }
      }
    }
  }
}

set report [open $out_dir/spine_midline.rpt w]
puts $report [format "cut at y = %.2f um across the spine, x = %.2f to %.2f um, adjustment %.2f" \
  [expr {$cut_y / double($dbu)}] [expr {$spine_x0 / double($dbu)}] [expr {$spine_x1 / double($dbu)}] $adjustment]
puts $report [format "%-6s %-15s %8s %8s %8s %8s %9s" layer columns tracks straps supply demand overflow]
set columns [expr {int(ceil(($spine_x1 - $spine_x0) / double($bin)))}]
foreach layer $layers {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set tracks_x [$grid getGridX]
  for {set column -1} {$column < $columns} {incr column} {
    if {$column < 0} {
      set x0 $spine_x0
      set x1 $spine_x1
      set key $layer
      set label "whole spine"
    } else {
      set x0 [expr {$spine_x0 + $column * $bin}]
      set x1 [expr {min($spine_x1, $x0 + $bin)}]
      set key $layer,$column
      set label [format "%.0f-%.0f um" [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
    }
    set tracks 0
    set blocked 0
    foreach x $tracks_x {
      if {$x >= $x0 && $x < $x1} {
        incr tracks
        incr blocked [covered $x $layer]
      }
    }
    set supply [expr {int(($tracks - $blocked) * (1.0 - $adjustment))}]
    set used [expr {[dict exists $demand $key] ? [dict get $demand $key] : 0}]
    puts $report [format "%-6s %-15s %8d %8d %8d %8d %9d" $layer $label $tracks $blocked $supply $used \
      [expr {max(0, $used - $supply)}]]
  }
}
close $report
puts [exec cat $out_dir/spine_midline.rpt]
