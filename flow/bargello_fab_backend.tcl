# =============================================================================
# bargello_fab_backend.tcl  Top settings from clock tree to views
# =============================================================================

# -----------------------------------------------------------------------------
# Clock trunk and spine tree
# -----------------------------------------------------------------------------
# The trunk runs east along the south channel from the corner pin, then
# north up the spine's free lane to the die centre, with a buffer every
# trunk_step. The tile branches and the spine's tree hang from its end.
# Trunk and branch buffers are SLVT: they are common to every register, and
# the LVT trunk took 265 ps of the 600 ps insertion target (rehearsal of run
# fab-09, 682 ps in all); in SLVT the tile pins were clocked at 213 ps.
set clock_port          clk
set trunk_buffer        BUFx16f_ASAP7_75t_SL
set trunk_step          40.0
set trunk_channel_y     5.4
set branch_buffer       BUFx12f_ASAP7_75t_SL
set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set delay_buffer        BUFx4_ASAP7_75t_L
set balance_tolerance   15.0
# The count FIFO register files' clock pins, hung on the register tree beside
# a leaf: the spine's tree is three levels deep, so a feed from higher up
# would sit far from the macro.
set macro_clock_pins    {rclk wclk}
set macro_clock_buffer  BUFx12_ASAP7_75t_L
set macro_clock_levels  1

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
set setup_margin        10
set hold_margin         10
set slew_margin         20
set cap_margin          20

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# At 0.25 the first global route after the tree left 305 overflows after
# five iterations, in a column of G-cells at the east edge of the spine's
# free lane, each over by one or two tracks (rehearsal of run fab-09).
set route_adjustment    0.15
set route_wns_floor     -50
set fill_masters        {FILLER FILLERxp5}
