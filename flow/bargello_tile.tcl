# =============================================================================
# bargello_tile.tcl  Flow settings of the hardened tile
# =============================================================================

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set design              bargello_tile
set sdc_func            {constraints/bargello_tile/func.sdc constraints/bargello_tile/clock_driver.sdc constraints/bargello_tile/budget_second.sdc}
set sdc_shift           {constraints/bargello_tile/shift.sdc constraints/bargello_tile/clock_driver.sdc}
set hard_blocks         {}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
set vt_list             {LVT RVT SLVT}
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set blackbox_libs       {fakeregfile_128x64 fakeregfile_64x64}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The outline was sized at RTL freeze for 52% utilization, with the core
# 1.25 times as high as wide, and is fixed.
set core_utilization    0.52
set die_size            {94.608 117.720}
set core_margin         1.08

set row_height          0.27
set site_width          0.054

set macro_halo          1.0
set macro_pin_channel   4.32
set west_logic_width    16.2
set slice_names         {0 1}
set macro_slice_regexp  {\\?\[([01])\\?\]\.}
set ingress_macro       fakeregfile_128x64
set egress_macro        fakeregfile_64x64

set io_layer_horizontal M4
set io_layer_vertical   M5
set min_routing_layer   M2
set max_routing_layer   M6
set min_clock_layer     M4

set tap_cell            TAPCELL_ASAP7_75t_R
set tap_distance        25

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
# layer, width, spacing, pitch, offset
# At a 5.4 um pitch on M5 and M6 (run tile-08) the static drop was 0.72%
# at the cells and 1.24% at the register files, against the tile's 0.6%:
# most of it in the M5-M6 vias and along the M5 straps. Both pitches are
# halved, which gives each crossing a quarter of the current.
set supply_pin_layer    M6
set pdn_rails           {M1 M2}
set pdn_straps {
  M5  0.120  0.072  2.700  0.300
  M6  0.288  0.096  2.700  0.513
}
# layers, cut pitch
set pdn_connects {
  {M1 M2}  {}
  {M2 M5}  {}
  {M5 M6}  {}
}
# Over the register files the M5 straps stand at half the core pitch again:
# their current enters the grid through the M5 straps above them alone.
set pdn_macro_straps {
  M5  0.120  0.072  1.350  0.300
}
set pdn_macro_connects {
  {M4 M5}  {}
  {M5 M6}  {}
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density       0.60
set max_fanout          32
set scan_chains         4
set scan_in_base        0
