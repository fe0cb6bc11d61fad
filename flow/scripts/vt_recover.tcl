# =============================================================================
# vt_recover.tcl  SLVT cells back to LVT where slack allows
# =============================================================================
source flow/scripts/load.tcl
source flow/scripts/corners.tcl
load_clocked eco.odb {slow SS fast FF}

# Candidates are judged on the ECO stage's extraction, read from its file,
# since an extraction here before write_db would drop the router's patches
# from the database.
foreach name [sta::scenes] {
  read_spef -corner $name $out_dir/eco.spef
}

# -----------------------------------------------------------------------------
# Candidates
# -----------------------------------------------------------------------------
# SLVT is at most 32% of the cells at each level. SLVT cells with at least
# vt_recover_slack ps of setup slack go back to LVT until vt_recover_share
# is left.
set vt_recover_share 0.30
set vt_recover_slack 100.0

# An LVT twin gives a slower edge. On placement estimates the swap took a
# buffer in front of a 94 um wire to 321 ps at its far load (run fab-15,
# limit 320 ps), so a cell whose loads are over this slew (ps) keeps SLVT.
set vt_recover_slew  270.0

# ABC maps the spine for delay and picks SLVT for half of it, though most of
# those cells have hundreds of picoseconds to spare. Clock tree cells keep
# their Vt. An LVT twin has the same footprint and pins, so no wire moves.
set block [ord::get_db_block]
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

set candidates {}
foreach cell [get_cells *] {
  if {![string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set clock 0
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  set slow_edge 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  # The nets on its inputs count too: an LVT twin's input pins load them
  # differently. In fab-20 four OAI22x1 on the net of fanout_split_269658/A
  # went to LVT and that pin, 133 um from its driver, went from 317.2 to
  # 324.5 ps with the ECO's changes.
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $load slew_max] > $vt_recover_slew} {
        set slow_edge 1
      }
    }
  }
  if {!$clock && !$slow_edge && $worst ne "" && $worst >= $vt_recover_slack} {
    lappend candidates [list $worst $inst]
  }
}

# -----------------------------------------------------------------------------
# Swap, most slack first
# -----------------------------------------------------------------------------
set wanted [expr {$slvt - int(floor($vt_recover_share * $total))}]
set slew_misses [sta::max_slew_violation_count]
# The ECO stage's second pass (eco_slew.tcl) leaves no pin over the
# library's limit; its retry session does not check, so the check is here.
if {$slew_misses > 0} {
  error "vt_recover: $slew_misses slew misses on the ECO stage's extraction before the swap"
}
set swapped 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  if {$swapped >= $wanted} {
    break
  }
  set inst [lindex $candidate 1]
  set twin [[ord::get_db] findMaster [string map {_ASAP7_75t_SL _ASAP7_75t_L} [[$inst getMaster] getName]]]
  if {$twin eq "NULL"} {
    continue
  }
  $inst swapMaster $twin
  incr swapped
}
puts [format "vt_recover: %d of %d cells SLVT, %d candidates with %s ps of slack, %d swapped to LVT (share %.1f%%)" \
  $slvt $total [llength $candidates] $vt_recover_slack $swapped [expr {100.0 * ($slvt - $swapped) / $total}]]

# The swap must add no slew miss on the ECO stage's extraction.
set slew_after [sta::max_slew_violation_count]
if {$slew_after > $slew_misses} {
  error "vt_recover: slew misses rose from $slew_misses to $slew_after with the swap"
}

# -----------------------------------------------------------------------------
# Setup misses by Vt
# -----------------------------------------------------------------------------
# The stage's reroute can leave a path a few picoseconds short at SS. In
# fab-25 the first pass put four hold buffers on count FIFO 2's path from
# stored[2] to fill_valid, whose hold slack at FF was then 56 to 111 ps
# through each, and the path ended at -4.8 ps. Cells of the worst SS path
# go to their SLVT twin, which has the same footprint, so nothing is placed
# or routed. A cell is taken only where the hold slack at FF through it,
# with scan free, is at least vt_setup_hold ps, and sequential cells keep
# their Vt.
set vt_setup_hold   30.0
set vt_setup_rounds 10
set scan_ports [get_ports {scan_en test_mode}]

proc hold_slack_through {pin scan_ports} {
  unset_case_analysis $scan_ports
  set_false_path -hold -from $scan_ports
  set path [lindex [find_timing_paths -path_delay min -through $pin -group_path_count 1 -corner fast] 0]
  set slack [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
  unset_path_exceptions -hold -from $scan_ports
  set_case_analysis 0 $scan_ports
  return $slack
}

for {set round 0} {$round < $vt_setup_rounds} {incr round} {
  set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  if {$wns >= 0} {
    break
  }
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -corner slow -slack_max 0] 0]
  if {$path eq ""} {
    break
  }
  set faster 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master] || ![regexp {_ASAP7_75t_[LR]$} $master]} {
      continue
    }
    set twin [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL]
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
      continue
    }
    set hold [hold_slack_through $pin $scan_ports]
    if {$hold < $vt_setup_hold} {
      continue
    }
    replace_cell $cell $twin
    puts [format "vt_recover: setup %.1f ps at SS, %s %s to %s (hold through it %.1f ps at FF)" \
      $wns [get_full_name $cell] $master $twin $hold]
    incr faster
    break
  }
  if {$faster == 0} {
    break
  }
}

write_db $out_dir/eco.odb

# -----------------------------------------------------------------------------
# Timing after the swap
# -----------------------------------------------------------------------------
read_extracted $out_dir/vt_recover.spef
report_corners vt_recover
set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$wns < 0} {
  error [format "vt_recover: slow setup WNS %.1f ps after the swap" $wns]
}
set hold_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
if {$hold_wns < 0} {
  error [format "vt_recover: fast hold WNS %.1f ps after the swap" $hold_wns]
}
