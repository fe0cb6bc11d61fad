Run fab-25: the top with the repaired match and reset, on tile-19
=================================================================

Fab-25 is the first top laid out after release 1.0. Its spine differs from
fab-23's in two places: the matcher's accept orders turn every eight slots,
apart from its grant orders (``accept_rr`` in ``rtl/spine_matcher.sv``,
commit 2d631ec), and the reset synchronizer has four stages (commit
1c87434). Its tiles are tile-19 (``tile-19.rst``), and both outlines are
fixed in the level settings. The ECO stage needed three runs, and its
scripts changed twice on the way (commits 85766ab and 2231d2e). The
figures below are those of the third.

Placement to routing
--------------------

The top ran ``make fab-gds`` from 04:40 UTC on 2026-12-25, with 12 threads
on cores 0 to 11, on tile-19's views. Synthesis gives 27,999 cells for the
top's own logic (fab-23: 27,837). The tree stage moved 1,011 fanout buffers
to their loads and placed 978 far-group buffers.

.. code-block:: text

   place: wns 5.4 ps, tns 0.0 ps, hold 40.4 ps
   cts slow: setup wns -6.3 ps, tns -6.3 ps, hold wns 21.1 ps, tns 0.0 ps
   global_route slow: setup wns 13.5 ps, tns 0.0 ps, hold wns 19.7 ps, tns 0.0 ps
   global_route fast: setup wns 190.8 ps, tns 0.0 ps, hold wns 10.0 ps, tns 0.0 ps
   [INFO DRT-0199]   Number of violations = 0.

Global routing ended at 05:04 UTC with the fab-23 figures within 1.5 ps,
and detailed routing took 72 minutes (05:04 to 06:16 UTC) to no violation.
On the routed extraction the spine's register latency ran from 429.7 to
513.0 ps at SS (skew 83.3 ps).

ECO stage
---------

The routed top had 41 slew and capacitance misses, a hold miss of -3.0 ps
at FF on the register port's ``request_wdata[4]``, and two leaves of crossbar
0's gated select clock whose route registers read 67.9 and 77.2 ps at SS.
Sign-off holds register clock pins to 60 ps at TT, about 66 ps at SS.

First run. The stage upsized the two leaves from ``BUFx8`` to ``BUFx12`` and
moved them the whole way to their loads' centroids, 20.5 and 35.9 um. The
wire they left joined their parent's net: the leaves' input arrival rose
from 479 to 513 and 519 ps at SS, with input slews of 121 and 135 ps (27 ps
before). The route registers behind them came 62 ps later (527 to 589 ps),
the spine's latest latency rose from 513.0 to 549.2 ps, and the skew from
83.3 to 118.2 ps. A scan hop from count FIFO 1's ``write_ptr[9]`` into
``u_crossbar_0.route[41]`` then missed hold by 34.2 ps. Setup ended at
-2.5 ps on count FIFO 2's path from ``stored[2]`` to ``fill_valid``, which
runs through four hold buffers (``HB4xp67``) that the stage's hold repair
had put there, and the Vt recovery stopped on it.

.. code-block:: text

   eco slow: setup wns -2.5 ps, tns -2.5 ps, hold wns -34.2 ps, tns -34.2 ps
   eco fast: setup wns 193.5 ps, tns 0.0 ps, hold wns -29.3 ps, tns -35.1 ps
   eco slow   insertion_min_ps  431.0  insertion_mean_ps  473.6  insertion_max_ps  549.2  skew_ps 118.2

A probe of the routed database showed that upsizing alone leaves the
farther leaf at 71.9 ps (``BUFx12``) or 68.4 ps (``BUFx16f``) at SS, so the
move is needed. Placement estimates put that leaf's loads at 37.7 ps
against 77.2 ps on the routed extraction, so the stage cannot judge the
move on estimates. A driver now moves toward the centroid only until it
lies ``eco_clock_distance`` (15 um) from it, and setup is repaired again
after the hold repair (commit 85766ab).

Second run. The leaves moved 5.5 and 20.9 um. The skew stayed at 84.8 ps
and hold passed, but the same count FIFO 2 path ended at -4.8 ps.

.. code-block:: text

   eco slow: setup wns -4.8 ps, tns -4.8 ps, hold wns 15.6 ps, tns 0.0 ps
   eco fast: setup wns 193.5 ps, tns 0.0 ps, hold wns 4.9 ps, tns 0.0 ps
   eco slow   insertion_min_ps  430.8  insertion_mean_ps  473.1  insertion_max_ps  515.6  skew_ps  84.8

On that database the hold slack at FF through each of the four hold buffers
was 108.5, 72.2, 111.3 and 56.1 ps (scan free), so the path's delay is not
needed for hold. The Vt recovery now ends with a step that takes cells of
the worst SS path to their SLVT twin, one at a time, where the hold slack at
FF through the cell is at least 30 ps, and it stops on a hold miss at FF.
Run by hand on the second run's database, it swapped one hold buffer:

.. code-block:: text

   vt_recover: setup -4.8 ps at SS, hold12278 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_SL (hold through it 108.5 ps at FF)
   vt_recover slow: setup wns 25.5 ps, tns 0.0 ps, hold wns 16.0 ps, tns 0.0 ps
   vt_recover fast: setup wns 190.6 ps, tns 0.0 ps, hold wns 4.6 ps, tns 0.0 ps

Third run, 07:36 to 08:12 UTC. The first pass is the second run's again
(deterministic at 12 threads), and the Vt recovery swapped the same hold
buffer. The slew pass changed one input buffer's Vt and routed nothing.

.. code-block:: text

   eco: clkbuf_3_5__f_u_spine.u_crossbar_0.select_clk moved 20.9 um toward its 9 loads
   eco: 120 nets rerouted
   router markers by iteration: 2456 344 293 52 34 22 22 0
   eco_slew: input1589 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L, worst load 263.2 ps
   vt_recover: 15895 of 35196 cells SLVT, 15586 candidates with 100.0 ps of slack, 5337 swapped to LVT (share 30.0%)
   vt_recover: setup -4.8 ps at SS, hold12278 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_SL (hold through it 108.5 ps at FF)
   vt_recover slow: setup wns 25.5 ps, tns 0.0 ps, hold wns 16.0 ps, tns 0.0 ps
   vt_recover fast: setup wns 190.6 ps, tns 0.0 ps, hold wns 4.6 ps, tns 0.0 ps

Sign-off and checks
-------------------

``make signoff-fab SIGNOFF_FLAGS=--record`` ran from 08:13 to 08:40 UTC on
all cores, with the testbench of commit 9adaf6f:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 344 s
   PASS  bench        15 of 15 items passed, 374 s
   PASS  lvs          7 of 7 items passed, 391 s
   PASS  ir           2 of 2 items passed, 652 s
   PASS  mutants      2 of 2 items passed, 878 s
   PASS  drc          3 of 3 items passed, 897 s
           note: the deck ran on 135 of the die's 675 windows; --seed draws others
   SIGNOFF PASS bargello_fab: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make fab-checks`` (run as its parts, with the top's floorplan check on the
placed database) and ``make fab-flat`` passed:

.. code-block:: text

   check_fab: bargello_fab, 0 failed
   check_floorplan: bargello_fab, 0 failed
   check_floorplan_fab: 0 failed
   PASS scan shift: 27178 bits compared on 20 chains
   PASS reset: control outputs known in 100 cycles after 4 cycles of reset
   PASS bargello_fab slow scan_en: 23945 of 23945 endpoints (23742 flops, 203 clock gates), path 1963.7 ps of 3000.0
   PASS bargello_fab fast scan_en: 23945 of 23945 endpoints (23742 flops, 203 clock gates), path 1108.8 ps of 3000.0, hold slack 79.5 ps
   PASS VDD static drop of both levels 2.358% (tile 0.365% + top 1.993%), limit 3.0%
   PASS VSS static drop of both levels 2.007% (tile 0.305% + top 1.701%), limit 3.0%
   PASS bargello_fab_func_slow: setup +11.0 ps (TNS 0.0), hold +16.0 ps
   PASS bargello_fab_func_fast: setup +151.3 ps (TNS 0.0), hold +4.6 ps
   PASS bargello_tile_func_slow: setup +30.1 ps (TNS 0.0), hold +13.7 ps
   PASS bargello_tile_func_fast: setup +184.1 ps (TNS 0.0), hold +7.8 ps
   flat_check: 8 runs, 0 failed

``make views`` then built the hand-off views of both levels, and every
hand-off SDC gave sign-off's worst port slacks within 0.05 ps.

The table below compares the top's figures with fab-23's.

====================================  ===========  ===========
Figure                                fab-23       fab-25
====================================  ===========  ===========
Setup at SS, sign-off (ps)            +18.2        +19.5
Hold at FF, sign-off (ps)             +5.9         +4.6
Setup at SS, flat at the top (ps)     +16.0        +11.0
Power, tiles included (mW)            367.8        367.7
Static drop on VDD, top               1.995%       1.993%
Skew at SS, tiles and spine (ps)      90.4         84.8
Placed cells of the top's own         34,950       35,196
Wire (um)                             583,027      595,445
Coverage, lines and branches          100%, 98.2%  100%, 97.0%
Mutants, all and control              30/30, 20/20 28/30, 20/20
====================================  ===========  ===========

Two mutants of the draw survive, both in the new accept rotation
(``accept_rotation`` of input 1 between outputs 3 and 6, and of input 6
between outputs 2 and 4, stuck). The bench's ``match`` run fits the grant
orders at every output but does not make one input choose between two
equal grants in every slot of the 64. Commit 069288b adds 64 accept-order
trials to ``match``, which fail on each of the two mutants. With that bench,
``signoff run --only lock,design,bench,coverage,mutants`` gave 30 of 30
(control 20 of 20, one equivalent) at the top and 29 of 30 (control 19 of
20, survivors 14 and 106) at the tile, with coverage unchanged.

Boundary slacks
---------------

The boundary slack table of ``make fab-flat`` on fab-25 and tile-19 follows
(func mode, ps, setup / hold, the tile alone on the second budget and then
the four instances R0, MX, MY and R180), for the port groups at the spine
edge. The worst flat setup among them is 114.9 ps at ``link_in`` in the R0
instance (72.4 ps alone), and the worst flat hold 32.2 ps at ``link_out`` in
the MY instance at FF. The full table, with the ports of the chip edge and
shift mode, is ``build/flow/bargello_fab/flat/boundary_table.rst``.

.. code-block:: text

   func   fast    link_in     246.7 / 8.1     476.2 / 67.5    480.7 / 67.9    454.2 / 67.4    490.8 / 72.6
   func   fast    link_out    634.0 / 64.6    753.7 / 43.8    764.3 / 45.5    761.5 / 32.2    768.2 / 39.9
   func   fast    request     646.2 / 68.9    790.3 / 52.5    790.0 / 51.9    793.9 / 47.0    798.8 / 48.1
   func   fast    grant       511.6 / 22.7    772.4 / 32.6    772.9 / 52.3    784.3 / 33.9    777.4 / 49.9
   func   fast    served      505.5 / 88.4    717.3 / 80.1    694.4 / 73.8    728.9 / 75.7    705.6 / 79.4
   func   fast    rx_start    490.3 / 36.0    790.6 / 84.3    794.7 / 73.1    794.2 / 74.5    806.7 / 64.2
   func   fast    count       369.1 / 26.4    723.1 / 97.2    675.5 / 121.3   679.6 / 91.8    711.2 / 106.0
   func   fast    count_pop   504.9 / 70.3    676.9 / 124.8   656.9 / 116.6   687.6 / 123.2   669.7 / 86.5
   func   fast    release     463.7 / 74.1    749.7 / 95.7    739.2 / 113.0   764.1 / 56.8    744.4 / 81.9
   func   fast    control     335.0 / 31.9    598.8 / 80.8    597.4 / 90.5    660.5 / 126.6   620.1 / 128.5
   func   slow    link_in     72.4 / 31.5     114.9 / 150.2   147.8 / 151.3   128.7 / 141.9   136.6 / 158.5
   func   slow    link_out    469.9 / 133.4   558.6 / 86.7    578.6 / 86.4    568.2 / 65.9    581.2 / 86.3
   func   slow    request     515.7 / 138.7   637.6 / 92.8    637.4 / 93.9    641.2 / 84.2    647.3 / 96.8
   func   slow    grant       355.5 / 61.0    559.7 / 121.7   556.3 / 162.0   579.0 / 119.6   564.0 / 152.9
   func   slow    served      374.7 / 179.5   483.4 / 157.0   444.2 / 141.7   506.4 / 141.6   481.7 / 152.1
   func   slow    rx_start    353.3 / 99.7    575.6 / 209.0   597.3 / 188.7   593.4 / 192.2   618.0 / 174.2
   func   slow    count       245.2 / 65.8    498.5 / 197.7   373.4 / 244.0   373.1 / 212.2   466.7 / 218.3
   func   slow    count_pop   374.4 / 129.6   448.0 / 208.4   427.3 / 202.9   470.9 / 217.7   435.4 / 164.7
   func   slow    release     323.3 / 149.4   571.0 / 184.3   551.6 / 217.8   596.4 / 114.1   567.1 / 164.1
   func   slow    control     193.5 / 80.9    318.4 / 206.2   316.8 / 217.7   426.0 / 283.4   330.2 / 285.6

Not run on fab-25 and tile-19: ``signoff run --release``, ``make
fab-drc-seeds`` and ``make tile-drc-seeds``, and a ``make signoff`` of a
clean clone.
