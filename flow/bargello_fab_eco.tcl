# =============================================================================
# bargello_fab_eco.tcl  Top settings of the ECO stage alone
# =============================================================================

# -----------------------------------------------------------------------------
# Far loads of the station fanout nets
# -----------------------------------------------------------------------------
# A station bit's fanout buffer whose multiplexers lie in two spine
# quadrants drives about 100 um of wire. On the routed top such loads read
# up to 378 ps, and the resizer's own buffering of them on estimated wires
# made them worse (43 pins over, up to 604 ps, run fab-13). The ECO puts a
# buffer of the driver's size beside the loads farther than this distance
# (um) from the driver and keeps the resizer off both nets.
set eco_split_distance  40

# -----------------------------------------------------------------------------
# Slew watch limit
# -----------------------------------------------------------------------------
# Pins just under sign-off's 320 ps on the routed extraction can end over it:
# the Vt recovery after this stage and the stage's own reroute moved
# fanout_split_269658/A, 133 um from its driver, from 317.2 ps on the routed
# extraction to 324.5 ps on the final one and in sign-off (run fab-20). The
# stage takes 5% off the limit, so such nets are split and repaired here.
set eco_slew_watch      304

# -----------------------------------------------------------------------------
# Setup margin
# -----------------------------------------------------------------------------
# Sign-off's extraction read 1.2 ps worse than the flow's on fab-13's final
# top, and its rerouted nets moved the worst path by 3.5 ps. Flat timing
# reads the register port's paths 12.3 ps worse than the top's own timing
# on the tile views (fab-16: reg_req to u_spine.u_regs.request, +11.8 ps in
# sign-off and -0.5 ps flat), because its mean arrival, the budgets'
# reference, counts the tiles' registers through their own trees.
set eco_setup_margin    20

# -----------------------------------------------------------------------------
# Hold margin
# -----------------------------------------------------------------------------
# Hold is repaired before the stage's reroute, on the routed extraction. In
# fab-21 a path at +0.4 ps at FF before it ended at -0.4 ps after the
# reroute of 1,598 nets, and sign-off's extraction read fab-20's hold
# 0.3 ps below the stage's own. Paths under this margin (ps) are repaired.
set eco_hold_margin     5

# -----------------------------------------------------------------------------
# Clock slew
# -----------------------------------------------------------------------------
# Sign-off holds register clock pins to 60 ps at TT, about 66 ps at SS on
# this tree (fab-15: one gated crossbar leaf at 60.9 ps TT and 66.8 ps SS).
# Drivers of a pin over eco_clock_slew at SS go up one size.
set eco_clock_slew          60
# Drivers of a pin over eco_clock_move_slew at SS whose loads' centroid lies
# farther than eco_clock_distance (um) go to that centroid.
set eco_clock_move_slew     50
set eco_clock_distance      15
set eco_clock_sizes         {BUFx2 BUFx3 BUFx3 BUFx4 BUFx4 BUFx6f BUFx6f BUFx8 BUFx8 BUFx12 BUFx12 BUFx16f}

# -----------------------------------------------------------------------------
# Slew repair on estimated wires
# -----------------------------------------------------------------------------
# In fab-18 the ECO's repair_design, on wires it took as zero, put an
# HB1xp67 in front of a 142 um station net (591 ps, 47.9 fF, and setup
# -38.7 ps at u_tile_3/link_in[11]). It now repairs on placement estimates of
# the wires, with synthesis's unusable cells barred.
set eco_repair_on_estimates 1

# -----------------------------------------------------------------------------
# Early clock gates and tiles
# -----------------------------------------------------------------------------
# Where eco_gate_window (ps) is set, a gate or a tile whose earliest register
# comes that much before the latest, and whose latest comes eco_gate_guard
# before it, gets delay cells ahead of it (gate_balance.tcl), at most
# eco_gate_delay_max each, of eco_gate_delay_cell.
# The top leaves it unset: the tree stage balances the gates
# (bargello_fab_backend.tcl). Fab-28's ECO stage ran it with a window of
# 75 ps and BUFx4_ASAP7_75t_L, at most 4 (commits 4c9c7b4 to e82aeb0): its
# skew came to 68.3 ps at SS on the spine's registers, but the counters came
# about 50 ps later than the stage had measured, and the routed stage ended
# at -42.7 ps of hold and -57.9 ps of setup at SS (runs/fab-26.rst).
