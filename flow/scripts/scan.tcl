# =============================================================================
# scan.tcl  Scan flop swap and chain stitching on the database
# =============================================================================

# -----------------------------------------------------------------------------
# Swap every DFFHQN for the SDFH of the same drive
# -----------------------------------------------------------------------------
# SDFH has only QN and computes QN = !(SE ? SI : D), so D to QN keeps the
# polarity of DFFHQN and no logic changes. Flops with an asynchronous reset
# (the reset synchroniser) are other masters and stay unscanned.
proc scan_replace {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_port_net scan_en]
  set count 0

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped to SDFH"
  return $count
}

proc scan_port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# -----------------------------------------------------------------------------
# Stitch chains by location
# -----------------------------------------------------------------------------
# The flops are walked in a serpentine over horizontal strips, and the walk
# is cut into equal chains, so each chain stays in one part of the block.
# Every stage inverts (SI to QN), and the chain file gives the count.
proc scan_stitch {chains first_port chain_file {strip_um 10.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip [expr {round($strip_um * $dbu)}]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key [$inst getName] $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]

  set file [open $chain_file w]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set start [expr {$chain * $total / $chains}]
    set end [expr {($chain + 1) * $total / $chains - 1}]
    set port [expr {$first_port + $chain}]
    set previous [scan_port_net "scan_in\[$port\]"]
    set length 0

    foreach entry [lrange $flops $start $end] {
      set flop [lindex $entry 3]
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [flop_output_net $flop]
      puts $file "$chain [lindex $entry 2]"
      incr length
    }

    scan_drive_output "scan_out\[$port\]" $previous
    puts "scan: chain $chain, scan_in\[$port\] to scan_out\[$port\], $length flops, [expr {$length % 2 ? "inverting" : "not inverting"}]"
  }
  close $file
}

proc flop_output_net {flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

# The RTL ties scan outputs low until now, and the tie cell goes with it.
proc scan_drive_output {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach tie $ties {
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}
