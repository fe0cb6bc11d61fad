# =============================================================================
# gate_balance.tcl  Early clock gates of a routed top
# =============================================================================
# Sourced by the top's tree stage (gate_window, gate_delay_max and the
# level's delay_buffer) and by the ECO stage of a level that sets
# eco_gate_window, eco_gate_delay_cell and eco_gate_delay_max. A clock gate
# or a tile whose
# earliest register comes more than the window (ps) before the level's
# latest register at the slow corner (the tiles' registers counted as in
# clock_balance_fab.tcl) gets delay cells ahead of it, one a round, until
# none is that early or each early one has the most allowed: ahead
# of a gate's clock pin, or of the input of the buffer that drives a tile's
# clock pin (its branch buffer, cts_fab.tcl).
#
# The top's tree balances its three groups (tiles, free and gated spine
# registers) by their means only. In fab-28 the register block's 20
# counter gates, each over 32 registers two buffers deep, clocked their
# registers from 464 ps at the slow corner after global routing, and the
# matcher's snapshot gate, 456 registers four buffers deep, up to 555 ps:
# 107 ps of skew against the top's 100 ps.
source flow/scripts/gate_trim.tcl
source flow/scripts/clock_balance_fab.tcl

# {latest earliest by_gate} at the slow corner: the latest register of the
# spine and the tiles, the earliest likewise, and for each clock gate
# instance and each tile's clock driver the earliest arrival of its
# registers, keyed by the pin ahead of which a delay cell goes.
proc gate_balance_measure {} {
  global hard_blocks clock_port
  lassign [::clock_arrival::measure $clock_port] name pins means
  lassign [tile_figures] stage figures
  lassign [dict get $figures slow] inside_low inside_mean inside_high
  set latest -1e30
  set earliest 1e30
  set by_gate {}
  foreach block $hard_blocks {
    foreach cell [get_cells -quiet -filter "ref_name == $block" *] {
      set pin [get_pins -of_objects $cell -filter "name == $clock_port"]
      set arrival [tile_pin_arrival [get_full_name $pin] slow]
      set latest [expr {max($latest, $arrival + $inside_high)}]
      set earliest [expr {min($earliest, $arrival + $inside_low)}]
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        error "gate_balance: [get_full_name $pin] has no single driver"
      }
      dict set by_gate "[get_full_name [get_cells -of_objects $driver]]/A" \
        [list [expr {$arrival + $inside_low}] [expr {$arrival + $inside_high}]]
    }
  }
  dict for {pin corners} $pins {
    set time [sta::time_sta_ui [dict get $corners slow]]
    set latest [expr {max($latest, $time)}]
    set earliest [expr {min($earliest, $time)}]
    set gate [gate_trim_gate_of [sta::sta_to_db_pin $pin]]
    if {$gate ne "NULL"} {
      set name [$gate getName]/CLK
      if {![dict exists $by_gate $name]} {
        dict set by_gate $name [list $time $time]
      }
      lassign [dict get $by_gate $name] low high
      dict set by_gate $name [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
    }
  }
  return [list $latest $earliest $by_gate]
}

# A cell of master cell_name ahead of pin_name (a timer name), at the pin's
# instance, named prefix_index with its output net prefix_net_index. It is
# made in the database, since the resizer's insert_buffer leaves a state in
# which estimate_parasitics stops (EST-0104, fab-29's tree stage).
proc gate_balance_insert {pin_name cell_name prefix index} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set inst [$iterm getInst]
  set input [$iterm getNet]
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    error "gate_balance: no cell $cell_name"
  }
  set cell [odb::dbInst_create $block $master ${prefix}_$index]
  lassign [$inst getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  $iterm disconnect
  [$cell findITerm A] connect $input
  set output [odb::dbNet_create $block ${prefix}_net_$index]
  $output setSigType CLOCK
  [$cell findITerm Y] connect $output
  $iterm connect $output
}

# Pins (gates' and tile drivers') whose earliest register lies more than
# window (ps) before latest, and whose latest register lies more than guard
# (ps) before it, so that a cell more leaves them no later than latest.
proc early_gates {window latest guard} {
  lassign [gate_balance_measure] now_latest earliest by_gate
  set early {}
  dict for {name times} $by_gate {
    lassign $times low high
    if {$low < $latest - $window && $high < $latest - $guard} {
      lappend early $name
    }
  }
  return [list $now_latest $earliest $early]
}

# Delay cells ahead of the early gates' clock pins, one a round, with
# refresh (a script) run after each round to annotate the changed nets
# again: a net whose pins change loses its parasitics in the timer. On an
# extraction that refresh is partial, since the new nets have none: in
# fab-28's ECO stage, read back from the routed extraction, the registers of
# a leaf that had lost a gate's pin came 6 ps earlier than before, and the
# counters whose gates took four cells each came about 50 ps later on the
# new extraction than the stage had measured, which left hold misses of
# -42.7 ps at SS. Returns the number of cells placed.
proc balance_early_gates {window guard cell most refresh prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set placed 0
  set count {}
  # The latest register before any cell is the reference of every round: in
  # fab-29's first tree stage, with the reference taken again each round, a
  # tile whose own spread (52 ps) exceeded the window became the latest, and
  # the reference then rose by 24 ps a round.
  lassign [gate_balance_measure] latest earliest by_gate
  for {set round 1} {$round <= $most} {incr round} {
    lassign [early_gates $window $latest $guard] now_latest earliest early
    puts [format "gate_balance: round %d, registers %.1f to %.1f ps at the slow corner, %d gates or tiles earlier than %.1f ps" \
      $round $earliest $now_latest [llength $early] [expr {$latest - $window}]]
    set delayed 0
    foreach name $early {
      if {[dict exists $count $name] && [dict get $count $name] >= $most} {
        continue
      }
      gate_balance_insert $name $cell $prefix $placed
      dict incr count $name
      incr placed
      incr delayed
    }
    if {$delayed == 0} {
      break
    }
    uplevel #0 $refresh
  }
  lassign [gate_balance_measure] latest earliest by_gate
  puts [format "gate_balance: %d delay cells ahead of %d pins; registers %.1f to %.1f ps at the slow corner (%.1f ps)" \
    $placed [dict size $count] $earliest $latest [expr {$latest - $earliest}]]
  dict for {name number} $count {
    puts [format "gate_balance: %s %d cells, its registers now %.1f to %.1f ps" $name $number {*}[dict get $by_gate $name]]
  }
  return $placed
}
