# =============================================================================
# gate_trim.tcl  Late gated branches of a built clock tree
# =============================================================================
# The tree builder puts a buffer of its own below every clock gate, so a
# gated register sees the gate and two buffers after its parent leaf. In
# tile-12 the receivers' slice registers behind ICGx1 came up to 24 ps after
# the last ungated register and set the tile's skew. Below each gate whose
# registers come after every ungated one at the slow corner, that buffer is
# taken out and the gate is swapped for gate_trim_cell, which drives the
# leaves itself. The caller legalizes and reads the constraints again.

proc gate_trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# The clock gate above a register's clock pin, through buffers only; NULL
# for a register on the ungated tree.
proc gate_trim_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [gate_trim_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc trim_late_gates {} {
  global block clock_port gate_trim_cell
  set trim_master [[ord::get_db] findMaster $gate_trim_cell]
  if {$trim_master eq "NULL"} {
    error "gate_trim: $gate_trim_cell not in the libraries"
  }
  lassign [::clock_arrival::measure $clock_port] name pins means
  set free_latest ""
  set free_earliest ""
  set gates {}
  dict for {pin corners} $pins {
    set time [sta::time_sta_ui [dict get $corners slow]]
    set iterm [sta::sta_to_db_pin $pin]
    set gate [gate_trim_gate_of $iterm]
    if {$gate eq "NULL"} {
      set free_latest [expr {$free_latest eq "" ? $time : max($free_latest, $time)}]
      set free_earliest [expr {$free_earliest eq "" ? $time : min($free_earliest, $time)}]
    } else {
      set gate_name [$gate getName]
      if {![dict exists $gates $gate_name] || [dict get $gates $gate_name] < $time} {
        dict set gates $gate_name $time
      }
    }
  }
  if {$free_latest eq ""} {
    error "gate_trim: no ungated register on $clock_port"
  }
  puts [format "gate_trim: ungated registers %.1f to %.1f ps at the slow corner, %d gates" \
    $free_earliest $free_latest [dict size $gates]]
  set trimmed 0
  dict for {gate_name latest} $gates {
    if {$latest <= $free_latest} {
      continue
    }
    set gate [$block findInst $gate_name]
    set gate_net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gate_net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        lappend loads $iterm
      }
    }
    set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
    if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]
        || [llength [$gate_net getBTerms]] > 0} {
      puts [format "gate_trim: %s latest %.1f ps kept: its output is not one buffer" $gate_name $latest]
      continue
    }
    set below [[$buffer findITerm Y] getNet]
    set moved 0
    foreach iterm [$below getITerms] {
      if {[$iterm getInst] eq $buffer} {
        continue
      }
      $iterm disconnect
      $iterm connect $gate_net
      incr moved
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    set buffer_name [$buffer getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $below
    set old_master [[$gate getMaster] getName]
    $gate swapMaster $trim_master
    puts [format "gate_trim: %s latest %.1f ps: %s removed, %d loads on the gate, %s -> %s" \
      $gate_name $latest $buffer_name $moved $old_master $gate_trim_cell]
    incr trimmed
  }
  puts "gate_trim: $trimmed gates trimmed"
  return $trimmed
}
