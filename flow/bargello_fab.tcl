# =============================================================================
# bargello_fab.tcl  Flow settings of the top level
# =============================================================================

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set design              bargello_fab
set sdc_func            {constraints/bargello_fab/func.sdc constraints/bargello_fab/clock_driver.sdc}
set sdc_shift           {constraints/bargello_fab/shift.sdc constraints/bargello_fab/clock_driver.sdc}
set hard_blocks         {bargello_tile}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
set vt_list             {LVT RVT SLVT}
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set blackbox_libs       {fakeregfile_128x64 fakeregfile_64x64}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The die holds a port buffer channel, two tiles and a gap on each side of
# the spine across, and a south channel for the clock, reset, register port
# and scan, two tiles and a north margin up.
set row_height          0.27
set site_width          0.054
set die_size            {264.384 248.400}
set core_margin         1.08
set core_utilization    {}

set port_channel        4.32
set spine_gap           2.16
set spine_width         60.0
set south_channel       8.64
set north_margin        2.16
set corner_pin_span     40.0

set macro_halo          1.0
set tile_gap            1.08
set tile_names          {u_tile_0 u_tile_1 u_tile_2 u_tile_3}
set tile_orients        {R0 MX MY R180}
set count_fifo_regexp   {u_count_fifo_(\d)\.}

# Spine fences: the register block in a band at the south end, and one
# quarter for each tile's stations, output multiplexers and count FIFO,
# clear of a band at the die centre for the unfenced matcher. Repair
# buffers belong to no fence, so a lane down the middle of the spine and
# strips along the tile edges stay free for them. The centre band grew
# from 60 um with the matcher's wait order, which raised the cells outside
# the fences from 11,108 to 15,389 while the quarters stayed at 24 to 37%.
set register_height     24.0
set matcher_height      84.0
set spine_lane          6.0
set fence_gap           2.16
# The global placer treats inclusive and exclusive fences alike (runs
# fab-03 and fab-04). NONE leaves the spine unfenced, as in run fab-05.
set fence_type          INCLUSIVE

set io_layer_horizontal M4
set io_layer_vertical   M5
set min_routing_layer   M2
set max_routing_layer   M7
set min_clock_layer     M4

set tap_cell            TAPCELL_ASAP7_75t_R
set tap_distance        25

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
# layer, width, spacing, pitch, offset
# With M7 every 10.8 um and M8 and M9 every 21.6 um the top dropped 5.9%
# (run fab-10), most of it in the mesh between bumps and in the tiles' M6
# pins between M7 crossings. A rebuilt grid on that layout read 2.6% with
# M8 and M9 every 5.4 um, and 2.0% with M7 every 5.4 um as well.
set supply_pin_layer    M9
set pdn_rails           {M1 M2}
set pdn_straps {
  M5  0.120  0.072   5.400  0.300
  M6  0.288  0.096   5.400  0.513
  M7  0.544  0.096   5.400  1.000
  M8  1.600  0.400   5.400  2.000
  M9  1.600  0.400   5.400  2.000
}
# layers, cut pitch; pdngen's default vias above M6 break the via spacing
set pdn_connects {
  {M1 M2}  {}
  {M2 M5}  {}
  {M5 M6}  {}
  {M6 M7}  {0.078 0.078}
  {M7 M8}  {}
  {M8 M9}  {0.114 0.114}
}
set pdn_macro_connects {
  {M4 M5}  {}
  {M6 M7}  {0.078 0.078}
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# The spine's cells fill about 37% of its free ground before repair. At a
# target of 0.60, with repair, the tree and hold buffers on top, bins of
# 5 um reached 70 to 80% in the quarters, where the router left hundreds
# of markers a bin (run fab-09); bins under 60% had tens.
set place_density       0.50
# Timing-driven passes keep no buffer: buffers born inside a spine fence
# belong to no group, and with them the unfenced cells diverged.
set place_options       {-keep_resize_below_overflow 0}
set max_fanout          32
set scan_chains         4
set scan_in_base        16
