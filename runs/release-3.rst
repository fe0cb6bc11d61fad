Release run 3: gated branches of the tile's tree and release 1.0
================================================================

The third release run started from a clean clone with an empty build
folder at commit 1eeeab0 (2026-12-23, 01:06 UTC). That commit adds the
third attempt at the tile's own skew share: the tree stage trims the late
gated branches (``flow/scripts/gate_trim.tcl``). The tile of that commit
(run tile-13) met its skew share but failed sign-off on one slew miss,
which the tile's ECO stage now repairs (commit fb7246d). ``make signoff``
was stopped, the clone was brought to fb7246d, and ``make signoff`` ran
again in the same build folder at 02:43 UTC. Make redid the tile's ECO
stage and everything after it, and the whole top, since the tile's views
had changed. The tile of record is tile-14. The top's first ECO pass
(fab-18) failed sign-off. Its routed database went through the revised
ECO stage as run fab-19, which the machine's shutdown cut off before it
ended; nothing of it survived.

Gated branches of the tile's tree (tile-13)
-------------------------------------------

In tile-10 to tile-12 the tile's skew at SS was 62.9 ps against its own
60 ps share. The latest registers were the egress receivers' slice
registers, 32 behind each clock gate. The tree builder puts a buffer of its
own below every gate, with the gate's leaves below that, so those
registers see their parent leaf, an ``ICGx1``, and two more buffers:

.. code-block:: text

   clkbuf_leaf_10_clk                      BUFx8    240.8 ps
   g_egress[0]...g_slice[3].u_gate.u_icg   ICGx1    278.3 ps  (one load)
   clkbuf_0_g_egress[0]...slice_clk        BUFx12   317.2 ps  (four leaves)
   clkbuf_2_1__f_g_egress[0]...slice_clk   BUFx12   352.4 ps  (eight flops)

On tile-12's tree (placement estimate, SS) 25 gates had every register
after the last ungated one. The tree stage now takes out the builder's
buffer below each such gate, hangs the leaves on the gate's output and
swaps the gate to a stronger one. On tile-12's tree database, trial swaps
gave:

=======================  ==========  ======================
Gate after the trim      Skew at SS  Worst gate output slew
=======================  ==========  ======================
none (tile-12)           48.2 ps     --
``ICGx3_ASAP7_75t_L``    32.4 ps     73.5 ps
``ICGx5_ASAP7_75t_L``    32.4 ps     49.0 ps
``ICGx8DC_ASAP7_75t_L``  44.5 ps     --
=======================  ==========  ======================

``ICGx5`` was chosen. In the run, 26 gates were trimmed (25 egress
receiver slices and one ingress sender gate), and the skew fell at every
stage:

=====================  =========  =========
Tile skew at SS        tile-12    tile-13
=====================  =========  =========
Tree built             48.2 ps    50.0 ps
After the trim         --         29.8 ps
After repair           --         29.4 ps
Global route           63.9 ps    40.5 ps
Final (extracted)      62.9 ps    46.8 ps
=====================  =========  =========

Setup at SS on the flow's extraction rose from +6.1 ps to +26.1 ps, and
hold at FF from +10.2 ps to +12.5 ps. The netlist simulations read a model
of ``ICGx5_ASAP7_75t_L`` beside that of ``ICGx1`` (``scripts/asap7_icg.v``).

Tile-13's sign-off failed on one net:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 5 pins over; worst g_egress[0].u_receiver.g_plane[0].g_slice[3].slice_q[1]$_DFF_P_/D 0.3269 ns (at most 0.32)

Hold repair had left the port buffer ``input912`` of a ``link_in`` bit as
an ``HB3xp67`` in front of the four slice flops of that bit (322.3 ps at
its output, 326.9 ps at the flops on the flow's own extraction). The
tile's ECO stage did not look at slew, and saw nothing to repair. It now
repairs slew and capacitance on the routed extraction with a 5% margin, as
the top's does (``flow/bargello_tile_eco.tcl``). A latent fault came out
on the way: the ECO stage upsized clock drivers even where a level lists
no sizes, and stopped. It now does so only where the level lists them.

Tile of record (tile-14)
------------------------

The ECO stage found the five misses, resized ``input912`` to ``HB1xp67``
(30.3 ps at its output), inserted two buffers and rerouted five nets.
Setup and hold moved by less than 0.2 ps:

.. code-block:: text

   eco: 5 slew and capacitance misses
   eco: 5 nets rerouted
   eco slow: setup wns 26.1 ps, tns 0.0 ps, hold wns 12.7 ps, tns 0.0 ps
   eco fast: setup wns 192.7 ps, tns 0.0 ps, hold wns 12.6 ps, tns 0.0 ps

The tile's full sign-off run passed, beside the top's flow on three
cores, and so did its own checks:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS bargello_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS skew at slow 46.8 ps over 5076 registers (tile share 60 ps)
   PASS skew at typical 41.8 ps over 5076 registers (tile share 60 ps)
   PASS skew at fast 39.1 ps over 5076 registers (tile share 60 ps)
   PASS scan shift: 5108 bits compared on 4 chains
   PASS reset: control outputs known in 200 cycles after 4 cycles of reset

=============================  ===============  ===============
Tile figure (sign-off)         tile-12          tile-14
=============================  ===============  ===============
Setup at SS                    +10.7 ps         +26.1 ps
Hold                           +10.2 ps         +12.3 ps
Skew at SS (``check-tile``)    62.9 ps          46.8 ps
Insertion at SS, mean          300.1 ps         302.1 ps
SLVT share                     19.6%            19.4%
VDD / VSS drop (share 0.6%)    0.365 / 0.305%   0.365 / 0.305%
Power                          79.5 mW          79.5 mW
Placed cells                   31,761           31,983
=============================  ===============  ===============

The skew share closes at the third attempt, so ``tile_skew_share`` left
the pending list, which is now empty. ``bargello_tile_routed_tile-14.png``
shows the routed tile.

Release bars and views of tile-14
---------------------------------

``signoff run --release`` on tile-14, in a clone of commit 3b64e91 whose
build folder held tile-14's flow files and sign-off folder, passed. Its
``record`` check compared 23 figures with that commit's
``runs/signoff.csv``, which still held tile-12's figures (setup
10.7 ps there against 26.1 ps here), and found them within its bounds:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 1501 s
   PASS  drc          3 of 3 items passed, 1524 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS bargello_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The tile's hand-off views were built there with ``make`` on the same
files, and every hand-off SDC gave sign-off's worst port slacks:

.. code-block:: text

   PASS bargello_tile func fast: 38 slacks within 1 ps, largest difference 0.03 ps (ingress_in setup)
   PASS bargello_tile func slow: 38 slacks within 1 ps, largest difference 0.05 ps (ingress_out setup)
   PASS bargello_tile shift fast: 38 slacks within 1 ps, largest difference 0.03 ps (grant setup)
   PASS bargello_tile shift slow: 38 slacks within 1 ps, largest difference 0.05 ps (ingress_out setup)

Top on tile-14 (fab-18)
-----------------------

The top was rebuilt from its floorplan, since the tile's abstract had
changed. Its clock balance read 79.2 ps of skew at SS across tiles and
spine at the tree stage, global route showed setup +24.4 ps and hold
+10.0 ps, and detailed routing ended with no marker after 45 minutes. The
ECO stage started from setup -11.6 ps at the register port and hold
-1.1 ps at a count FIFO macro, split seven nets, resized 762 far-group
buffers, upsized one crossbar leaf and rerouted 1,551 nets. Its own
extraction then read setup -38.8 ps, and sign-off failed:

.. code-block:: text

   FAIL  electrical   0 of 13 items passed
         fail slew/func/SS: 33 pins over; worst fanout_split_1179749/A 0.8368 ns (at most 0.32), _29560_/B1 0.7931 ns (at most 0.32)
         fail capacitance/func/SS: 1 pins over; worst load_slew12322/Y 47.94 fF (at most 23.04)
   FAIL  slack        41 of 42 items passed
         fail setup/func/SS: -0.038681 ns (at least 0), u_spine.u_crossbar_0.station[11]$_DFF_P_/QN to u_tile_3/link_in[11]; 2 of 9142 endpoints miss, by 0.06838 ns in all
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 83.65 ps (at most 60), u_spine.u_crossbar_1.route[35]$_DFF_P_/CLK; 16 of 3437 pins over
   SIGNOFF FAIL bargello_fab (not signed off): 26 passed; failed: slack, clocks, electrical

Two causes were found in the final database:

- The ECO's ``repair_design`` ran with only the routed extraction loaded,
  so it took the wires of the nets it built as zero (``EST-0027``, wire
  load models) and used any buffer the libraries hold. On the station net
  of ``u_spine.u_crossbar_0.station[11]`` it put ``load_slew12322``, an
  ``HB1xp67``, beside the driver at (135.0, 50.2) in front of the
  far-group buffer at (129.3, 192.5). That one cell gave the 591 ps slew,
  the 47.9 fF load and the setup miss. The stage now repairs on placement
  estimates of the wires, with synthesis's unusable cells (the ``xp``
  hold cells among them) barred, and reads the extraction back for the
  timing repair (commits 5a3ab33 and 56db16c; the second replaced an
  estimate from the global route that stops with ``EST-0005`` in an
  incremental route).
- The crossbar 1 leaves ``clkbuf_3_4__f`` and ``clkbuf_3_5__f`` stand at
  (129 to 134, 173.6), 33 um from their route registers at (111 to 114,
  186 to 189). Upsizing one of them did not help, and after the reroute
  beside them they read 72.5 and 83.6 ps at TT. The stage now moves a
  clock driver of a register pin over 50 ps at SS to its loads' centroid
  when that lies more than 15 um away.

The ECO stage of fab-18 was run again with both fixes on the same routed
database as run fab-19.

The ECO stage of fab-19 (interrupted)
-------------------------------------

``make signoff`` was started again in the same build folder at commit
c55eeb3. Make redid only the top's ECO stage and what follows it. The
stage's log showed, before the machine was shut down:

- the clock move took the two crossbar 1 leaves 27.2 um and 35.9 um to
  their loads' centroid, and no other clock driver;
- ``repair_design`` on placement estimates found no net to repair;
- seven nets were split, and the split covered all eight routed pins over
  the slew limit that the stage found;
- the setup repair reached +22.2 ps on the stage's estimate, and the hold
  repair inserted three buffers;
- 1,548 nets were sent to the router.

The machine was shut down while those nets were being rerouted
(about 05:45 UTC). Its build folder did not survive, so fab-19 has no
result: no extraction, no sign-off run, no own checks and no flat timing.
Release run 3 therefore ends with the tile signed off (tile-14, with
``--release``) and the top not signed off (fab-18 failed). Release run 4
starts again from a clean clone at commit c55eeb3 with an empty build
folder (``release-4.rst``).
