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
# The group means above leave the register block's counter gates, each over
# 32 registers two buffers deep, early: in fab-28's tree stage their
# registers came from 412 ps at SS and the latest register at 496 ps, and on
# the routed extraction 408 to 529 ps (121 ps of skew). After the group
# balance, a gate or tile whose earliest register comes more than
# gate_window before the latest gets delay buffers ahead of it, at most
# gate_delay_max (gate_balance.tcl). Routing spread fab-28's registers by
# 37 ps more than the tree stage's estimate, and the top's check allows
# 100 ps, hence 45. A gate or tile whose latest register lies within
# gate_guard of the latest gets none, since one delay buffer adds 10 to
# 24 ps (fab-29's first tree stage).
set gate_window         45.0
set gate_guard          25.0
set gate_delay_max      6
# The count FIFO register files' clock pins, hung on the register tree beside
# a leaf: the spine's tree is three levels deep, so a feed from higher up
# would sit far from the macro.
set macro_clock_pins    {rclk wclk}
set macro_clock_buffer  BUFx12_ASAP7_75t_L
set macro_clock_levels  1

# Buffers with at least this many loads spread over this many um (x plus y)
# go to the median of their loads before the tree is built.
set fanout_min_loads    4
set fanout_min_span     80.0
# Loads of such a buffer that lie in two groups at least this far apart
# (um, along x or y) get a second buffer at the far group. The ECO stage
# split six station nets at 40 um from their driver (run fab-14), each with
# about 100 um between its two groups.
set fanout_split_gap    40.0
# The far group's buffer drives a few multiplexers close by, and is placed
# as a BUFx2 in its station buffer's Vt. Placed in the station buffer's
# master (BUFx6f for most), about 130 of them beside the north count FIFO
# macro drew 0.9 mW within 12 um, where sign-off read a VSS drop of 2.50%
# against the top's 2.4% share (run fab-15). The ECO stage took them down
# to BUFx2 on the routed top instead (runs fab-16 to fab-22), and with that
# rerouted about 1,600 nets (fab-22: 762 buffers resized, 1,616 nets
# rerouted, and a router that stayed at four markers from its 31st to its
# 45th iteration); placed at BUFx2, they are sized up by the global route
# stage's repairs only where its estimate asks for it, before detailed
# routing.
set fanout_split_size   BUFx2

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
set setup_margin        10
set hold_margin         10
# The tile views' fast clock-to-output arcs read up to 27 ps (12%) later
# than the tile's early paths in flat timing (run fab-10, link_out -13.4 ps
# flat against +0.4 ps on the views), so the top's hold repair takes 12%
# more off them than the SDC's 5%.
set block_early_derate  0.84
# After the layer fit below, sign-off's extraction still reads the long
# spine nets' slew up to 1.46 times the global route's estimate (median
# 1.18, run fab-10), since more of their capacitance sits behind the wire's
# resistance than the estimate puts there.
set slew_margin         30
set cap_margin          20
# Slew misses left on the routed extraction are repaired in the ECO stage,
# which reroutes every net whose pins changed. The extraction is sign-off's
# own, so its margin is small.
set eco_repair_design   1
set eco_repair_margin   5

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Layer resistance (kohm/um) and capacitance (fF/um) for the global route's
# estimate, fitted to sign-off's extraction of the routed top (36,457 signal
# nets of run fab-10). The platform's values put capacitance 12 to 35% low,
# and sign-off's slew was then 1.36 times the global route's at the median.
set route_layer_rc {
  M2  2.97096e-02  2.06161e-01
  M3  3.12864e-02  1.79456e-01
  M4  1.80236e-02  2.14256e-01
  M5  1.89866e-02  2.12276e-01
  M6  1.18726e-02  2.09355e-01
  M7  1.25067e-02  1.98841e-01
}

# At 0.25 the first global route after the tree left 305 overflows after
# five iterations, in a column of G-cells at the east edge of the spine's
# free lane, each over by one or two tracks (rehearsal of run fab-09).
set route_adjustment    0.15
set route_wns_floor     -50
set fill_masters        {FILLER FILLERxp5}
