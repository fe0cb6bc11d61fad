# =============================================================================
# final.tcl  Filler, final database, DEF, netlist, timing
# =============================================================================
source flow/scripts/load.tcl
source flow/scripts/corners.tcl
load_clocked eco.odb

# -----------------------------------------------------------------------------
# Filler
# -----------------------------------------------------------------------------
# Each Vt has its own implant, and a gap takes the filler of its
# neighbours' Vt, so every Vt in use gets its fillers.
set fillers {}
foreach master $fill_masters {
  foreach vt $vt_list {
    lappend fillers ${master}_ASAP7_75t_[string map {VT {}} $vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------
# The netlist leaves out taps and filler, which have no function.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $physical $out_dir/final.v

# -----------------------------------------------------------------------------
# Timing on extracted parasitics
# -----------------------------------------------------------------------------
read_extracted $out_dir/final.spef
report_corners final
report_clock_arrivals final $clock_port
