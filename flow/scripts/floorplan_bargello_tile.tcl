# =============================================================================
# floorplan_bargello_tile.tcl  Tile macro rows and pin plan
# =============================================================================
# Drawn in the tile's own frame (R0): ports on the west edge, spine on the
# east edge, port 0's slice in the south half and port 1's in the north.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] \
  [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] core_x0 core_y0 core_x1 core_y1
foreach var {core_x0 core_y0 core_x1 core_y1} {
  set $var [expr {[set $var] / double($dbu)}]
}
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set slice_height [expr {($core_y1 - $core_y0) / 2.0}]

proc on_grid {value step origin} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# -----------------------------------------------------------------------------
# Macros by slice
# -----------------------------------------------------------------------------
# Each slice has one input pair (two 128x64 beside each other, one 64-bit
# half each) and one output pair (two 64x64). A macro's slice is the port
# index in its instance path.
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list $ingress_macro $egress_macro]} {
    continue
  }
  if {![regexp $macro_slice_regexp [$inst getName] -> slice]} {
    error "floorplan: no slice index in [$inst getName]"
  }
  dict lappend macros $slice,$master [$inst getName]
}

# West to east in a slice: west logic (ingress register, reassembler), the
# output pair with pins west towards the reassembler, the input pair with
# pins east towards the serializers, east logic (serializers,
# deserializers). The second macro of each pair has its pin channel between
# the two, sized for hold buffers at every input pin.
foreach slice $slice_names {
  set band_y0 [expr {$core_y0 + $slice * $slice_height}]
  set output_pair [lsort [dict get $macros $slice,$egress_macro]]
  set input_pair [lsort [dict get $macros $slice,$ingress_macro]]
  if {[llength $output_pair] != 2 || [llength $input_pair] != 2} {
    error "floorplan: slice $slice has [llength $input_pair] input and [llength $output_pair] output macros"
  }

  set x [expr {$core_x0 + $west_logic_width}]
  foreach name $output_pair orient {R0 R0} {
    set inst [$block findInst $name]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [on_grid [expr {$band_y0 + ($slice_height - $height) / 2.0}] [expr {2 * $row_height}] $core_y0]
    place_macro -macro_name $name -location [list [on_grid $x $site_width $core_x0] $y] -orientation $orient
    set x [expr {$x + $width + $macro_pin_channel}]
  }
  set x [expr {$x - $macro_pin_channel + 2 * $macro_halo}]
  foreach name $input_pair orient {MY MY} {
    set inst [$block findInst $name]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [on_grid [expr {$band_y0 + ($slice_height - $height) / 2.0}] [expr {2 * $row_height}] $core_y0]
    place_macro -macro_name $name -location [list [on_grid $x $site_width $core_x0] $y] -orientation $orient
    set x [expr {$x + $width + $macro_pin_channel}]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Buses keep their bit order. The clock pin sits at the north end of the
# east edge, which the mirrored copies at the top turn towards the die centre.
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}
proc edge_range {from to} {
  global core_y0 slice_height
  return [format "%.2f-%.2f" [expr {$core_y0 + $from * 2 * $slice_height}] [expr {$core_y0 + $to * 2 * $slice_height}]]
}

set_io_pin_constraint -region left:[edge_range 0.02 0.24] -pin_names [port_names ing0_*]
set_io_pin_constraint -region left:[edge_range 0.26 0.48] -pin_names [port_names egr0_*]
set_io_pin_constraint -region left:[edge_range 0.52 0.74] -pin_names [port_names ing1_*]
set_io_pin_constraint -region left:[edge_range 0.76 0.98] -pin_names [port_names egr1_*]

set link_0 [concat [port_names link_out*] [port_names link_in*]]
set link_low {}
set link_high {}
foreach name $link_0 {
  regexp {\[(\d+)\]} $name -> bit
  if {$bit < 128} {
    lappend link_low $name
  } else {
    lappend link_high $name
  }
}
set_io_pin_constraint -region right:[edge_range 0.02 0.48] -pin_names $link_low
set_io_pin_constraint -region right:[edge_range 0.52 0.85] -pin_names $link_high

set control {}
foreach pattern {req_* grant_* served_* rx_start* cnt_* slot_* ready_early cfg_timeout* rst_n scan_* test_mode} {
  lappend control {*}[port_names $pattern]
}
set_io_pin_constraint -region right:[edge_range 0.86 0.97] -pin_names $control

set clock_y [expr {$die_height - 1.0}]
place_pin -pin_name clk -layer $io_layer_horizontal -location [list $die_width $clock_y] \
  -pin_size {0.2 0.024} -force_to_die_boundary

place_pins -hor_layers $io_layer_horizontal -ver_layers $io_layer_vertical \
  -min_distance 1 -min_distance_in_tracks \
  -exclude top:* -exclude bottom:*
