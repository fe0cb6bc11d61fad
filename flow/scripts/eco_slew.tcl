# =============================================================================
# eco_slew.tcl  Slew misses on the ECO stage's own extraction
# =============================================================================
# The ECO stage (eco.tcl) judges its splits, its far-group buffer resizing
# and its timing repairs on the routed stage's extraction, read from its
# file. Nets that its edits create have no parasitics there, and every net
# of a changed cell is routed again after the judgement. In fab-21 two far-group buffer
# inputs read 491 and 407 ps in sign-off (limit 320 ps), though the stage
# watched slew at 304 ps. This pass reads the stage's result and its
# extraction, where every wire is real, and repairs each net with a load
# over the watch limit (eco_slew_watch of the level's ECO settings):
#
#  - the net's driver first goes to a faster Vt of its own size (RVT to LVT,
#    then SLVT; the twins share footprint and pins, so no wire moves), where
#    that takes its loads under 95% of the limit;
#  - else the net's driver goes up in size within its family and Vt, to the
#    smallest master whose loads then read under 95% of the limit (the
#    net's extraction stays valid, since only the driver's master changes,
#    but legalization moves the larger cell and its nets are routed again:
#    on a trial on the tile with a 200 ps limit, a BUFx4 chosen at 197.5 ps
#    read 205.3 ps after the reroute);
#  - where no size does, the driver keeps the size with the lowest slew and
#    a buffer halfway to the loads over the limit drives them.
#
# Each repaired net is printed with its driver, distance and slew, so that
# the run's log names the cause. Changed cells are legalized with the rest
# locked, the nets of every changed cell are routed again, and the stage
# closes as the ECO does (eco_route.tcl): a pin without an access point
# hands its net to eco_retry.tcl, which starts from eco_guided.odb as
# written here. With no pin over the limit the database and extraction are
# kept as they are. Where every repair is a Vt swap, nothing is placed or
# routed again: the database is written as it stands, with the first pass's
# extraction, since no wire has changed. In fab-23 the router, started from
# the first pass's database for two and then four rerouted nets, stayed at
# about 84 markers (M1 and M2 spacing) for three iterations. After the
# repair, a pin over the library's limit stops the stage.
#
# The ECO stage's database and figures are kept as eco_pass1.*; eco.odb
# exists again only when this pass has closed, so that a failed pass leaves
# no eco.odb for a later stage to start from.
source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/scripts/router_markers.tcl
source flow/scripts/eco_route.tcl
source flow/${level}_eco.tcl
if {![info exists eco_slew_watch]} {
  error "eco_slew: flow/${level}_eco.tcl sets no eco_slew_watch"
}

foreach {from to} {eco.odb eco_pass1.odb eco.spef eco_pass1.spef eco.figures eco_pass1.figures
                   eco.timing.rpt eco_pass1.timing.rpt} {
  if {![file exists $out_dir/$from]} {
    error "eco_slew: no $out_dir/$from"
  }
  file rename -force $out_dir/$from $out_dir/$to
}
load_clocked eco_pass1.odb
foreach name [sta::scenes] {
  read_spef -corner $name $out_dir/eco_pass1.spef
}
read_constraints func

# Slew is checked with scan free, as sign-off checks both modes.
set scan_ports [get_ports {scan_en test_mode}]
unset_case_analysis $scan_ports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The library's slew limit, read off the timer's report before the watch
# limit replaces it.
proc library_slew_limit {} {
  sta::redirect_string_begin
  report_check_types -max_slew
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {[regexp {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+\s+\((MET|VIOLATED)\)} $line -> limit]} {
      return $limit
    }
  }
  error "eco_slew: no slew limit in the timer's report"
}

# Load pins over the limit, by net: {net {{pin slew} ...}}. The pins are
# those of the timer's report of violators, as in eco.tcl.
proc slow_loads {limit} {
  set_max_transition $limit [current_design]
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
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    dict lappend nets [get_full_name $net] [list $pin [get_property $pin slew_max]]
  }
  return $nets
}

proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $load slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# The driver's faster Vt twins of the same size, slower first: an RVT cell
# gives {LVT SLVT}, an LVT cell {SLVT}. The cells that synthesis may not use
# are left out.
proc faster_twins {cell} {
  global dont_use_cells
  set master [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    return {}
  }
  set twins {}
  foreach faster [dict get {R {L SL} L {SL} SL {}} $vt] {
    set name $stem$faster
    set barred 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred && [llength [get_lib_cells -quiet */$name]] > 0} {
      lappend twins $name
    }
  }
  return $twins
}

# Masters of the driver's family and Vt with the same pins, larger in area,
# smallest first; the cells that synthesis may not use are left out.
proc larger_masters {cell} {
  global dont_use_cells
  set master [get_property $cell ref_name]
  if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+[a-z]*(_ASAP7_.*)$} $master -> family suffix]} {
    return {}
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set pins [lsort -unique [lmap pin [get_lib_pins -quiet */$master/*] {get_property $pin name}]]
  set found {}
  foreach lib_cell [get_lib_cells -quiet */${family}x*$suffix] {
    set name [get_property $lib_cell name]
    if {[dict exists $found $name]} {
      continue
    }
    set barred 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    set cell_area [get_property $lib_cell area]
    set cell_pins [lsort -unique [lmap pin [get_lib_pins -quiet */$name/*] {get_property $pin name}]]
    if {$barred || $cell_area <= $area || $cell_pins ne $pins} {
      continue
    }
    dict set found $name $cell_area
  }
  return [lmap item [lsort -real -index 1 [lmap {name area} $found {list $name $area}]] {lindex $item 0}]
}

set library_limit [library_slew_limit]
set library_misses [dict size [slow_loads $library_limit]]
set misses [slow_loads $eco_slew_watch]
puts [format "eco_slew: %d nets with a load over the library's %s ps, %d with a load over %s ps" \
  $library_misses $library_limit [dict size $misses] $eco_slew_watch]

if {[dict size $misses] == 0} {
  foreach {from to} {eco_pass1.odb eco.odb eco_pass1.spef eco.spef eco_pass1.figures eco.figures
                     eco_pass1.timing.rpt eco.timing.rpt} {
    file copy -force $out_dir/$from $out_dir/$to
  }
  puts "eco_slew: nothing to repair, the ECO stage's database kept"
  exit
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# Signal and clock nets with two or more pins and no wire; the count may
# not rise where nothing is routed again.
proc unwired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr count
    }
  }
  return $count
}
set unwired_before [unwired_nets]

# Faster Vt twins first, before the global router's incremental window:
# the window's end takes the wires off the nets of every cell changed in
# it (a probe on fab-23's first pass database: input1590 swapped to LVT
# inside the window lost the wire of its output net, and fab-23's sign-off
# found the four nets of the two swapped port buffers open), and a swap
# moves no wire.
set vt_fixed {}
dict for {name loads} $misses {
  set drivers [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    continue
  }
  set cell [get_cells -of_objects [lindex $drivers 0]]
  set master [get_property $cell ref_name]
  foreach candidate [faster_twins $cell] {
    replace_cell $cell $candidate
    set slew [worst_load_slew [get_nets $name]]
    if {$slew <= 0.95 * $eco_slew_watch} {
      foreach item $loads {
        puts [format "eco_slew: %s %.1f ps, net %s, driver %s (%s)" \
          [get_full_name [lindex $item 0]] [lindex $item 1] $name [get_full_name $cell] $master]
      }
      puts [format "eco_slew: %s %s to %s, worst load %.1f ps" [get_full_name $cell] $master $candidate $slew]
      dict set vt_fixed $name 1
      break
    }
  }
  if {![dict exists $vt_fixed $name]} {
    replace_cell $cell $master
  }
}
set misses [dict remove $misses {*}[dict keys $vt_fixed]]
set incremental [expr {[dict size $misses] > 0}]
if {$incremental} {
  global_route -start_incremental
}

set index 0
dict for {name loads} $misses {
  set net [get_nets $name]
  # The driver is a cell's output, or an input port.
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $drivers] + [llength $ports] != 1} {
    error "eco_slew: net $name has [expr {[llength $drivers] + [llength $ports]}] drivers"
  }
  if {[llength $drivers] == 1} {
    set driver [lindex $drivers 0]
    set cell [get_cells -of_objects $driver]
    set driver_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    lassign [pin_xy $driver] driver_x driver_y
  } else {
    set cell ""
    set driver_name [get_full_name $ports]
    set master port
    set box [[$block findBTerm $driver_name] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  foreach item $loads {
    lassign $item pin slew
    lassign [pin_xy $pin] x y
    puts [format "eco_slew: %s %.1f ps, net %s (%d loads), driver %s (%s), %.1f um away" \
      [get_full_name $pin] $slew $name $count $driver_name $master \
      [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]]
  }

  # The smallest larger master that takes every load under the limit
  set fixed 0
  if {$cell ne ""} {
    set best_master $master
    set best_slew [worst_load_slew $net]
    foreach candidate [larger_masters $cell] {
      replace_cell $cell $candidate
      set slew [worst_load_slew $net]
      if {$slew < $best_slew} {
        set best_master $candidate
        set best_slew $slew
      }
      if {$slew <= 0.95 * $eco_slew_watch} {
        set fixed 1
        break
      }
    }
    replace_cell $cell $best_master
    puts [format "eco_slew: %s %s to %s, worst load %.1f ps" $driver_name $master $best_master $best_slew]
  }
  if {$fixed} {
    continue
  }

  # A buffer halfway to the loads over the limit drives them.
  set sum_x 0.0
  set sum_y 0.0
  set pins {}
  foreach item $loads {
    set pin [lindex $item 0]
    lassign [pin_xy $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend pins $pin
  }
  set far_x [expr {$sum_x / [llength $pins]}]
  set far_y [expr {$sum_y / [llength $pins]}]
  if {![regexp {(_ASAP7_.*)$} $master -> suffix]} {
    set suffix _ASAP7_75t_L
  }
  set location [list [expr {($far_x + $driver_x) / 2.0 / $dbu}] [expr {($far_y + $driver_y) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell BUFx6f$suffix -load_pins $pins -location $location \
    -buffer_name eco_slew_$index -net_name eco_slew_net_$index
  puts [format "eco_slew: %s, %d loads on eco_slew_%d (BUFx6f%s) at (%.1f, %.1f)" \
    $name [llength $pins] $index $suffix {*}$location]
  incr index
}

# Where every repair was a Vt swap, no cell is new, larger or moved, and no
# wire changes: the database is written with the first pass's extraction.
set reshaped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr reshaped
    continue
  }
  set old_master [lindex [dict get $before $name] 0]
  set new_master [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(R|L|SL)$} $old_master {} ] ne [regsub {_ASAP7_75t_(R|L|SL)$} $new_master {}]
      || [lrange [dict get $before $name] 1 end] ne [$inst getLocation]} {
    incr reshaped
  }
}
if {$reshaped == 0} {
  if {$incremental} {
    error "eco_slew: cells changed inside the router's incremental window, but none is new, larger or moved"
  }
  set_case_analysis 0 $scan_ports
  set unwired_after [unwired_nets]
  if {$unwired_after > $unwired_before} {
    error "eco_slew: nets without wires rose from $unwired_before to $unwired_after with Vt swaps alone"
  }
  puts "eco_slew: Vt swaps only, nothing placed or routed again"
  write_db $out_dir/eco.odb
  file copy -force $out_dir/eco_pass1.spef $out_dir/eco.spef
  report_corners eco
  report_clock_arrivals eco $clock_port
} else {

eco_legalize_and_reroute eco_slew $before {} {} $out_dir/eco_slew_congestion.rpt
set_case_analysis 0 $scan_ports

write_db $out_dir/eco_guided.odb
eco_detailed_route
eco_finish
}

# -----------------------------------------------------------------------------
# Check on the new extraction
# -----------------------------------------------------------------------------
# The retry session (eco_retry.tcl) does not come back here; the Vt
# recovery after this pass stops on any pin over the library's limit.
unset_case_analysis $scan_ports
set left [slow_loads $eco_slew_watch]
dict for {name loads} $left {
  foreach item $loads {
    puts [format "eco_slew: after repair %s %.1f ps" [get_full_name [lindex $item 0]] [lindex $item 1]]
  }
}
set library_after [dict size [slow_loads $library_limit]]
puts "eco_slew: after repair $library_after nets with a load over the library's $library_limit ps, [dict size $left] over $eco_slew_watch ps"
if {$library_after > 0} {
  file rename -force $out_dir/eco.odb $out_dir/eco_slew_failed.odb
  error "eco_slew: $library_after nets over the library's slew limit after the repair (database eco_slew_failed.odb)"
}
