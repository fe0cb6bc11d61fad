# =============================================================================
# pdn.tcl  Power grid
# =============================================================================
source flow/scripts/load.tcl
read_timing
read_db $out_dir/floorplan.odb

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
foreach layer $pdn_rails {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
foreach {layer width spacing pitch offset} $pdn_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}
foreach {layers cut_pitch} $pdn_connects {
  if {[llength $cut_pitch]} {
    add_pdn_connect -grid core -layers $layers -cut_pitch $cut_pitch
  } else {
    add_pdn_connect -grid core -layers $layers
  }
}

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------
# The core straps pass over the macros, whose supply pins are horizontal
# rails on M4 (register files) or M6 (the tile), and are joined to them here.
# A level may give the macros straps of their own (pdn_macro_straps).
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
if {[info exists pdn_macro_straps]} {
  foreach {layer width spacing pitch offset} $pdn_macro_straps {
    add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing \
      -pitch $pitch -offset $offset
  }
}
foreach {layers cut_pitch} $pdn_macro_connects {
  if {[llength $cut_pitch]} {
    add_pdn_connect -grid macros -layers $layers -cut_pitch $cut_pitch
  } else {
    add_pdn_connect -grid macros -layers $layers
  }
}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# Cells are not placed yet, so only fixed instances are judged here.
check_power_grid -net VDD -floorplanning -error_file $out_dir/pdn_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $out_dir/pdn_vss.rpt

write_db $out_dir/pdn.odb
