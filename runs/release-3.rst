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
had changed. The tile of record is tile-14, and the top is fab-18.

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

=====================  ==============  =========================
Gate after the trim    Skew at SS      Worst gate output slew
=====================  ==============  =========================
none (tile-12)         48.2 ps         --
``ICGx3_ASAP7_75t_L``  32.4 ps         73.5 ps
``ICGx5_ASAP7_75t_L``  32.4 ps         49.0 ps
``ICGx8DC_ASAP7_75t_L`` 44.5 ps        --
=====================  ==============  =========================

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

Top (fab-18)
------------

TOP_RESULTS

Not run
-------

NOT_RUN
