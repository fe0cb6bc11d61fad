# =============================================================================
# scan_ports.tcl  Port buffers of the stitched scan chains
# =============================================================================
# Port buffers are inserted before the chains are stitched, when the scan
# ports have no loads, so a chain port that meets a flop or logic directly
# gets its buffer here, at the pin; the caller legalizes it. In release
# run 4 the top had no such step, and scan_out[17] was driven by the last
# flop of its chain with an HB1xp67 slew buffer beside it on the same net
# (run fab-20, sign-off's port_buffers check).
#
# Each port of chains first .. first+count-1 is buffered unless every
# driver of an output port, or every load of an input port, is a BUF cell.
# Ports are taken in the database's order, as the tile's tree stage took
# them before this procedure was shared.
proc scan_port_buffers {first count vt} {
  set block [ord::get_db_block]
  set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt]
  set core [$block getCoreArea]
  set found 0
  set added 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction port]
        || $port < $first || $port >= $first + $count} {
      continue
    }
    incr found
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "scan_port_buffers: [$bterm getName] is not connected"
    }
    set buffered 1
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      set output [expr {[$iterm getIoType] eq "OUTPUT"}]
      if {($direction eq "in" || $output) && ![string match BUF* $cell]} {
        set buffered 0
      }
    }
    if {$buffered} {
      continue
    }
    set name [string map {[ _ ] {}} [$bterm getName]]_port_buffer
    set inst [odb::dbInst_create $block $port_buffer $name]
    set port_net [odb::dbNet_create $block ${name}_net]
    if {$direction eq "in"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $port_net
      }
    } else {
      $bterm disconnect
      $bterm connect $port_net
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $port_net
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    $inst setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}] \
      [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $inst setPlacementStatus PLACED
    puts "scan_port_buffers: $name added on [$bterm getName]"
    incr added
  }
  if {$found != 2 * $count} {
    error "scan_port_buffers: $found chain ports found, [expr {2 * $count}] expected"
  }
  return $added
}
