# =============================================================================
# gate_balance.tcl  Early clock gates of a routed top
# =============================================================================
# Sourced by the ECO stage of a level that sets eco_gate_window (ps),
# eco_gate_delay_cell and eco_gate_delay_max. A clock gate or a tile whose
# earliest register comes more than eco_gate_window before the level's
# latest register at the slow corner (the tiles' registers counted as in
# clock_balance_fab.tcl) gets delay cells ahead of it, one a round, until
# none is that early or each early one has eco_gate_delay_max of them: ahead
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
      dict set by_gate "[get_full_name [get_cells -of_objects $driver]]/A" [expr {$arrival + $inside_low}]
    }
  }
  dict for {pin corners} $pins {
    set time [sta::time_sta_ui [dict get $corners slow]]
    set latest [expr {max($latest, $time)}]
    set earliest [expr {min($earliest, $time)}]
    set gate [gate_trim_gate_of [sta::sta_to_db_pin $pin]]
    if {$gate ne "NULL"} {
      set name [$gate getName]/CLK
      if {![dict exists $by_gate $name] || [dict get $by_gate $name] > $time} {
        dict set by_gate $name $time
      }
    }
  }
  return [list $latest $earliest $by_gate]
}

# Pins (gates' and tile drivers') whose earliest register lies more than
# window (ps) before the latest
proc early_gates {window} {
  lassign [gate_balance_measure] latest earliest by_gate
  set early {}
  dict for {name time} $by_gate {
    if {$time < $latest - $window} {
      lappend early $name
    }
  }
  return [list $latest $earliest $early]
}

# Delay cells ahead of the early gates' clock pins, one a round, with the
# extraction spef read back after each round: a net whose pins change loses
# its parasitics in the timer, and in a trial on fab-28's routed database the
# registers of a leaf that had lost a gate's pin came 15 ps earlier than
# before. Returns the number of cells placed.
proc balance_early_gates {window cell most spef} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set placed 0
  set count {}
  for {set round 1} {$round <= $most} {incr round} {
    lassign [early_gates $window] latest earliest early
    puts [format "gate_balance: round %d, registers %.1f to %.1f ps at the slow corner, %d gates or tiles earlier than %.1f ps" \
      $round $earliest $latest [llength $early] [expr {$latest - $window}]]
    set delayed 0
    foreach name $early {
      if {[dict exists $count $name] && [dict get $count $name] >= $most} {
        continue
      }
      set pin [get_pins $name]
      set inst [[sta::sta_to_db_pin $pin] getInst]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_gate_delay_$placed -net_name eco_gate_delay_net_$placed
      dict incr count $name
      incr placed
      incr delayed
    }
    if {$delayed == 0} {
      break
    }
    foreach name [sta::scenes] {
      read_spef -corner $name $spef
    }
  }
  lassign [gate_balance_measure] latest earliest by_gate
  puts [format "gate_balance: %d delay cells ahead of %d pins; registers %.1f to %.1f ps at the slow corner (%.1f ps)" \
    $placed [dict size $count] $earliest $latest [expr {$latest - $earliest}]]
  dict for {name number} $count {
    puts [format "gate_balance: %s %d cells, earliest register now %.1f ps" $name $number [dict get $by_gate $name]]
  }
  return $placed
}
