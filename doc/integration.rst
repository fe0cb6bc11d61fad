==================================
Bargello-FAB integration notes
==================================

Bargello-FAB is delivered as one hardened top level, ``bargello_fab``, which contains four
copies of the hardened tile ``bargello_tile``. These notes give what chip integration must
provide around it. The ports and their behaviour are in the Bargello-FAB interface, and the
function and floorplan in the Bargello-FAB specification.

1. Clock
========

The fabric has one clock, ``clk``, at 1.0 GHz in functional mode and 200 MHz in scan shift.
It enters at the south-west corner of the die beside the chip's clock tap. Inside, a trunk
runs from the corner pin to the die centre and feeds the four tiles and the spine, with an
insertion delay of at most 600 ps and a skew of at most 100 ps across tiles and spine.

The external delays of the ports (Bargello-FAB interface, section 1) count from the mean
clock arrival at the fabric's port registers, not from the clock pin. The registers of the
ingress packet buffers, the egress peers and the register master must therefore be clocked
with the same insertion delay as the fabric's port registers, within 100 ps. A neighbour
clocked straight from the tap beside the pin would see the fabric's registers up to 600 ps
late and could be captured a cycle early, so that arrangement is not allowed.

2. Reset and start-up
=====================

``rst_n`` is asynchronous and active low. The fabric synchronizes it and raises
``fab_ready`` at most 12 cycles after ``rst_n`` rises. Both peers of every port hold their
credit counts at zero while ``fab_ready`` is low, count credit pulses only while it is high,
and ignore ``egrP_valid`` and ``ingP_credit`` while it is low. A reset of the fabric alone,
with the peers running, drops the cells inside the fabric and restarts both credit loops. The
egress peer discards a cell whose last beat it has not seen when ``fab_ready`` falls.

3. Power
========

The top runs its power mesh on M7 to M9 and must be fed from pad-sized source areas on M9,
on a pitch of 50 um or less for each rail. The static IR drop limit of 3% is shared as 0.6%
inside a tile and 2.4% at the top, so a supply network outside the fabric must add nothing
to that budget at the fabric's M9 sources.

4. Test
=======

All flip-flops except the two of the reset synchronizer are scan flops, in 20 chains
(four per tile and four in the spine, ``scan_in[19:0]`` to ``scan_out[19:0]``). Shift mode
holds ``scan_en`` and ``test_mode`` high and runs the clock at 200 MHz. Functional mode
holds both low. The clock gates take their test enable from ``scan_en``.

5. Views
========

The hand-off views are built by make from the committed sources and are listed below. None
of them is kept in the repository.

=================  ===============================================================
View               Use
=================  ===============================================================
GDS                Layout of each level (the register file macros have no layout)
LEF                Abstract of the tile for the top, and of the top for the chip
Liberty            Timing views of the tile at the slow, typical and fast corners
Netlist            Final Verilog netlist of each level
SPEF               Parasitics of each level from the sign-off extraction
SDC                ``constraints/LEVEL/func.sdc`` and ``shift.sdc``, with the
                   clock driver in ``clock_driver.sdc``
=================  ===============================================================

The tile's views come from ``make tile-views`` into ``build/flow/bargello_tile/``
(``bargello_tile.lef``, ``bargello_tile_slow.lib``, ``_typical.lib``, ``_fast.lib``,
``final.gds``, ``final.v``), each Liberty view written in a session with only its own
corner loaded. The top's come from ``make fab-gds`` into ``build/flow/bargello_fab/``.

The tile's Liberty views carry the tile's own clock tree as clock tree path arcs. Their
fast clock-to-output arcs read about 27 ps later than flat timing of the same netlist and
extraction at the ``link_out`` ports, so hold at the tile's outputs must be judged flat, or
with that much margin, at the level above. A view keeps one table for each arc, no
shorter than the late path, while hold needs the early one. At ``link_out[0]`` in the fast
corner, rising into 1.44 fF, with the flow's extraction and no derate, the view gives
236.7 ps, the late path 231.1 ps and the early path 223.4 ps. A view written with the
derates removed had the same arcs to 0.01 ps, so the derates are not the cause.

Figures that rest on the register files' typical-only Liberty are estimates.
