# =============================================================================
# eco_route.tcl  Detailed route and close of the ECO stage
# =============================================================================
# Used by eco.tcl, eco_slew.tcl and eco_retry.tcl, which routes again in a
# session of its own.
#
# The router can stop on a pin that has lost its access point, on a net
# that the ECO did not touch (DRT-1231, runs fab-10 and fab-20). A second
# call in the same session does not read the database again but starts from
# the first call's routes in memory: in fab-20 it began with the first
# call's 9,293 violations, though the wires of every changed net had been
# destroyed in the database, and ended with 9,293 markers after 63
# iterations. So the pin's net is written to eco_retry_nets.txt and the
# stage stops; eco_retry.tcl then reads eco_guided.odb, the database as it
# stood before the first call, destroys the wires of the nets listed there
# and routes in a fresh session (Makefile, run_eco).

# Obstructions that eco_retry.tcl places for its route, taken out again
# before the database is written.
set ::eco_keepouts {}

proc eco_retry_file {} {
  return $::out_dir/eco_retry_nets.txt
}

# Markers that stayed after their nets were routed afresh, {LAYER x1 y1 x2
# y2} in um: eco_retry.tcl keeps the layers next to each marker's free
# around it while it routes.
proc eco_retry_marker_file {} {
  return $::out_dir/eco_retry_markers.txt
}

# The lines of a retry list; none where it does not exist yet.
proc eco_retry_lines {path} {
  if {![file exists $path]} {
    return {}
  }
  set channel [open $path r]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

proc eco_retry_markers {} {
  return [eco_retry_lines [eco_retry_marker_file]]
}

proc eco_retry_nets {} {
  return [eco_retry_lines [eco_retry_file]]
}

# Legal placement of new, resized and moved cells only, then the nets of
# every such cell, and at the first pass every net whose pins changed, are
# routed again globally. before holds each cell's master and location,
# pins_before each net's pins (empty to skip that test).
proc eco_legalize_and_reroute {prefix before moved pins_before congestion_file} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  set changed {}
  if {[dict size $pins_before] > 0} {
    foreach net [$block getNets] {
      set name [$net getName]
      if {[$net getSigType] in {SIGNAL CLOCK}
          && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
        dict set changed $name $net
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$prefix: [dict size $changed] nets rerouted"
  global_route -end_incremental -congestion_report_file $congestion_file
}

proc eco_detailed_route {} {
  global out_dir
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1} message]
  set router_log [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $router_log -> pin]} {
    error $message
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no net on $pin after DRT-1231"
  }
  set net [[$iterm getNet] getName]
  if {$net in [eco_retry_nets]} {
    error "eco: $pin has no access point again, on net $net, after its wires were destroyed"
  }
  set channel [open [eco_retry_file] a]
  puts $channel $net
  close $channel
  error "eco: $pin has no access point; net $net is routed again by eco_retry.tcl"
}

# Antennas, router markers, the database and timing on its extraction.
# Router markers stop the stage; the database is kept under another name
# for diagnosis, so that no later stage starts from it. The nets that the
# markers name and that no earlier attempt listed are written to
# eco_retry_nets.txt, so that eco_retry.tcl routes them afresh. Where every
# such net was routed afresh already, the markers themselves are written to
# eco_retry_markers.txt, and eco_retry.tcl keeps the layers next to each
# marker's free of wires around it.
#
# In fab-28 two end-of-line markers on M4 at the west edge of count FIFO 1's
# register file stayed through 60 iterations of the stage's detailed route,
# through the ECO's own route and through a fresh route of their nets: net
# _09779_ came down from an M5 track 54 nm from the macro's edge onto the
# M4 track of pin rdata_out[33], its wire ending 54 nm short of the pin.
proc eco_finish {} {
  global out_dir clock_port
  foreach obstruction $::eco_keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  set ::eco_keepouts {}
  check_antennas -report_file $out_dir/eco_antennas.rpt
  set markers [router_markers $out_dir/eco_drc.rpt]
  if {$markers > 0} {
    write_db $out_dir/eco_markers.odb
    set message "eco: the router ended with $markers markers ($out_dir/eco_drc.rpt, database eco_markers.odb)"
    set listed [eco_retry_nets]
    set new {}
    foreach net [router_marker_nets $out_dir/eco_drc.rpt] {
      if {$net ni $listed} {
        lappend new $net
      }
    }
    if {[llength $new] > 0} {
      set channel [open [eco_retry_file] a]
      puts $channel [join $new "\n"]
      close $channel
      error "$message; nets [join $new {, }] are routed again by eco_retry.tcl"
    }
    set listed [eco_retry_markers]
    set new {}
    foreach box [router_marker_boxes $out_dir/eco_drc.rpt] {
      if {$box ni $listed} {
        lappend new $box
      }
    }
    if {[llength $new] == 0} {
      error "$message, on nets already routed afresh around markers already kept free"
    }
    set channel [open [eco_retry_marker_file] a]
    puts $channel [join $new "\n"]
    close $channel
    error "$message on nets already routed afresh; eco_retry.tcl routes again with the layers next to [llength $new] markers kept free"
  }
  write_db $out_dir/eco.odb

  read_extracted $out_dir/eco.spef
  report_corners eco
  report_clock_arrivals eco $clock_port
}
