==================================
Bargello-FAB integration notes
==================================

Bargello-FAB is delivered as one hardened top level, ``bargello_fab``, which contains four
copies of the hardened tile ``bargello_tile``. These notes are its datasheet for chip
integration. The ports and their behaviour are in the Bargello-FAB interface, and the
function, floorplan and budgets in the Bargello-FAB specification. Each figure names the
run that measured it, and the run records are in ``runs/``.

1. Outline and pins
===================

The die is 264.384 um x 248.400 um and the tile 94.608 um x 117.720 um. All signal pins lie
on the die boundary, as listed below by edge. The ingress and egress streams of ports 0 to
3 are on the west edge and those of ports 4 to 7 on the east edge, each beside the tile
that serves it. The clock, reset, register port, status and scan pins sit within 41 um of
the south-west corner.

======================================================  ======  =====  =====================
Pins                                                    Edge    Layer  Position (um)
======================================================  ======  =====  =====================
``ingP_*``, P = 0 to 3 (524 pins)                       west    M4     y 32.3 to 223.7
``egrP_*``, P = 0 to 3 (524 pins)                       west    M4     y 60.0 to 196.0
``ingP_*``, P = 4 to 7 (524 pins)                       east    M4     y 32.3 to 223.7
``egrP_*``, P = 4 to 7 (524 pins)                       east    M4     y 60.0 to 196.0
``clk``                                                 south   M5     x 39.52
``rst_n``, ``fab_ready``, ``scan_en``, ``test_mode``    south   M5     x 36.5 to 39.6
``reg_*`` (79 pins)                                     south   M5     x 1.1 to 41.1
``scan_in[19:0]``, ``scan_out[19:0]``                   south   M5     x 2.3 to 38.3
``VDD``, ``VSS``                                        top     M9     straps, section 6
======================================================  ======  =====  =====================

The picture ``runs/bargello_fab_routed_fab-25.png`` shows the routed top of run fab-25,
M2 to M7.

2. Clock
========

The fabric has one clock, ``clk``, at 1.0 GHz in functional mode and 200 MHz in scan shift.
It enters at the south-west corner pin. A trunk of six buffers runs east along the south
channel and north up the spine to the die centre, where a branch buffer drives each tile's
clock pin and two roots drive the spine's registers and clock gates. The table below gives
the latency from the corner pin to the registers of each group, with the clock port driven
by a ``BUFx2``, on the final database of run fab-25 (``make check-fab``). A tile's figures
are its pin's arrival plus the tile's own insertion from that pin.

==================================  ==============  ==============
Figure (ps), run fab-25             SS              FF
==================================  ==============  ==============
Insertion delay, latest             515.6           330.0
Skew, tiles and spine               84.8            69.9
Mean register latency, spine        473.0           291.0
Mean register latency, tiles        473.8 to 478.2  286.3 to 290.1
Tile clock pin arrival              250.8 to 255.2  157.9 to 161.7
==================================  ==============  ==============

The port budgets count from the mean clock arrival at the fabric's registers (section 4).
The registers of the ingress packet buffers, the egress peers and the register master must
therefore see the mean register latency of the table at their own clock pins, within the
skew limit of 100 ps. A neighbour clocked straight from the tap beside the corner pin
would see the fabric's registers about 500 ps late at SS and could be captured a cycle
early, so that arrangement is not allowed. The hand-off SDC (section 8) names the mean
latency of the registers it counts from at each corner.

3. Reset and start-up
=====================

``rst_n`` is asynchronous and active low. The fabric synchronizes it and raises
``fab_ready`` at most 12 cycles after ``rst_n`` rises. Both peers of every port hold their
credit counts at zero while ``fab_ready`` is low, count credit pulses only while it is high,
and ignore ``egrP_valid`` and ``ingP_credit`` while it is low. A reset of the fabric alone,
with the peers running, drops the cells inside the fabric and restarts both credit loops. The
egress peer discards a cell whose last beat it has not seen when ``fab_ready`` falls.

4. Port budgets
===============

The external delays below are those of the specification, in functional mode. Each counts
from the mean clock arrival at the fabric's registers (section 2), so an input must arrive,
and an output is captured, that long after the clock edge at a register with the mean
latency. The minimum delay of every port is 0 ps.

=============================================  =====  ============
Ports                                          Dir    Budget (ps)
=============================================  =====  ============
``ingP_valid``, ``ingP_sop``, ``ingP_data``    in     450
``ingP_credit``                                out    450
``egrP_valid``, ``egrP_sop``, ``egrP_data``    out    400
``egrP_credit``                                in     400
``reg_req``, ``reg_we``, ``reg_addr``,         in     550
``reg_wdata``
``reg_ack``, ``reg_rdata``                     out    550
``fab_ready``                                  out    500
``scan_in``, ``scan_en``, ``test_mode``,       both   500, func;
``scan_out``                                          2000, shift
=============================================  =====  ============

In functional mode ``scan_en`` and ``test_mode`` are held low, and the setup paths from
``scan_in`` are false, because ``scan_en`` low deselects the scan inputs of the chain heads.
Hold from ``scan_in`` is still checked in that mode.

``scan_en`` is timed as data in shift mode. Both mode files hold it constant, so the mode
checks time no path from it, while it drives the SE pin of every scan flop and the test
enable (SE) of every clock gate through buffer trees built by repair. ``make tile-scan-en``
and ``make fab-scan-en`` therefore read the shift-mode constraints with the case analysis
on ``scan_en`` removed, and time every path from the port to those pins on the extracted
final layout at the slow and the fast corner. At the top the tiles' netlists and extraction
are linked under their instances, so the paths run from the top's port into the tiles. The
path from the port may take one shift period less the shift budget, 5,000 - 2,000 =
3,000 ps, counted as the setup check of the mode counts it, with clock latency, uncertainty
and setup time. Hold is checked at the fast corner against the minimum delay of 0 ps. Every
scan flop and clock gate must be timed, and a run that times none fails.

The table below gives the tile's figures from its ``scan_en`` pin, on run tile-19. Path is
what the setup check counts against the 3,000 ps, and arrival is the latest delay from the
port to an SE pin.

==============  =========  ==========  ===========  ============  ============
Corner          Endpoints  Path (ps)   Setup slack  Arrival (ps)  Hold slack
==============  =========  ==========  ===========  ============  ============
SS              5,120      981.8       2,018.2      867.2         not checked
FF              5,120      525.3       2,474.7      447.6         51.6
==============  =========  ==========  ===========  ============  ============

Through the hierarchy, from the top's port to the SE pins of the spine and the four tiles
(23,945 endpoints: 23,742 scan flops and 203 clock gates), the path is 1,963.7 ps at SS and
1,108.8 ps at FF on run fab-25, with a hold slack of 79.5 ps at FF (``make fab-scan-en``).

A tester must allow 3,000 ps between a change of ``scan_en`` and the next rising edge of
``clk`` at the mean register latency. It may therefore change ``scan_en`` from 0 ps to at
most 2,000 ps after an edge, as for every shift-mode input.

The hand-off SDC (section 8) states these delays as numbers against ``clk`` with the mean
latency of each corner added, one file a mode and corner, for a timer that does not have the
sign-off command's helpers.

5. Test
=======

All flip-flops except the four of the reset synchronizer are scan flops, in 20 chains. Shift
mode holds ``scan_en`` and ``test_mode`` high and runs the clock at 200 MHz; functional
mode holds both low. The clock gates take their test enable from ``scan_en``, which is
timed to them and to the scan flops as data (section 4). Each tile holds 5,076 scan flops
and 44 clock gates. ASAP7's scan flop has only an inverted output, so a chain inverts the
data of every other stage, and ``make fab-scan-sim`` accounts for that. The chains are
listed below.

=====================  ==============  ============
Chains                 Part            Length
=====================  ==============  ============
0 to 15                tile 0 to 3     1,269 each
16 and 18              spine           859 each
17 and 19              spine           860 each
=====================  ==============  ============

Chains 4t to 4t + 3 belong to tile t.

6. Power
========

The fabric has one supply, ``VDD``, and ``VSS``, both pins on M9 straps that cover the
die. The mesh is on M5 to M9: M5 and M6 straps every 5.4 um outside the tiles,
and M7, M8 and M9 straps every 5.4 um over the whole die (M8 and M9 1.6 um wide). A tile's
supply pins are its own M6 straps, which the top's M7 straps cross. The static IR drop
limit of 3% is shared as 0.6% inside a tile and 2.4% at the top. Sign-off feeds the top's
mesh from bumps every 50 um for each rail, the rails half a pitch apart along x, each a
16 um pad over the M9 straps of its rail; chip integration must supply the fabric at that
pitch or finer. The macro powers assumed are 3 mW for each 128x64 register file and 2 mW
for each 64x64, added to their Liberty power, and each tile counts with its own run's power.
The table below gives the static drops and the power of both levels.

=============================  ==========  ==========  =========
Figure                         VDD         VSS         Run
=============================  ==========  ==========  =========
Tile drop (share 0.6%)         0.365%      0.305%      tile-19
Top drop (share 2.4%)          1.993%      1.701%      fab-25
Sum (limit 3%)                 2.358%      2.007%      both
Tile power                     79.4 mW                 tile-19
Top power, tiles included      367.7 mW                fab-25
=============================  ==========  ==========  =========

The drops are sign-off's static analysis with ideal supplies at the bump pattern above,
and the sum is ``make fab-ir-sum``. In fab-17 the top's worst drop lay beside the north count
FIFO register file, where the spine's far-group fanout buffers are dense
(``runs/release-2.rst``). Its place was not read again on fab-23 or fab-25.

7. Routing layers and blockages
===============================

The tile routes signals on M2 to M6 and its supply pins are on M6; its LEF abstract blocks
M1 to M6 over its whole outline. The top routes signals on M2 to M7, its clock on M4 to M7,
and uses M8 and M9 for power only. The top's LEF abstract blocks M1 to M9 over the die.
No chip wire may cross the fabric.

8. Views
========

``make views`` builds the hand-off views into ``build/views/LEVEL/`` from the committed
sources and each level's last sign-off run, and copies the flat timing reports into
``build/views/flat/``. None of them is kept in the repository. The views are listed below.

=================  ===============================================================
View               Contents
=================  ===============================================================
GDS                Layout of each level (the register file macros have no layout)
LEF                Abstract of the tile and of the top
Liberty            Timing views at slow, typical and fast, one corner a session
Netlist            Final Verilog netlist of each level, sign-off's own
SPEF               Sign-off's extraction, with one set of RC rules for every
                   corner, so the three files are the same
SDC                Hand-off constraints by mode and corner, port delays as numbers
Tile budgets       ``bargello_tile/budget_first.sdc`` and ``budget_second.sdc``,
                   copies of the tile's two port budgets in
                   ``constraints/bargello_tile/``
Flat timing        ``flat/LEVEL_MODE_CORNER.rpt`` and ``.figures`` of both levels,
                   func and shift, slow and fast, as ``make fab-flat`` wrote them
=================  ===============================================================

Each hand-off SDC is read back into OpenSTA with the netlist and extraction, and its worst
port slacks are compared with those of the constraint set that sign-off reads. A view is
written only when every compared slack agrees within 1 ps. The tile's budgets are derived
in the specification's timing budget section. The flat timing reports are rebuilt by
``make fab-flat``, and the boundary slack tables of both budgets are in
``runs/fab-10.rst`` (first) and ``runs/fab-25.rst`` (second, on fab-25 and tile-19). Older
tables of the second budget are in ``runs/fab-23.rst``, ``runs/release-1.rst`` and
``runs/release-2.rst``.

The views have two limits. The register files' Liberty is typical only, so every figure
that rests on it is an estimate, at both levels. And the tile's Liberty views keep one
table for each arc, no shorter than the late path, while hold needs the early one. Their
fast clock-to-output arcs read up to 27 ps later than flat timing of the same netlist and
extraction at the ``link_out`` ports (``link_out[138]`` of ``u_tile_3`` at FF: view
233.9 ps, flat timing 206.5 ps, run fab-09, not measured again since). The top's flow therefore repairs hold
with a derate of 0.84 on the tile instances' early arcs, and the top is closed flat
(``make fab-flat``), not only on the views.

9. What was run
===============

The table below gives what was run for these notes and what was not. Release 1.0 is
commit 304230c, whose layouts (tile-18, fab-24, ``runs/release-5.rst``) pass ``signoff run
--release`` at both levels. The layouts of the repaired RTL after 1.0 are tile-19 and fab-25
(``runs/tile-19.rst``, ``runs/fab-25.rst``), built by ``make`` from commit 2231d2e in one
build folder, and the figures of these notes are theirs.

=================================================  ==============================================
Item                                               State
=================================================  ==============================================
Tile, full sign-off run on the second budget       ``SIGNOFF PASS`` (tile-19; before: tile-15, tile-17, tile-18)
Tile, ``signoff run --release``                    not run on tile-19 (before: ``SIGNOFF PASS`` on tile-18)
Tile's own checks (``make tile-checks``)           pass on tile-19: scan shift, reset, SLVT,
                                                   insertion, skew, ``scan_en``
Tile hand-off SDC against sign-off's constraints   tile-19, every mode and corner, within 0.05 ps
Top, full sign-off run on the second budget        ``SIGNOFF PASS`` on fab-25 (before: fab-23, fab-24)
Top's own checks (``make fab-checks``)             pass on fab-25: scan shift, reset, insertion,
                                                   skew, SLVT, IR, floorplan and scan targets,
                                                   ``scan_en``
Flat timing, both levels                           pass on fab-25, four contexts, both modes, slow
                                                   and fast
Top hand-off SDC against sign-off's constraints    fab-25, every mode and corner, within 0.03 ps
Top Liberty, LEF, GDS, netlist, SPEF               built on fab-25 (``make views``)
Top DRC                                            sign-off's draw, 135 of 675 windows, no marker
                                                   (fab-25); the further draws were on fab-23
Tile DRC                                           sign-off's draw, 36 of 120 windows, no marker
                                                   (tile-19); the further draws were on tile-18
Top, ``signoff run --release``                     not run on fab-25 (before: ``SIGNOFF PASS`` on fab-24)
Clean-clone ``make signoff`` of the repaired RTL   not run
=================================================  ==============================================
