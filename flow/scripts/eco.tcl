# =============================================================================
# eco.tcl  Timing fixes on the routed tile
# =============================================================================
source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/scripts/router_markers.tcl
source flow/scripts/eco_route.tcl
if {[file exists flow/${level}_eco.tcl]} {
  source flow/${level}_eco.tcl
}
load_clocked routed.odb

# The routed stage's extraction is read back, not redone here: an extraction
# in this session leaves wires that the router then takes for 950,000
# markers (run fab-10), where the untouched database showed 51.
foreach name [sta::scenes] {
  read_spef -corner $name $out_dir/routed.spef
}

# Read again on the extraction, so that the port budgets count from the
# registers' mean arrival as sign-off takes it. Read on the estimate, the
# reference sat 10 ps early, and reg_wdata[6] showed +10 ps here and
# -0.7 ps in sign-off (run fab-13).
read_constraints func
report_corners eco_start

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc worst_slack {side} {
  set worst 1e30
  foreach name [sta::scenes] {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $name] $side]])}]
  }
  return $worst
}

# Nets with a load over its slew limit, on the routed extraction
proc slew_miss_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  return [dict keys $nets]
}

# Where a pin lies (dbu): the centre of its shapes, else its instance's
# origin. A tile instance's origin is its lower left corner, up to about
# 200 um from the pin: in fab-23 the split of cnt_count[4] went halfway to
# u_tile_0's origin and its buffer then drove 146 um of wire to the tile
# pin (318.1 ps at the pin against the stage's 304 ps watch).
proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# A buffer of the driver's size beside the loads that lie farther than
# distance (um) from the driver, where nearer loads stay on the driver.
# Distances and the buffer's place are taken from the pins.
# Returns the nets changed: the driver's and the new buffer's.
proc split_far_loads {nets distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  set index 0
  foreach name $nets {
    # The timer's names escape brackets and the database's do not, so the
    # net is looked up through the timer.
    set net [sta::sta_to_db_net [get_nets $name]]
    set driver NULL
    set near {}
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [iterm_location $driver] driver_x driver_y
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      lassign [iterm_location $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $distance * $dbu} {
        lappend far $iterm
      } else {
        lappend near $iterm
      }
    }
    if {[llength $far] == 0 || [llength $near] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach iterm $far {
      lassign [iterm_location $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master]} {
      set master BUFx6f_ASAP7_75t_L
    }
    set location [list [expr {$sum_x / double([llength $far]) / $dbu}] [expr {$sum_y / double([llength $far]) / $dbu}]]
    # A lone far load gains nothing from a buffer beside it, so the buffer
    # goes halfway to it and splits the wire. The placement stage leaves such
    # nets, where a station's fanout buffer feeds a second one at a far group
    # of multiplexers (fanout_split_649451/A at 398 ps on the global route of
    # run fab-15, 314 um of guides).
    if {[llength $far] == 1} {
      set location [list [expr {($sum_x + $driver_x) / 2.0 / $dbu}] [expr {($sum_y + $driver_y) / 2.0 / $dbu}]]
    }
    insert_buffer -buffer_cell $master -load_pins $pins -location $location \
      -buffer_name eco_split_$index -net_name eco_split_net_$index
    puts [format "eco: %s split, %d of %d loads on eco_split_%d (%s) at (%.1f, %.1f)" \
      $name [llength $far] [expr {[llength $far] + [llength $near]}] $index $master {*}$location]
    # insert_buffer may add a suffix to the names it is given (fab-20:
    # eco_split_net_0 came out as eco_split_net_112310), so the new net is
    # taken from a far load, through the timer: the database's handle of
    # a far load gave no net after one of fab-21's splits.
    set new_net [get_nets -quiet -of_objects [lindex $pins 0]]
    if {[llength $new_net] != 1} {
      error "eco: no net on [get_full_name [lindex $pins 0]] after splitting $name"
    }
    lappend changed $name [get_full_name $new_net]
    incr index
  }
  return $changed
}

# Buffers matching pattern go down to size (same Vt) where the slack at
# their output stays at least slack_floor (ps) and their loads' slew at most
# slew_ceiling (ps); the others keep their master.
proc resize_buffers_down {pattern size slack_floor slew_ceiling} {
  set resized {}
  foreach cell [get_cells -quiet $pattern] {
    set master [get_property $cell ref_name]
    if {![regexp {^BUF[^_]*(_ASAP7_.*)$} $master -> suffix] || "$size$suffix" eq $master} {
      continue
    }
    replace_cell $cell $size$suffix
    lappend resized [list $cell $master]
  }
  set kept 0
  foreach item $resized {
    lassign $item cell master
    set keep 1
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $slack_floor} {
        set keep 0
      }
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        if {[get_property $load slew_max] > $slew_ceiling} {
          set keep 0
        }
      }
    }
    if {$keep} {
      incr kept
    } else {
      replace_cell $cell $master
    }
  }
  puts "eco: $kept of [llength $resized] buffers matching $pattern resized to $size"
}

# Drivers of register clock pins whose slew is over limit (ps)
proc slow_clock_drivers {limit} {
  set drivers {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  return [dict values $drivers]
}

# Clock drivers of register pins over limit (ps) whose loads' centroid lies
# farther than distance (um). In fab-18 the crossbar 1 leaves
# clkbuf_3_4__f and clkbuf_3_5__f stood 33 um from their route registers,
# which read 72.5 and 83.6 ps at TT once the ECO had rerouted beside them.
# A driver moves toward the centroid until it lies distance from it, since
# the wire it leaves behind joins its parent's net. In fab-25 two crossbar 0
# leaves moved the whole 20.5 and 35.9 um, their parent's net grew by that
# much, and the leaves' input arrival rose 35 to 40 ps at SS, which took the
# spine's latest register latency from 513 to 549 ps and left a -34 ps hold
# miss at a scan hop into crossbar 0.
proc far_clock_drivers {limit distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moves {}
  foreach cell [slow_clock_drivers $limit] {
    set inst [$block findInst [get_full_name $cell]]
    lassign [$inst getLocation] x y
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [$iterm getAvgXY] found load_x load_y
        set sum_x [expr {$sum_x + $load_x}]
        set sum_y [expr {$sum_y + $load_y}]
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set centroid_x [expr {round($sum_x / $count)}]
    set centroid_y [expr {round($sum_y / $count)}]
    set offset [expr {(abs($centroid_x - $x) + abs($centroid_y - $y)) / double($dbu)}]
    if {$offset > $distance} {
      set fraction [expr {($offset - $distance) / $offset}]
      set target_x [expr {round($x + $fraction * ($centroid_x - $x))}]
      set target_y [expr {round($y + $fraction * ($centroid_y - $y))}]
      lappend moves [list $inst $target_x $target_y [expr {$offset - $distance}] $count]
    }
  }
  return $moves
}

# Each such driver goes toward its loads' centroid; legalization follows.
proc move_to_loads {moves} {
  foreach move $moves {
    lassign $move inst x y offset count
    $inst setLocation $x $y
    puts [format "eco: %s moved %.1f um toward its %d loads" [$inst getName] $offset $count]
  }
}

# Each driver goes to the next size in sizes (a list of size pairs).
proc upsize_cells {cells sizes} {
  foreach cell $cells {
    set master [get_property $cell ref_name]
    if {![regexp {^([^_]+)(_ASAP7_.*)$} $master -> size suffix] || ![dict exists $sizes $size]} {
      puts "eco: [get_full_name $cell] ($master) has no larger size"
      continue
    }
    replace_cell $cell [dict get $sizes $size]$suffix
    puts "eco: [get_full_name $cell] $master to [dict get $sizes $size]$suffix"
  }
}

# Shift paths into SI count for hold, as in the repairs before routing.
set scan_ports [get_ports {scan_en test_mode}]
unset_case_analysis $scan_ports
set_false_path -hold -from $scan_ports
set hold_wns [worst_slack min]
unset_path_exceptions -hold -from $scan_ports
set_case_analysis 0 $scan_ports
set setup_wns [worst_slack max]
puts [format "eco: setup wns %.1f ps, hold wns %.1f ps with scan free" $setup_wns $hold_wns]
set setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0}]
set hold_margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : 0}]

# Where a level sets eco_repair_design, slew and capacitance misses on the
# extraction are repaired here too. Where it sets eco_slew_watch (ps), that
# slew limit stands for the whole stage in place of the library's, so that
# pins just under the library's limit count as misses.
set electrical 0
if {[info exists eco_repair_design] && $eco_repair_design} {
  if {[info exists eco_slew_watch]} {
    set_max_transition $eco_slew_watch [current_design]
    puts "eco: slew limit $eco_slew_watch ps for this stage"
  }
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "eco: $electrical slew and capacitance misses"
}

# Where a level sets them, the far-group buffers go down in size and the
# clock drivers of slow register clock pins up.
set far_buffers 0
if {[info exists eco_far_buffer_pattern]} {
  foreach cell [get_cells -quiet $eco_far_buffer_pattern] {
    if {![string match $eco_far_buffer_size* [get_property $cell ref_name]]} {
      incr far_buffers
    }
  }
  puts "eco: $far_buffers buffers matching $eco_far_buffer_pattern above $eco_far_buffer_size"
}
set clock_drivers {}
if {[info exists eco_clock_slew]} {
  set clock_drivers [slow_clock_drivers $eco_clock_slew]
  puts "eco: [llength $clock_drivers] clock drivers with a register clock pin over $eco_clock_slew ps"
}
set clock_moves {}
if {[info exists eco_clock_move_slew]} {
  set clock_moves [far_clock_drivers $eco_clock_move_slew $eco_clock_distance]
  puts "eco: [llength $clock_moves] clock drivers with a pin over $eco_clock_move_slew ps, $eco_clock_distance um or more from their loads"
}

# Where a level sets eco_gate_window, clock gates and tiles whose registers
# come that much before its latest register get delay cells
# (gate_balance.tcl).
set early_gates {}
if {[info exists eco_gate_window]} {
  source flow/scripts/gate_balance.tcl
  lassign [gate_balance_measure] latest earliest by_gate
  lassign [early_gates $eco_gate_window $latest $eco_gate_guard] latest earliest early_gates
  puts [format "eco: registers %.1f to %.1f ps at the slow corner, %d gates or tiles earlier than %.1f ps" \
    $earliest $latest [llength $early_gates] [expr {$latest - $eco_gate_window}]]
}

set block [ord::get_db_block]
if {$setup_wns >= $setup_margin && $hold_wns >= $hold_margin && $electrical == 0 && $far_buffers == 0
    && [llength $clock_drivers] == 0 && [llength $clock_moves] == 0 && [llength $early_gates] == 0} {
  # The routed database is copied, since writing it after extraction
  # would drop the router's patches.
  puts "eco: nothing to repair, routed database kept"
  file copy -force $out_dir/routed.odb $out_dir/eco.odb
  file copy -force $out_dir/routed.spef $out_dir/eco.spef
  file copy -force $out_dir/eco_start.figures $out_dir/eco.figures
} else {
  # Repair. Each net's pins are noted, since a buffer that the repair
  # removes or moves hands its loads to a net whose own cells stay put
  # (4,010 router markers on stale wires, fab-10 slew repair).
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }

  global_route -start_incremental
  if {$electrical > 0} {
    unset_case_analysis $scan_ports
    set split_nets {}
    if {[info exists eco_split_distance]} {
      set split_nets [split_far_loads [slew_miss_nets] $eco_split_distance]
    }
    foreach net $split_nets {
      set_dont_touch [get_nets $net]
    }
    # repair_design sizes its buffers on estimated wires, and with only the
    # extraction loaded it takes them as zero: in fab-18 it put an HB1xp67
    # in front of 142 um of wire (591 ps, 47.9 fF). Where a level sets
    # eco_repair_on_estimates, it repairs on placement estimates of the wires and
    # without the cells that synthesis may not use, and the extraction is
    # read back for the timing repair.
    set on_estimates [expr {[info exists eco_repair_on_estimates] && $eco_repair_on_estimates}]
    if {$on_estimates} {
      foreach pattern $dont_use_cells {
        set_dont_use [get_lib_cells -quiet */$pattern]
      }
      estimate_parasitics -placement
    }
    repair_design -slew_margin $eco_repair_margin -cap_margin $eco_repair_margin
    if {$on_estimates} {
      foreach pattern $dont_use_cells {
        unset_dont_use [get_lib_cells -quiet */$pattern]
      }
      foreach name [sta::scenes] {
        read_spef -corner $name $out_dir/routed.spef
      }
    }
    foreach net $split_nets {
      unset_dont_touch [get_nets $net]
    }
    set_case_analysis 0 $scan_ports
  }
  if {$far_buffers > 0} {
    resize_buffers_down $eco_far_buffer_pattern $eco_far_buffer_size $eco_far_buffer_slack $eco_far_buffer_slew
  }
  if {[llength $clock_drivers] > 0} {
    upsize_cells $clock_drivers $eco_clock_sizes
  }
  move_to_loads $clock_moves
  if {[llength $early_gates] > 0} {
    balance_early_gates $eco_gate_window $eco_gate_guard $eco_gate_delay_cell $eco_gate_delay_max \
      "foreach name \[sta::scenes\] { read_spef -corner \$name $out_dir/routed.spef }" eco_gate_delay
  }
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  repair_hold_free_scan $hold_margin

  # Hold buffers can take a path's last setup slack: in fab-25 the stage's
  # hold repair was followed by -2.5 ps on count FIFO 2's fill_valid path,
  # which runs through four hold buffers. Setup is repaired once more, as
  # after the tree.
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

  set moved {}
  foreach move $clock_moves {
    dict set moved [[lindex $move 0] getName] 1
  }
  eco_legalize_and_reroute eco $before $moved $pins_before $out_dir/eco_congestion.rpt

  # The database before the router's call, for a retry in a session of
  # its own (eco_route.tcl, eco_retry.tcl).
  write_db $out_dir/eco_guided.odb
  eco_detailed_route
  eco_finish
}
