# =============================================================================
# clock_balance_fab.tcl  Insertion and skew across tiles and spine
# =============================================================================
# Sourced by the top's back-end stages, and report_clock_balance called with
# the clock built and the mode SDC read. A tile's registers are taken at its clock pin's arrival
# plus the tile's own insertion, read from the tile's latest stage figures.
# Those count from the driving cell of the tile's SDC, whose delay is taken
# off, since in place the branch buffer drives the pin (run fab-10 counted
# it twice and clocked the tiles 62 ps before the spine).
set tile_stages {final eco detail_route global_route cts}

proc tile_figures {} {
  global out_dir tile_stages
  foreach stage $tile_stages {
    set path $out_dir/../bargello_tile/$stage.figures
    if {![file exists $path]} {
      continue
    }
    set found {}
    set file [open $path]
    foreach line [split [read $file] \n] {
      if {[regexp {^(\w+)\s+insertion_min_ps\s+(\S+)\s+insertion_mean_ps\s+(\S+)\s+insertion_max_ps\s+(\S+)} \
          $line -> corner low mean high]} {
        if {![regexp {port_ps\s+(\S+)} $line -> port]} {
          error "clock_balance_fab: $path gives no port_ps, so the tile's insertion from its pin is unknown"
        }
        dict set found $corner [list [expr {$low - $port}] [expr {$mean - $port}] [expr {$high - $port}]]
      }
    }
    close $file
    if {[dict size $found]} {
      return [list $stage $found]
    }
  }
  error "clock_balance_fab: no tile figures with insertion"
}

proc tile_pin_arrival {pin_name corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]]
}

proc report_clock_balance {} {
  global out_dir
  lassign [tile_figures] tile_stage tile_insertion
  set report [open $out_dir/clock_balance.rpt w]
  puts $report "tile insertion from its $tile_stage figures"
  puts $report [format "%-6s %-10s %9s %9s %9s" corner group earliest mean latest]
  dict for {corner spine} [clock_arrivals clk] {
    lassign $spine low mean high count
    puts $report [format "%-6s %-10s %9.1f %9.1f %9.1f" $corner spine $low $mean $high]
    set earliest $low
    set latest $high
    foreach tile {u_tile_0 u_tile_1 u_tile_2 u_tile_3} {
      set pin [tile_pin_arrival $tile/clk $corner]
      lassign [dict get $tile_insertion $corner] inside_low inside_mean inside_high
      set tile_low [expr {$pin + $inside_low}]
      set tile_high [expr {$pin + $inside_high}]
      puts $report [format "%-6s %-10s %9.1f %9.1f %9.1f   pin %.1f" $corner $tile $tile_low \
        [expr {$pin + $inside_mean}] $tile_high $pin]
      set earliest [expr {min($earliest, $tile_low)}]
      set latest [expr {max($latest, $tile_high)}]
    }
    puts $report [format "%-6s insertion_ps %.1f  skew_ps %.1f" $corner $latest [expr {$latest - $earliest}]]
  }
  close $report
  puts [exec cat $out_dir/clock_balance.rpt]
}
