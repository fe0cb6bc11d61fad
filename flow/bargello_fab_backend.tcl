# =============================================================================
# bargello_fab_backend.tcl  Top settings from clock tree to views
# =============================================================================

# -----------------------------------------------------------------------------
# Clock trunk and spine tree
# -----------------------------------------------------------------------------
# The trunk runs east along the south channel from the corner pin, then
# north up the spine's free lane to the die centre, with a buffer every
# trunk_step. The tile branches and the spine's tree hang from its end.
set clock_port          clk
set trunk_buffer        BUFx16f_ASAP7_75t_L
set trunk_step          40.0
set trunk_channel_y     5.4
set branch_buffer       BUFx12f_ASAP7_75t_L
set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set delay_buffer        BUFx4_ASAP7_75t_L
set macro_clock_pins    {}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
set setup_margin        10
set hold_margin         10

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set route_adjustment    0.25
set route_wns_floor     -50
set fill_cells          {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
