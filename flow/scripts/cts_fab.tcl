# =============================================================================
# cts_fab.tcl  Top clock trunk, spine tree and branch balance
# =============================================================================
source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/scripts/clock_balance_fab.tcl
source flow/scripts/scan_ports.tcl
read_corners
read_db $out_dir/placed.odb
set_estimates
# The clock wires are estimated on M5 at the fitted layer values that the
# global route stage uses (route_layer_rc), not the platform's: on those,
# fab-29's tree stage balanced the tiles with the spine, and global routing
# then clocked the spine's registers 55 ps later and the tiles' pins 24 ps.
if {[info exists route_layer_rc]} {
  foreach {layer resistance capacitance} $route_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -clock -layer M5
}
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
# Fanout buffers of long spine nets
# -----------------------------------------------------------------------------
# The placer leaves the buffer that fans a station bit out along the spine
# at one end of its loads, beside the station, since wire length does not
# see where a driver sits in the box (fab-10: 915 of 951 such buffers
# within a fifth of the span from one end, and 248 pins over the slew
# limit). Each moves to the median of its loads and leaves its fence, so
# that it drives two half-length branches.
#
# Where the loads lie in two groups with a gap of at least fanout_split_gap
# (um) between them along x or y, the median sits in one group and the
# buffer still drives the whole gap (fab-13: net _09217_, four multiplexers
# at y = 170 um and four at y = 67 to 71 um, 378 ps on the routed top). The
# buffer then goes to the median of the group nearer its own driver, and a
# second buffer at the far group's centroid takes the far group's loads
# from its output: of the level's fanout_split_size where it sets one, in
# the station buffer's Vt, else of the station buffer's master. The global
# route stage's repairs size it up where slew or setup need it.

# Largest gap between neighbouring values of a list: {gap cut}, where the
# values below cut lie on one side of the gap.
proc largest_gap {values} {
  set sorted [lsort -integer $values]
  set best 0
  set cut 0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i] - [lindex $sorted [expr {$i - 1}]]}]
    if {$gap > $best} {
      set best $gap
      set cut [lindex $sorted $i]
    }
  }
  return [list $best $cut]
}

proc median_of {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# The location of the driver of a net: an instance output or a port.
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return {}
}

set moved 0
set splits {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < $fanout_min_loads} {
    continue
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span < $fanout_min_span * $dbu} {
    continue
  }
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group removeInst $inst
  }
  lassign [largest_gap $xs] gap_x cut_x
  lassign [largest_gap $ys] gap_y cut_y
  if {$gap_x >= $gap_y} {
    set axis 1
    set gap $gap_x
    set cut $cut_x
  } else {
    set axis 2
    set gap $gap_y
    set cut $cut_y
  }
  set input_net [[$inst findITerm A] getNet]
  set source {}
  if {$input_net ne "NULL"} {
    set source [driver_location $input_net]
  }
  if {$gap < $fanout_split_gap * $dbu || $source eq {}} {
    $inst setLocation [median_of $xs] [median_of $ys]
    incr moved
    continue
  }
  set low {}
  set high {}
  foreach load $loads {
    if {[lindex $load $axis] < $cut} {
      lappend low $load
    } else {
      lappend high $load
    }
  }
  # The group whose centroid lies nearer the buffer's driver stays on it.
  set distance {}
  foreach side [list $low $high] {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $side {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set cx [expr {$sum_x / [llength $side]}]
    set cy [expr {$sum_y / [llength $side]}]
    lappend distance [expr {abs($cx - [lindex $source 0]) + abs($cy - [lindex $source 1])}] $cx $cy
  }
  if {[lindex $distance 0] <= [lindex $distance 3]} {
    set near $low
    set far $high
    set far_centre [lrange $distance 4 5]
  } else {
    set near $high
    set far $low
    set far_centre [lrange $distance 1 2]
  }
  set near_xs {}
  set near_ys {}
  foreach load $near {
    lappend near_xs [lindex $load 1]
    lappend near_ys [lindex $load 2]
  }
  $inst setLocation [median_of $near_xs] [median_of $near_ys]
  incr moved
  lappend splits [list $inst $far $far_centre]
}
puts "cts_fab: $moved fanout buffers moved to the median of their loads,\
  [llength $splits] of them with a far group"

# The far groups' buffers. A load whose name the timer does not give back
# as the same pin leaves its net unsplit, and is counted.
set split_index 0
set split_skipped 0
foreach split $splits {
  lassign $split inst far far_centre
  set pins {}
  foreach load $far {
    set iterm [lindex $load 0]
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1 || [sta::sta_to_db_pin $pin] ne $iterm} {
      set pins {}
      break
    }
    lappend pins $pin
  }
  if {$pins eq {}} {
    incr split_skipped
    continue
  }
  set master [[$inst getMaster] getName]
  if {[info exists fanout_split_size]} {
    regsub {^BUF[^_]*} $master $fanout_split_size master
  }
  insert_buffer -buffer_cell $master -load_pins $pins \
    -location [list [um [lindex $far_centre 0]] [um [lindex $far_centre 1]]] \
    -buffer_name fanout_split_$split_index -net_name fanout_split_net_$split_index
  incr split_index
}
puts "cts_fab: $split_index far groups on buffers of their own, $split_skipped left whole\
  (load not found by name)"

# -----------------------------------------------------------------------------
# Scan port buffers
# -----------------------------------------------------------------------------
# The spine's chain ports that meet a flop or logic directly get their
# buffer here (scan_ports.tcl), legalized with the moves above.
scan_port_buffers $scan_in_base $scan_chains [string map {VT {}} [lindex $vt_list 0]]
detailed_placement

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------
# The count FIFO register files' clock pins are taken off the net: the tree
# builder would give them a tree of their own, clocked 90 ps before the
# flops that write them (rehearsal of run fab-09). They are hung on the
# spine's register tree once it stands.
set tile_pins {}
set spine_sinks {}
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set master [[[$iterm getInst] getMaster] getName]
  if {$master in $hard_blocks} {
    lappend tile_pins $iterm
  } elseif {$master in $blackbox_libs && [[$iterm getMTerm] getName] in $macro_clock_pins} {
    $iterm disconnect
    lappend macro_pins $iterm
  } else {
    lappend spine_sinks $iterm
  }
}
puts "cts_fab: [llength $tile_pins] tile clock pins, [llength $spine_sinks] spine clock pins,\
  [llength $macro_pins] macro clock pins taken off"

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

# The spine's clock gates hang from a root of their own, so that the gated
# registers, which sit one gate and a subtree deeper, can be clocked as
# early as the free ones (run fab-09 rehearsal: 150 ps later on one root).
set spine_net [add_buffer $clock_root_buffer clk_spine [expr {$centre_x + 1.0}] $centre_y $centre_net]
set gates_net [add_buffer $clock_root_buffer clk_gates [expr {$centre_x - 1.0}] $centre_y $centre_net]
set gated_nets {}
set gated_sinks {}
foreach iterm $spine_sinks {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect $gates_net
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend gated_nets [$gated getName]
      foreach sink [$gated getITerms] {
        if {[$sink isInputSignal]} {
          dict set gated_sinks [[$sink getInst] getName] 1
        }
      }
    }
  } else {
    $iterm connect $spine_net
  }
}
set tree_nets [list [$spine_net getName] [$gates_net getName] {*}$gated_nets]
puts "cts_fab: spine tree over [llength $tree_nets] nets, [dict size $gated_sinks] gated sinks"

# Names are joined by hand, since a name with escaped brackets would keep
# its list braces.
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets

# -----------------------------------------------------------------------------
# Register file clocks onto the spine's tree
# -----------------------------------------------------------------------------
# As in the tile (cts.tcl): each macro gets a buffer beside its clock pins,
# fed from the tree macro_clock_levels buffers above the flops of its
# nearest free leaf.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set leaves {}
foreach iterm [$block getITerms] {
  set inst [$iterm getInst]
  if {![string match SDFH* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
    continue
  }
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "NULL" || [dict exists $leaves [$driver getName]] || [dict exists $gated_sinks [$inst getName]]
      || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  dict set leaves [$driver getName] $driver
}
puts "cts_fab: [dict size $leaves] free leaf buffers"

set macros {}
foreach iterm $macro_pins {
  dict lappend macros [[$iterm getInst] getName] $iterm
}
set index 0
dict for {name iterms} $macros {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance 0
  dict for {leaf_name leaf} $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "cts_fab: no free leaf buffer for $name"
  }
  set feed [[$best findITerm A] getNet]
  for {set level 1} {$level < $macro_clock_levels} {incr level} {
    set parent [net_driver $feed]
    if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} {
      break
    }
    set feed [[$parent findITerm A] getNet]
  }
  set pins {}
  foreach iterm $iterms {
    $iterm connect $feed
    set pin [[$iterm getMTerm] getName]
    lappend pins {*}[get_pins -of_objects [get_cells $name] -filter "name == $pin"]
  }
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pins \
    -location [list [um $pin_x] [um $pin_y]] \
    -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
  puts [format "cts_fab: %s clocked from %s" $name [$feed getName]]
  incr index
}

set_placement_padding -global -left 0 -right 0
detailed_placement
global_connect

# -----------------------------------------------------------------------------
# Branch balance
# -----------------------------------------------------------------------------
# Three groups of registers: the tiles' (each at its pin's arrival plus the
# tile's own mean insertion), the spine's free registers and the spine's
# gated ones, each with a root: the tile branch buffers, clk_spine and
# clk_gates. A delay buffer goes ahead of the root of every group whose mean
# arrival at the slow corner is more than balance_tolerance ps before the
# latest group's, until none is. Delays only grow, so the loop ends.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints func

proc group_means {} {
  global tile_pins gated_sinks
  # measure propagates the clock, which the tile pin arrivals need
  lassign [::clock_arrival::measure clk] name pins means
  lassign [tile_figures] stage figures
  set tiles 0.0
  foreach iterm $tile_pins {
    set tiles [expr {$tiles + [tile_pin_arrival [[$iterm getInst] getName]/clk slow]}]
  }
  set tiles [expr {$tiles / [llength $tile_pins] + [lindex [dict get $figures slow] 1]}]
  set sums {free 0.0 gated 0.0}
  set counts {free 0 gated 0}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set group [expr {[dict exists $gated_sinks [$inst getName]] ? "gated" : "free"}]
    dict set sums $group [expr {[dict get $sums $group] + [sta::time_sta_ui [dict get $corners slow]]}]
    dict incr counts $group
  }
  set result [dict create tiles $tiles]
  foreach group {free gated} {
    if {[dict get $counts $group] == 0} {
      error "cts_fab: no $group spine registers found"
    }
    dict set result $group [expr {[dict get $sums $group] / [dict get $counts $group]}]
  }
  return $result
}

# A tile view written before the tile's clock tree loads its clock pin with
# the whole unbuffered net (1.8 pF on the placed abstract), and no delay
# chain can balance that.
set means [group_means]
if {abs([dict get $means tiles] - [dict get $means free]) > 400.0} {
  error [format "cts_fab: tiles clocked %.1f ps after the spine's mean; the tile view has no clock tree" \
    [expr {[dict get $means tiles] - [dict get $means free]}]]
}

proc delay_root {inst_name tag} {
  global block delay_buffer
  set root [$block findInst $inst_name]
  set input [[$root findITerm A] getNet]
  [$root findITerm A] disconnect
  lassign [$root getLocation] x y
  set delayed [add_buffer $delay_buffer clk_delay_$tag [um $x] [um $y] $input]
  [$root findITerm A] connect $delayed
}

set converged 0
for {set step 0} {$step < 40} {incr step} {
  set means [group_means]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  puts [format "cts_fab: step %d, mean arrival tiles %.1f, free %.1f, gated %.1f ps" $step \
    [dict get $means tiles] [dict get $means free] [dict get $means gated]]
  set moved 0
  dict for {group mean} $means {
    if {$mean >= $latest - $balance_tolerance} {
      continue
    }
    set moved 1
    if {$group eq "tiles"} {
      dict for {name net} $tile_nets {
        delay_root clk_branch_$name ${name}_$step
      }
    } else {
      delay_root [dict get {free clk_spine gated clk_gates} $group] ${group}_$step
    }
  }
  if {!$moved} {
    set converged 1
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
if {!$converged} {
  error "cts_fab: branch balance did not converge in 40 steps"
}
global_connect

# -----------------------------------------------------------------------------
# Early clock gates and tiles
# -----------------------------------------------------------------------------
# The balance above goes by the groups' means. Where the level sets
# gate_window (ps), each clock gate or tile whose earliest register comes
# more than that before the latest register gets delay cells ahead of it
# (gate_balance.tcl), on placement estimates that are made again after each
# round.
if {[info exists gate_window]} {
  source flow/scripts/gate_balance.tcl
  balance_early_gates $gate_window $gate_guard $delay_buffer $gate_delay_max {estimate_parasitics -placement} clk_gate_delay
  detailed_placement
  global_connect
}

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
