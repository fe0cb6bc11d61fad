# =============================================================================
# handoff_read.tcl  Libraries, netlists and extraction of a level
# =============================================================================
# Sourced by handoff_sdc.tcl and handoff_check.tcl after the level's
# settings, with lib_tag, tiles and the HANDOFF_* variables set.
#
# Sign-off reads its own copies of the SEQ Liberty (HANDOFF_SEQ_LIB), whose
# clock gates have no 'when' on their clock arc. With the flow's copies,
# shift mode's case analysis stops the clock at the gates, and 2304 of the
# tile's 5076 registers go unclocked.
suppress_msg 1212 1111
foreach vt $vt_list {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set dir [expr {$group eq "SEQ" ? $::env(HANDOFF_SEQ_LIB) : $::env(FLOW_LIB)}]
    read_liberty [glob $dir/asap7sc7p5t_${group}_${vt}_${lib_tag}_*.lib]
  }
}
foreach macro $blackbox_libs {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}

if {[llength $tiles]} {
  read_verilog $::env(HANDOFF_TILE_NETLIST)
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

read_spef $::env(HANDOFF_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(HANDOFF_TILE_SPEF)
}

# -----------------------------------------------------------------------------
# Registers of this level
# -----------------------------------------------------------------------------
# Sign-off times the layout, where the register files and the tiles are
# blocks, and the helper leaves blocks out of the mean clock arrival. In a
# flat session it would count them, and every register inside the tiles:
# the top's mean then falls on a tile register 54 ps early (slow). While the
# constraints are read, the helper sees this level's own registers only.
proc own_registers_begin {} {
  rename ::sta::all_registers ::sta::all_registers_flat
  proc ::sta::all_registers {args} {
    set found [::sta::all_registers_flat {*}$args]
    if {"-clock_pins" ni $args} {
      return $found
    }
    lmap pin $found {
      set instance [$pin instance]
      set path [split [sta::get_full_name $instance] /]
      if {[[$instance cell] name] in $::blackbox_libs} continue
      if {[llength $path] > 1 && [lindex $path 0] in $::tiles} continue
      set pin
    }
  }
}

proc own_registers_end {} {
  rename ::sta::all_registers {}
  rename ::sta::all_registers_flat ::sta::all_registers
}
