# =============================================================================
# cts_fab.tcl  Top clock trunk, spine tree and branch balance
# =============================================================================
source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/scripts/clock_balance_fab.tcl
read_corners
# The placed tile's abstract: its own slow view, and the fast view that
# make fab-tile-views writes.
read_liberty -corner slow $out_dir/../bargello_tile/abstract/bargello_tile.lib
read_liberty -corner fast $out_dir/tile_views/abstract/bargello_tile_FF.lib
read_db $out_dir/placed.odb
set_estimates
read_constraints func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $clock_port] getNet]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc add_buffer {master_name name x y input} {
  global block dbu
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------
set tile_pins {}
set spine_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] getName] in $hard_blocks} {
    lappend tile_pins $iterm
  } else {
    lappend spine_sinks $iterm
  }
}
puts "cts_fab: [llength $tile_pins] tile clock pins, [llength $spine_sinks] spine clock pins"

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------
# The trunk ends on the spine's centre line, level with the mean of the
# tile clock pins, which meet there after mirroring.
set spine_x0 0
set spine_x1 [[$block getDieArea] xMax]
set pin_y 0
foreach iterm $tile_pins {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set pin_y [expr {$pin_y + $y}]
  if {[$box xMax] < [[$block getDieArea] xMax] / 2} {
    set spine_x0 [expr {max($spine_x0, [$box xMax])}]
  } else {
    set spine_x1 [expr {min($spine_x1, [$box xMin])}]
  }
}
set centre_x [um [expr {($spine_x0 + $spine_x1) / 2}]]
set centre_y [um [expr {$pin_y / [llength $tile_pins]}]]
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

set points {}
set length [expr {($centre_x - $port_x) + ($centre_y - $trunk_channel_y)}]
set count [expr {int(ceil($length / $trunk_step))}]
for {set i 1} {$i <= $count} {incr i} {
  set along [expr {$length * $i / $count}]
  if {$along <= $centre_x - $port_x} {
    lappend points [list [expr {$port_x + $along}] $trunk_channel_y]
  } else {
    lappend points [list $centre_x [expr {$trunk_channel_y + $along - ($centre_x - $port_x)}]]
  }
}

set net $clock_net
set index 0
foreach point $points {
  set net [add_buffer $trunk_buffer clk_trunk_$index {*}$point $net]
  incr index
}
set centre_net $net
puts [format "cts_fab: trunk of %d buffers, %.1f um from (%.1f, 0) to (%.1f, %.1f)" \
  $count $length $port_x $centre_x $centre_y]

# -----------------------------------------------------------------------------
# Tile branches and spine root
# -----------------------------------------------------------------------------
# Each tile's branch buffer stands beside its clock pin, in the strip
# between the tile's halo and the spine.
set tile_nets {}
foreach iterm $tile_pins {
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found x y
  set side [expr {$x < $centre_x * $dbu ? 1.2 : -1.2}]
  $iterm disconnect
  set branch [add_buffer $branch_buffer clk_branch_$name [expr {[um $x] + $side}] [um $y] $centre_net]
  $iterm connect $branch
  dict set tile_nets $name $branch
}

set spine_net [add_buffer $clock_root_buffer clk_spine [expr {$centre_x + 1.0}] $centre_y $centre_net]
foreach iterm $spine_sinks {
  $iterm disconnect
  $iterm connect $spine_net
}

# The tree builder gives a gated net a tree only if it is listed.
set tree_nets [list [$spine_net getName]]
foreach iterm [$spine_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
puts "cts_fab: spine tree over [llength $tree_nets] nets"

# Names are joined by hand, since a name with escaped brackets would keep
# its list braces.
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets

set_placement_padding -global -left 0 -right 0
detailed_placement
global_connect

# -----------------------------------------------------------------------------
# Branch balance
# -----------------------------------------------------------------------------
# A tile's registers are clocked at its pin's arrival plus its own
# insertion. Delay buffers go ahead of the spine root, or of every tile
# branch, until the spine's mean arrival is within 10 ps of the tiles'.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints func

proc branch_offset {} {
  global tile_pins
  lassign [tile_figures] stage figures
  set spine [dict get [clock_arrivals clk] slow]
  set tiles 0.0
  foreach iterm $tile_pins {
    set tiles [expr {$tiles + [tile_pin_arrival [[$iterm getInst] getName]/clk slow]}]
  }
  set tiles [expr {$tiles / [llength $tile_pins] + [lindex [dict get $figures slow] 1]}]
  return [expr {$tiles - [lindex $spine 1]}]
}

# A tile view written before the tile's clock tree loads its clock pin with
# the whole unbuffered net (1.8 pF on the placed abstract), and no delay
# chain can balance that.
set offset [branch_offset]
if {abs($offset) > 400.0} {
  error [format "cts_fab: tiles clocked %.1f ps after the spine's mean; the tile view has no clock tree" $offset]
}

set spine_root [$block findInst clk_spine]
for {set step 0} {$step < 30} {incr step} {
  set offset [branch_offset]
  puts [format "cts_fab: tiles clocked %.1f ps after the spine's mean" $offset]
  if {abs($offset) <= 10.0} {
    break
  }
  if {$offset > 0} {
    set input [[$spine_root findITerm A] getNet]
    [$spine_root findITerm A] disconnect
    lassign [$spine_root getLocation] x y
    set delayed [add_buffer $delay_buffer clk_spine_delay_$step [um $x] [um $y] $input]
    [$spine_root findITerm A] connect $delayed
  } else {
    dict for {name net} $tile_nets {
      set branch [$block findInst clk_branch_$name]
      set input [[$branch findITerm A] getNet]
      [$branch findITerm A] disconnect
      lassign [$branch getLocation] x y
      set delayed [add_buffer $delay_buffer clk_branch_delay_${name}_$step [um $x] [um $y] $input]
      [$branch findITerm A] connect $delayed
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
global_connect

# -----------------------------------------------------------------------------
# Timing repair at the slow and fast corners
# -----------------------------------------------------------------------------
read_constraints func
estimate_parasitics -placement
report_corners cts_built
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_hold_free_scan $hold_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
report_corners cts
report_clock_arrivals cts $clock_port
report_clock_balance
write_db $out_dir/cts.odb
