# =============================================================================
# synth.tcl  Yosys synthesis at the slow corner
# =============================================================================
yosys -import

set level   $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_OUT)
set lib_dir $::env(FLOW_LIB)
source flow/$level.tcl

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
set cell_libs {}
foreach vt $vt_list {
  set tag [string map {VT {}} $vt]
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib]
  }
}
set flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_list 0]_SS_*.lib]
set primary [string map {VT {}} [lindex $vt_list 0]]

foreach lib $cell_libs {
  read_liberty -lib -overwrite $lib
}
foreach macro $blackbox_libs {
  read_liberty -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}

set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# -----------------------------------------------------------------------------
# Read RTL
# -----------------------------------------------------------------------------
# The clock gate wrapper is replaced by its cell view. Macros stay black
# boxes from their Liberty, and hardened blocks from their RTL ports.
set sources {}
foreach file $::env(RTL_FILES) {
  if {[file tail $file] ne "clock_gate.sv"} {
    lappend sources $file
  }
}
lappend sources flow/scripts/cells_clock_gate.v

# Storage is in macros, so register arrays become flops without a memory
# step, which can't map arrays written from several gated clocks.
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --no-implicit-memories --top $design]
foreach block $hard_blocks {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $design

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------
synth -top $design -noabc
opt_clean -purge

# Register names survive mapping this way, which the equivalence check needs.
splitnets
yosys rename -wire

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $constr "set_load 3.898"
close $constr
abc -script flow/scripts/abc_delay.script {*}$lib_args {*}$dont_use_args -constr $out_dir/abc.constr

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------
tee -q -o $out_dir/synth_modules.rpt stat {*}$lib_args -top $design

# Cells per module, summed over the instances that slang made unique
set report [open $out_dir/synth_modules.rpt]
set text [read $report]
close $report
set totals {}
set module ""
foreach line [split $text \n] {
  if {[regexp {^=== ([^$ ]+)\S* ===$} $line -> module]} {
    continue
  }
  if {$module ne "" && [regexp {^\s+(\d+)\s+([-\d.eE+]+) cells$} $line -> cells area]} {
    if {![dict exists $totals $module]} {
      dict set totals $module {0 0 0.0}
    }
    lassign [dict get $totals $module] count sum total
    if {![string is double -strict $area]} {
      set area 0.0
    }
    dict set totals $module [list [incr count] [incr sum $cells] [expr {$total + $area}]]
    set module ""
  }
}
set summary [open $out_dir/synth_cells.rpt w]
puts $summary [format "%-20s %9s %9s %12s" module instances cells area_um2]
foreach module [lsort [dict keys $totals]] {
  puts $summary [format "%-20s %9d %9d %12.1f" $module {*}[dict get $totals $module]]
}
close $summary
puts [exec cat $out_dir/synth_cells.rpt]

flatten
opt_clean -purge

# Hardened blocks keep the ports of their RTL but none of its parameters,
# which the netlist readers of the layout tools don't take.
foreach block $hard_blocks {
  set dump [tee -q -s result.string dump t:$block]
  foreach {match name} [regexp -all -inline {parameter (?:signed |real )?\\(\S+)} $dump] {
    setparam -unset $name t:$block
  }
}
tee -o $out_dir/synth_stat.rpt stat {*}$lib_args
tee -o $out_dir/synth_check.rpt check -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
