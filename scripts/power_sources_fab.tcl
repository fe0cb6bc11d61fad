# =============================================================================
# power_sources_fab.tcl  Bump feed points of the top for sign-off
# =============================================================================
# Run from the repository root in openroad, with FLOW_OUT set. Prints the
# power.sources lines of signoff/bargello_fab.toml.
read_db $::env(FLOW_OUT)/pdn.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# -----------------------------------------------------------------------------
# Bump plan
# -----------------------------------------------------------------------------
# Each rail has a bump every 50 um in both directions, and the two rails are
# offset by half a pitch along x. A bump's 16 um pad sits over the M9 straps
# of its net and feeds each strap under it at four points; where none lies
# under the pad, the nearest strap is fed.
set pitch      50.0
set pad        16.0
set layer      M9
set rails      {VDD 0.0 VSS 0.5}
set feed_y     {-6.0 -2.0 2.0 6.0}

proc strap_centres {net_name} {
  global block layer dbu
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
        lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
  return [lsort -real -unique $centres]
}

set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
foreach {net offset} $rails {
  set straps [strap_centres $net]
  set points {}
  for {set y [expr {$pitch / 2}]} {$y < $height} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$pitch / 2 + $offset * $pitch}]} {$x < $width} {set x [expr {$x + $pitch}]} {
      set nearest [lindex $straps 0]
      set covered {}
      foreach strap $straps {
        if {abs($strap - $x) < abs($nearest - $x)} {
          set nearest $strap
        }
        if {abs($strap - $x) <= $pad / 2} {
          lappend covered $strap
        }
      }
      if {![llength $covered]} {
        set covered [list $nearest]
      }
      foreach strap $covered {
        foreach dy $feed_y {
          set feed [expr {$y + $dy}]
          if {$feed > $pad / 2 && $feed < $height - $pad / 2} {
            lappend points [format {["%s", %.3f, %.3f]} $layer $strap $feed]
          }
        }
      }
    }
  }
  puts "sources.$net = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
}
