# =============================================================================
# image.tcl  Boxes of the placed level for its picture
# =============================================================================
# Writes one line a box (kind, corners in um) for image.py to draw.
set level $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_OUT)
read_db $out_dir/placed.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set file [open $out_dir/placed.boxes w]
proc box {file kind rect} {
  global dbu
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$rect xMin] / $dbu}] [expr {[$rect yMin] / $dbu}] \
    [expr {[$rect xMax] / $dbu}] [expr {[$rect yMax] / $dbu}]]
}

box $file die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match SDFH* [$master getName]]} {
    set kind flop
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } else {
    set kind cell
  }
  box $file $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    box $file [expr {[$bterm getName] eq "clk" ? "clock" : "pin"}] [$bpin getBBox]
  }
}
close $file
