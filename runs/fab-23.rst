Run fab-23: far-group buffers placed at BUFx2, far-load splits at the pins
==========================================================================

Fab-22 (``fab-22.rst``) routed with no violation, but its ECO stage took
762 far-group buffers (``fanout_split_*``) from their station buffer's
master (``BUFx6f`` for most) down to ``BUFx2`` on the routed top and so
routed 1,616 nets again; its router then stayed at four markers from its
31st to its 45th iteration and the run was stopped.

Cause and fix
-------------

The far-group buffers are made by the top's tree stage (``cts_fab.tcl``),
which placed each as a copy of its station buffer's master. They drive a
few multiplexers close by, and the ECO stage took them down in size after
fab-15, where about 130 of them beside the north count FIFO macro drew
0.9 mW within 12 um and sign-off read a VSS drop of 2.50% against the top's
2.4% share. Every buffer so resized brings its input and output nets into
the ECO's reroute.

Commit 93e1cbb places them as ``BUFx2`` in the station buffer's Vt
(``fanout_split_size`` in ``flow/bargello_fab_backend.tcl``), so that the
global route stage's electrical and timing repairs size up only those that
its estimate asks for, before detailed routing; the ECO stage no longer
sets ``eco_far_buffer_pattern`` and leaves them as routed. This replaces the
trial of ``fab-22.rst`` (resizing at global route after the electrical
repair), which stopped on ``EST-0104``: the estimator's source shows that
nets changed by ``replace_cell`` outside the resizer's own commands stay
marked invalid, that a full ``estimate_parasitics`` does not clear the mark,
and that the next repair command stops on it. Placing the buffers at their
size needs no such edit.

A side trial, started before this run on cores 12 to 14 with 3 threads,
took fab-22's routed database through the ECO stage of commit 93e1cbb (no
far-group resizing) in a copy of the build folder: the stage found the same
53 slew misses and split 21 nets, and rerouted 112 nets instead of 1,616.
It was stopped at 03:07 UTC, in its router's first iteration, since with
the top's detailed route beside it 37 of the machine's 47 GB were in use.

Run
---

The top restarted from its tree stage on the flow of commit 93e1cbb, on
tile-17's views (the tile's inputs did not change), on cores 0 to 11 with
12 threads, from 02:14 UTC.

Tree stage (``cts_fab``), as fab-22: 948 fanout buffers moved to the median
of their loads, 914 with a far group, 914 far-group buffers placed.

Global route, 02:18 to 02:34 UTC:

.. code-block:: text

   global_route slow: setup wns 12.0 ps, tns 0.0 ps, hold wns 28.4 ps, tns 0.0 ps
   global_route fast: setup wns 203.5 ps, tns 0.0 ps, hold wns 10.0 ps, tns 0.0 ps

41,991 cells (fab-22: 41,993), skew 89.3 ps at SS and 57.3 ps at FF. A
probe of ``global_route.odb`` on the stage's parasitics, with scan free,
found 912 of the 914 far-group buffers at ``BUFx2`` and two at ``BUFx3``
(fab-22: 152 at ``BUFx2``), and 24, 35 and 83 pins over 320, 304 and
250 ps (fab-22: 23, 31 and 91).

Detailed route, 02:34 to 04:18 UTC, 0 violations after 20 iterations
(21514 6875 6445 802 438 301 184 153 125 122 19 18 18 11 8 5 5 3 3 0);
on the routed extraction setup +5.3 ps at SS and hold -3.1 ps at FF (one
endpoint).

ECO stage, first pass (04:18 to 05:03 UTC):

.. code-block:: text

   eco: setup wns 4.8 ps, hold wns -3.1 ps with scan free
   eco: slew limit 304 ps for this stage
   eco: 40 slew and capacitance misses
   eco: 1 clock drivers with a register clock pin over 60 ps
   eco: 3 clock drivers with a pin over 50 ps, 15 um or more from their loads
   eco: 77 nets rerouted
   eco slow: setup wns 22.6 ps, tns 0.0 ps, hold wns 26.9 ps, tns 0.0 ps
   eco fast: setup wns 197.4 ps, tns 0.0 ps, hold wns 5.9 ps, tns 0.0 ps

It split 13 nets, the resizer added 19 buffers in 26 nets, the setup repair
swapped the Vt of two cells and the hold repair added six buffers. Its
router went 1295 214 198 0 in four iterations, with no ``DRT-1231``.

ECO stage, slew pass:

.. code-block:: text

   eco_slew: 0 nets with a load over the library's 320.00 ps, 1 with a load over 304 ps
   eco_slew: u_tile_0/cnt_count[4] 318.1 ps, net eco_split_net_512395 (1 loads), driver eco_split_512399 (BUFx6f_ASAP7_75t_L), 146.1 um away
   eco_slew: eco_split_512399 BUFx6f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, worst load 285.9 ps
   eco_slew: 2 nets rerouted

The pass's router did not converge: 86 violations after its first
iteration (M1 spacing 21, M2 spacing 60, M3 spacing 1, M2 short 2, M3 short
2), then 84 and 84. The run was stopped at 05:42 UTC, in the third
iteration. The router writes its marker report only at its end, so the
markers' places were not read; a probe of the pass's ``eco_guided.odb``
found the ``BUFx16f`` at (59.9, 8.1) um, legally placed
(``check_placement`` silent), between a ``BUFx16f`` and a ``BUFx6f`` in the
row above. Why an in-place upsizing with two nets rerouted leaves markers
the router does not clear is not known; it stays open.

Cause of the slow net
---------------------

The net came from the first pass's far-load split of ``cnt_count[4]``
(one of its two loads moved to a new buffer at (59.9, 18.2) um). The split
(``split_far_loads`` in ``flow/scripts/eco.tcl``) took each load at its
instance's origin. For a tile pin that is the tile's lower left corner: a
probe read ``u_tile_0`` at (5.4, 9.7) um and its pin ``cnt_count[4]`` at
(100.0, 114.9) um. The split's buffer therefore went halfway to the tile's
corner and drove 146 um of wire to the pin. Four more of the first pass's
13 splits had a tile pin as their far load (``cfg_timeout[5]``,
``cfg_timeout[4]``, ``cfg_timeout[2]``, ``cnt_valid[1]``); fab-20 to
fab-22 made the same kind of split.

Commit 736b244 takes every distance and the buffer's place from the pins
(the centre of the pin's shapes, else the instance's origin). The tile's ECO
settings set no split distance, so the tile's ECO does not run this code;
its stage inputs still change, and this run holds the tile's files as they
are (``make -o``), on tile-17.

Second ECO attempt
------------------

The ECO stage ran again from fab-23's ``routed.odb`` on the flow of commit
736b244, from 05:43 UTC.

.. code-block:: text

   eco: cfg_timeout[5] split, 4 of 5 loads on eco_split_0 (BUFx6f_ASAP7_75t_L) at (132.2, 128.0)
   eco: cnt_valid[1] split, 1 of 2 loads on eco_split_2 (BUFx6f_ASAP7_75t_L) at (107.8, 77.8)
   eco: cnt_count[4] split, 1 of 2 loads on eco_split_5 (BUFx6f_ASAP7_75t_L) at (107.2, 70.9)
   eco: 77 nets rerouted

The same 40 misses, 13 splits, clock driver changes and repairs as the first
attempt; the splits to tile pins now sit at the centroid of the tile pins
(``cfg_timeout``, four tiles, at the spine's centre) or halfway to the
lone tile pin (``cnt_count[4]``, ``cnt_valid[1]``). The router went 1375
227 197 0 (05:43 to 06:32 UTC), with no ``DRT-1231``:

.. code-block:: text

   eco slow: setup wns 23.9 ps, tns 0.0 ps, hold wns 26.9 ps, tns 0.0 ps
   eco fast: setup wns 197.4 ps, tns 0.0 ps, hold wns 5.9 ps, tns 0.0 ps

The slew pass then found two tile scan inputs over the watch, each driven by
the top's ``BUFx2`` port buffer 117 to 137 um away:

.. code-block:: text

   eco_slew: 0 nets with a load over the library's 320.00 ps, 2 with a load over 304 ps
   eco_slew: u_tile_1/scan_in[1] 315.1 ps, net net1589 (1 loads), driver input1590 (BUFx2_ASAP7_75t_R), 137.2 um away
   eco_slew: input1590 BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R, worst load 239.7 ps
   eco_slew: u_tile_0/scan_in[0] 305.6 ps, net net1578 (1 loads), driver input1579 (BUFx2_ASAP7_75t_R), 117.0 um away
   eco_slew: input1579 BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R, worst load 243.0 ps
   eco_slew: 4 nets rerouted

The pass's router began as the first attempt's: 137 violations after its
0th iteration, then 89 and 87, of which 22 M1 and 61 M2 spacing, as the
first attempt's 21 and 60 with a different cell and place changed. It was
stopped at 07:12 UTC in its third iteration. That both attempts keep the
same kind and number of markers, with two and with four nets rerouted in
different places, points to the first pass's database as the router reads
it in a fresh session rather than to the pass's edits; this was not
confirmed, since the router writes its marker report only at its end.

Third attempt of the slew pass (commit fb8b7a8)
-----------------------------------------------

The pass now tries a faster Vt twin of the driver first (same footprint and
pins, so no wire moves), and where every repair is such a swap it writes
the database with the first pass's extraction and routes nothing. It was
run by hand, with the stage's own command and settings (12 threads, cores 0
to 11), on the first pass's database of 06:32 UTC restored as ``eco.odb``:

.. code-block:: text

   eco_slew: input1590 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L, worst load 267.4 ps
   eco_slew: input1579 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L, worst load 266.2 ps
   eco_slew: Vt swaps only, nothing placed or routed again
   eco slow: setup wns 22.9 ps, tns 0.0 ps, hold wns 26.9 ps, tns 0.0 ps
   eco fast: setup wns 197.2 ps, tns 0.0 ps, hold wns 5.9 ps, tns 0.0 ps
   eco_slew: after repair 0 nets with a load over the library's 320.00 ps, 0 over 304 ps

The Vt recovery followed by hand, and the final stage, GDS, sign-off and
own checks by ``make`` with the tile's files and ``eco.odb`` held as they
were (``make -o``). The ECO stage's input stamp was not rewritten, so the
next ``make`` of the top runs the whole stage again from ``routed.odb``.

First sign-off run: four open nets
----------------------------------

``make signoff-fab SIGNOFF_FLAGS=--record`` on that database (07:21 to
07:51 UTC):

.. code-block:: text

   fail opens: 4 of 38590 signal nets open: scan_in[0] (input1579/A on M1 at 99.117 1.485 um does not reach port scan_in[0]), scan_in[5] (input1590/A on M1 at 98.955 1.755 um does not reach port scan_in[5]), net1578 (u_tile_0/scan_in[0] on M4 at 99.966 117.804 um does not reach input1579/Y), net1589 (u_tile_1/scan_in[1] on M4 at 99.966 138.156 um does not reach input1590/Y)
   SIGNOFF FAIL bargello_fab (not signed off): 26 passed; failed: routing, lvs, parasitics; not applicable: frozen, antenna, rebuilt, faults, record

The four nets are those of the two swapped port buffers. A probe on the
first pass's database: a ``replace_cell`` outside the global router's
incremental window keeps the nets' wires, one inside it keeps them until
``global_route -end_incremental``, which takes the wire off (``net1589``
had a wire before the window's end and none after). The pass had opened the
window before its repairs. ``make fab-checks`` passed on this database
(skew 90.4 ps at SS, insertion 502.5 ps, SLVT 30.0%, scan shift 27,181 bits
on 20 chains, reset, IR sums 2.360% and 2.007%), and ``make fab-flat``
failed hold at the top at FF, -10.0 ps from ``scan_in[0]`` through the
open ``input1579`` into ``u_tile_0``'s chain, timed without its wire.

Commit a44b80f makes the Vt swaps before the window and opens it only for
the nets that need a larger driver or a buffer; where nothing is routed
again the pass stops if the count of nets without wires has risen. That
check was run on the failed database (``4 nets without wires``) and on the
first pass's (``0``), so it fails as meant on a bad input.

Sign-off
--------

The slew pass of a44b80f ran by hand on the first pass's database restored
as ``eco.odb`` (08:29 UTC), with the same two swaps and figures as above,
then the Vt recovery and the final stage and GDS by ``make`` as before.
``make signoff-fab SIGNOFF_FLAGS=--record`` (08:35 to 08:59 UTC):

.. code-block:: text

   SIGNOFF PASS bargello_fab: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup_slack_ns=0.018235 hold_slack_ns=0.005928 power_mw=367.82 wire_length_um=5.8303e+05
   note: the deck ran on 135 of the die's 675 windows; --seed draws others

``make fab-ir-sum``: VDD 2.360% (tile 0.365% + top 1.995%), VSS 2.007%
(tile 0.305% + top 1.702%), limit 3.0%. The top's drop is within its 2.4%
share with the far-group buffers placed at ``BUFx2``.

``make fab-flat`` (on sign-off's netlists and extractions of fab-23 and
tile-17): every run passes; at the top setup +16.0 ps at SS and hold +5.9 ps
at FF in both modes, in the tile setup +26.1 ps and hold +11.3 ps:

.. code-block:: text

   PASS bargello_fab_func_slow: setup +16.0 ps (TNS 0.0), hold +26.9 ps
   PASS bargello_fab_func_fast: setup +185.1 ps (TNS 0.0), hold +5.9 ps
   flat_check: 8 runs, 0 failed

``make check-fab``: SLVT 30.0% of the top's own cells, insertion 502.5 ps
at SS and 314.2 ps at FF, skew 90.4 ps at SS and 60.0 ps at FF, 0 failed.
``make fab-scan-sim``: 27,181 bits compared on 20 chains, pass;
``make fab-reset-sim``: control outputs known in 100 cycles, pass.

Boundary slacks
---------------

The boundary slack table of ``make fab-flat`` on fab-23 and tile-17 follows
(func mode, ps, setup / hold, the tile alone on the second budget and then
the four instances R0, MX, MY and R180), for the port groups at the spine
edge. Among these, the worst flat setup is 99.8 ps at ``link_in`` in the MY
instance (65.8 ps alone), and the worst flat hold 28.5 ps at ``link_out`` in
the MY instance at FF. The full table, with the ports of the chip edge and shift
mode, is ``build/flow/bargello_fab/flat/boundary_table.rst``.

.. code-block:: text

   func   slow    link_in     65.8 / 40.7     113.3 / 165.1   142.7 / 168.5   99.8 / 165.5    141.9 / 153.9
   func   slow    link_out    470.9 / 135.7   571.9 / 79.0    562.2 / 87.0    566.0 / 64.0    582.8 / 76.1
   func   slow    request     542.8 / 141.2   653.5 / 88.9    639.0 / 91.8    654.5 / 83.4    643.3 / 84.6
   func   slow    grant       372.6 / 63.9    602.3 / 125.4   543.5 / 159.1   585.9 / 130.0   561.5 / 158.5
   func   slow    served      357.2 / 132.5   476.8 / 133.8   471.7 / 106.6   519.3 / 136.5   500.0 / 96.0
   func   slow    rx_start    301.9 / 117.8   547.0 / 229.1   522.7 / 198.8   544.7 / 232.6   506.1 / 199.9
   func   slow    count       182.4 / 103.7   486.2 / 225.0   412.7 / 182.5   330.2 / 235.9   472.2 / 237.8
   func   slow    count_pop   400.5 / 106.8   512.8 / 158.8   485.9 / 119.2   515.1 / 182.2   467.1 / 132.3
   func   slow    release     375.0 / 164.3   616.1 / 184.3   578.7 / 219.3   638.3 / 147.6   611.2 / 191.1
   func   slow    control     190.6 / 80.3    293.0 / 224.5   292.9 / 234.7   411.5 / 280.2   325.7 / 282.8
   func   fast    link_in     246.5 / 12.4    485.9 / 76.3    506.9 / 80.9    475.7 / 80.9    489.3 / 79.0
   func   fast    link_out    634.7 / 64.7    766.2 / 35.5    760.6 / 44.9    765.3 / 28.5    772.1 / 32.9
   func   fast    request     653.6 / 69.2    796.4 / 48.7    789.1 / 48.8    799.3 / 42.5    794.6 / 43.0
   func   fast    grant       519.5 / 25.4    795.3 / 35.1    781.9 / 51.8    784.4 / 41.2    784.7 / 54.5
   func   fast    served      502.2 / 65.2    715.7 / 79.8    706.3 / 57.7    734.4 / 83.7    721.7 / 49.2
   func   fast    rx_start    463.8 / 54.9    761.4 / 101.2   764.3 / 83.6    758.4 / 106.4   752.7 / 88.2
   func   fast    count       343.4 / 46.2    673.7 / 119.2   703.0 / 83.3    651.2 / 125.3   682.6 / 126.7
   func   fast    count_pop   520.2 / 54.8    708.6 / 99.1    686.0 / 66.4    712.4 / 109.7   676.0 / 57.3
   func   fast    release     493.8 / 80.0    771.9 / 90.8    739.6 / 111.7   790.3 / 72.7    760.0 / 94.8
   func   fast    control     336.5 / 33.8    586.4 / 90.7    586.3 / 99.4    648.3 / 135.2   616.4 / 137.8

The top's final database holds 34,950 cells of its own without taps and
fill (sign-off's ``placed_cells``). The flow's final stage reports
50,409.1 um2 of cell area with the tile instances and register files
included, and sign-off counts 4,717.6 um2 of standard cells and
45,485.3 um2 of macros.

Not run on fab-23: ``signoff run --release``, ``make fab-drc-seeds`` and the
top's hand-off views. The tile was not rebuilt on commits 736b244 to
a44b80f, whose ECO changes it does not reach; the ECO stage's input stamp
still holds the earlier scripts, so the next ``make`` runs the top's ECO
stage again from ``routed.odb``, and a clean ``make signoff`` runs every
stage from the committed files.
