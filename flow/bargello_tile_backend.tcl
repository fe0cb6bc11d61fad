# =============================================================================
# bargello_tile_backend.tcl  Tile settings from clock tree to views
# =============================================================================
# Kept apart from the placement settings, so that a change here reruns the
# back end only.

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
set clock_port          clk
set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set macro_clock_pins    {rclk wclk}
set macro_clock_buffer  BUFx12_ASAP7_75t_L
set macro_clock_levels  3
# A clock gate whose registers come after every ungated one drives its leaves
# itself (gate_trim.tcl). At the tree stage of tile-12, ICGx3 left one gate's
# output at 73.5 ps of slew, ICGx5 at 49.0 ps, and ICGx8DC trimmed 3.7 ps of
# the 48.2 ps skew where ICGx5 trimmed 15.8.
set gate_trim_cell      ICGx5_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Setup margin 20 ps from tile-10: the second budget frees the spine-edge
# paths, and tile-09 ended at +3.2 ps on an internal path with 10.
set setup_margin        20
set hold_margin         15
set slew_margin         20
set cap_margin          20

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set route_adjustment    0.25
set route_wns_floor     -20
set fill_masters        {FILLER FILLERxp5}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
set view_corners        {slow SS typical TT fast FF}
