# =============================================================================
# flat_timing.tcl  Flat timing across tile and top, and boundary slacks
# =============================================================================
# Run in sta from the repository root, one mode and corner a session. With
# FLAT_LEVEL bargello_fab the top is linked with the tile netlist under all
# four instances; with bargello_tile the tile is timed alone against its own
# budgets, which gives the standalone column of the boundary table.
#
# Netlists and parasitics are sign-off's own, from each level's last full
# run under SIGNOFF_BUILD: LEVEL/layout/final.v and LEVEL/parasitics/
# CORNER.spef, a tile's read under each instance with -path.
set level    $::env(FLAT_LEVEL)
set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set flow_dir $::env(FLOW_BUILD)
set so_dir   $::env(SIGNOFF_BUILD)
set lib_dir  $::env(FLOW_LIB)
set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir  $flow_dir/bargello_fab/flat

# Before the top has a sign-off run, FLAT_FAB_NETLIST and FLAT_FAB_SPEF may
# name the top's netlist and estimated parasitics from an earlier stage
# (CORNER in the SPEF path stands for slow or fast), and FLAT_OUT another
# folder.
set fab_netlist $so_dir/bargello_fab/layout/final.v
set fab_spef    $so_dir/bargello_fab/parasitics/[dict get {slow SS fast FF} $corner].spef
if {[info exists ::env(FLAT_FAB_NETLIST)]} {
  set fab_netlist $::env(FLAT_FAB_NETLIST)
  set fab_spef    [string map [list CORNER $corner] $::env(FLAT_FAB_SPEF)]
}
if {[info exists ::env(FLAT_OUT)]} {
  set out_dir $::env(FLAT_OUT)
}
file mkdir $out_dir

set vt_list   {LVT RVT SLVT}
set lib_tag   [dict get {slow SS fast FF} $corner]
set tiles     {u_tile_0 u_tile_1 u_tile_2 u_tile_3}

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------
# The platform's Liberty warnings, in sta's own command
suppress_msg 1212 1111
foreach vt $vt_list {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_tag}_*.lib]
  }
}

# The platform's clock gate arc holds a when condition under which OpenSTA
# passes no edge in shift mode, so the gated registers went untimed (2,304
# of the tile's 5,076). Sign-off's own copies of the SEQ Liberty drop it.
set seq_dir $so_dir/$level/liberty$platform/lib/NLDM
foreach vt $vt_list {
  set seq [glob -nocomplain $seq_dir/asap7sc7p5t_SEQ_${vt}_${lib_tag}_*.lib]
  if {[llength $seq] != 1} {
    error "flat_timing: no SEQ Liberty of sign-off for $vt $lib_tag in $seq_dir"
  }
  read_liberty $seq
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $so_dir/bargello_tile/layout/final.v
if {$level eq "bargello_fab"} {
  read_verilog $fab_netlist
}
link_design $level

# Each tile copy takes the tile's own extraction under its instance name.
if {$level eq "bargello_fab"} {
  read_spef $fab_spef
  foreach tile $tiles {
    read_spef -path $tile $so_dir/bargello_tile/parasitics/$lib_tag.spef
  }
} else {
  read_spef $so_dir/bargello_tile/parasitics/$lib_tag.spef
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The flow's constraint files of the level, with the clock driver first as
# in sign-off's configuration.
set ::clock_tree_built 1
source flow/$level.tcl
set sdc_files [set sdc_$mode]
set driver constraints/$level/clock_driver.sdc
read_sdc $driver
foreach file $sdc_files {
  if {$file ne $driver} {
    read_sdc $file
  }
}

# -----------------------------------------------------------------------------
# Whole design
# -----------------------------------------------------------------------------
set tag ${level}_${mode}_$corner
report_checks -path_delay max -group_path_count 10 -digits 1 > $out_dir/$tag.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $out_dir/$tag.rpt
set figures [open $out_dir/$tag.figures w]
puts $figures [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $figures [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $figures [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $figures
puts "$tag: [exec cat $out_dir/$tag.figures | tr \n { }]"

# -----------------------------------------------------------------------------
# Boundary slack by tile port group
# -----------------------------------------------------------------------------
# name, direction as seen from the tile, port patterns
set port_groups {
  ingress     in  {ing*_valid ing*_sop ing*_data*}
  ing_credit  out {ing*_credit}
  egress      out {egr*_valid egr*_sop egr*_data*}
  egr_credit  in  {egr*_credit}
  link_in     in  {link_in*}
  link_out    out {link_out*}
  request     out {req_*}
  grant       in  {grant_*}
  served      out {served_*}
  rx_start    in  {rx_start*}
  count       in  {cnt_valid* cnt_count*}
  count_pop   out {cnt_pop*}
  release     out {slot_release*}
  control     in  {ready_early cfg_timeout* slot_start rst_n}
}

# get_property gives the slack in the SDC's unit (ps).
proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "--" : [format %.1f $worst]}]
}

set contexts [expr {$level eq "bargello_fab" ? $tiles : {alone}}]
set table [open $out_dir/boundary_$tag.tsv w]
foreach {name direction patterns} $port_groups {
  foreach context $contexts {
    if {$context eq "alone"} {
      set ports [get_ports -quiet $patterns]
      set selector [expr {$direction eq "in" ? "-from" : "-to"}]
      set objects $ports
    } else {
      set objects {}
      foreach pattern $patterns {
        lappend objects {*}[get_pins -quiet $context/$pattern]
      }
      set selector -through
    }
    if {[llength $objects] == 0} {
      continue
    }
    set setup [worst_slack $selector $objects -path_delay max]
    set hold [worst_slack $selector $objects -path_delay min]
    puts $table "$name\t$context\t$setup\t$hold"
  }
}
close $table
