# =============================================================================
# cts.tcl  Clock tree, post-tree timing repair
# =============================================================================
source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/scripts/scan_ports.tcl
read_corners
read_db $out_dir/placed.odb
set_estimates
read_constraints func

set block [ord::get_db_block]
set clock_net [[$block findBTerm $clock_port] getNet]

# -----------------------------------------------------------------------------
# Scan port buffers
# -----------------------------------------------------------------------------
# Chain ports that meet a flop or logic directly get their buffer here
# (scan_ports.tcl), placed at the pin and legalized with the tree.
scan_port_buffers $scan_in_base $scan_chains [string map {VT {}} [lindex $vt_list 0]]

# -----------------------------------------------------------------------------
# Register file clocks off the tree
# -----------------------------------------------------------------------------
# The builder would give the macros a tree of their own, clocked well before
# the flops. Their pins are taken off here and hung on the flops' leaves
# once the tree stands.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $clock_net} {
      error "cts: [$inst getName]/$pin is not on $clock_port"
    }
    $iterm disconnect
    lappend macro_pins $iterm
  }
}
puts "cts: [llength $macro_pins] macro clock pins taken off $clock_port"

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The builder's double-spacing rule on the upper nets made the router take
# gated trunks out of the macro pin channels and round the die, adding up
# to 180 ps, so the tree is built without it.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

# -----------------------------------------------------------------------------
# Register file clocks onto the tree
# -----------------------------------------------------------------------------
# Each macro gets a buffer of its own beside its clock pins, fed from the
# tree macro_clock_levels buffers above the flops of its nearest ungated
# leaf. A clock pin loads 25 fF:
# hung on a leaf, two of them clocked the macro 70 ps after the mean, and
# write data then needed about 1,000 hold buffers. From two levels up the
# macro is clocked a little ahead of the gated receiver flops that write it.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc tree_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  if {$driver ne "NULL" && ![dict exists $leaves [$driver getName]]
      && [string match BUF* [[$driver getMaster] getName]]
      && [tree_root [[$driver findITerm A] getNet]] eq $clock_net} {
    dict set leaves [$driver getName] $driver
  }
}
puts "cts: [dict size $leaves] ungated leaf buffers"

set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach iterm $macro_pins {
  dict lappend macros [[$iterm getInst] getName] $iterm
}
set index 0
dict for {name iterms} $macros {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance 0
  dict for {leaf_name leaf} $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  for {set level 1} {$level < $macro_clock_levels} {incr level} {
    set parent [net_driver $feed]
    if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} {
      break
    }
    set feed [[$parent findITerm A] getNet]
  }
  set pins {}
  foreach iterm $iterms {
    $iterm connect $feed
    set pin [[$iterm getMTerm] getName]
    lappend pins {*}[get_pins -of_objects [get_cells $name] -filter "name == $pin"]
  }
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pins \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
  puts [format "cts: %s clocked from %s on %s" $name [$feed getName] \
    [[[lindex $iterms 0] getNet] getName]]
  incr index
}

# -----------------------------------------------------------------------------
# Legal placement of the tree
# -----------------------------------------------------------------------------
set_placement_padding -global -left 0 -right 0
detailed_placement
global_connect

# -----------------------------------------------------------------------------
# Constraints against the built tree
# -----------------------------------------------------------------------------
# Read again so that the port budgets count from a register at the mean
# clock arrival rather than from the ideal clock edge.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints func
estimate_parasitics -placement
report_cts -out_file $out_dir/cts_tree.rpt
report_corners cts_built
report_clock_arrivals cts_built $clock_port

# -----------------------------------------------------------------------------
# Late gated branches (gate_trim.tcl)
# -----------------------------------------------------------------------------
# A gate whose registers are clocked after every ungated register loses the
# builder's buffer below it and drives its leaves itself. The tree then
# stands legal again, and the constraints are read once more, since the mean
# arrival that the port budgets count from moves.
source flow/scripts/gate_trim.tcl
trim_late_gates
detailed_placement
global_connect
estimate_parasitics -placement
read_constraints func
estimate_parasitics -placement
report_clock_arrivals cts_trimmed $clock_port

# -----------------------------------------------------------------------------
# Timing repair at the slow and fast corners
# -----------------------------------------------------------------------------
# Setup is repaired with scan held off, since scan_en reaches no flop at
# 1 GHz in either mode.
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_hold_free_scan $hold_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# -----------------------------------------------------------------------------
# Legal placement and checks
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
report_corners cts
report_clock_arrivals cts $clock_port
write_db $out_dir/cts.odb
