Runs tile-17 and fab-22: both levels from synthesis with the ECO slew pass
==========================================================================

Fab-21 (``fab-21.rst``) failed sign-off on ``electrical`` alone: two
far-group buffer inputs, ``fanout_split_41910051/A`` at 491.4 ps and
``fanout_split_2919923/A`` at 406.8 ps at SS (limit 320 ps), in every
mode and corner. The machine that held fab-21's build folder was replaced
before its nets could be read, so these runs build both levels again from
synthesis in an empty build folder, on the flow of commit 0e8e48d (the
top's ECO hold margin of a84a93b and the slew pass below). The tile ran on
cores 0 to 7 with 8 threads from 19:04 UTC, the top on cores 0 to 11 with
12 threads from 20:35 UTC, and the tile's sign-off and checks on cores 12
to 14.

Cause and fix
-------------

The ECO stage (``eco.tcl``) judges its edits on the routed stage's
extraction, read from its file. Its far-load splits, the resizer's buffers
and its hold buffers make nets that the file does not hold, and its
far-group buffer resizing, its timing repairs and its hold repair then time
those nets without their wires, until the stage has routed and extracted
them at its end. Its slew watch (304 ps) is applied before the edits, on
the routed extraction. Which of these edits made fab-21's two nets was not
read (the database was lost with the machine).

The fix does not depend on which one it was: a second pass of the stage,
``flow/scripts/eco_slew.tcl``, reads the stage's own database and
extraction, where every wire is real, and repairs each net with a load over
the watch. The driver goes up in size within its family and Vt to the
smallest master whose loads read under 95% of the watch on that extraction
(only the driver's master changes, so the net's parasitics still hold);
where no size does, a buffer halfway to the slow loads drives them. Changed
cells are legalized with the rest locked, the nets of every changed cell
are routed again through the same retry loop as the first pass
(``run_eco`` in the Makefile), and the pass stops if a pin is over the
library's 320 ps after its extraction. The pass prints each slow pin with
its net, driver, master and distance, so that its log names the edit that
made it. The Vt recovery now stops before its swap on any pin over the
library's limit, since the retry session does not come back to the pass's
own check.

Trial on the tile, before the top's run: the pass on tile-17's ECO
database with the watch set to 200 ps in a copy of the flow found 158 nets,
resized 235 drivers or gave them a halfway buffer, and rerouted 322 nets.
The router stopped on ``DRT-1231`` at
``g_ingress[0].u_ingress.group_index[2]$_SDFF_PN0_/SE`` at its second
iteration; the retry session (``eco_retry.tcl`` from the pass's
``eco_guided.odb``) routed to 0 violations, setup +27.2 ps at SS and hold
+10.1 ps at FF. No pin was over 320 ps after it, and 19 input pins were
still over 200 ps, most within 10 ps of it: a ``BUFx4`` chosen at 197.5 ps
read 205.3 ps once legalization had moved it and its nets were routed
again, which is why the pass aims at 95% of the watch. The Vt recovery's
new check was run once on a tile database with one buffer replaced by an
``HB1xp67`` and stopped as meant (``33 slew misses on the ECO stage's
extraction before the swap``).

Tile (tile-17)
--------------

Synthesis to views in 90 minutes (19:04 to 20:34 UTC). The ECO stage read
setup +26.1 ps at SS and hold +12.6 ps at FF, as tile-15 and tile-16.
``make signoff-tile SIGNOFF_FLAGS=--record``:

.. code-block:: text

   SIGNOFF PASS bargello_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` left ``runs/signoff.csv`` unchanged: every figure is tile-16's.
``make tile-checks``: SLVT 19.4%, insertion 302.1 ps mean at SS, skew
46.8 / 41.8 / 39.1 ps at SS / TT / FF, scan shift 5108 bits on four
chains, reset known in 200 cycles: every check passes.

Top (fab-22)
------------

Global route: setup +14.3 ps at SS, hold +10.0 ps at FF, 41,993 cells, as
fab-21. Detailed route in 98 minutes (21:12 to 22:50 UTC), 0 violations,
setup +7.6 ps at SS and hold +0.4 ps at FF on the routed extraction, as
fab-21.

The ECO stage's first pass, with the 5 ps hold margin, began as fab-21's:

.. code-block:: text

   eco: setup wns 7.5 ps, hold wns 0.4 ps with scan free
   eco: slew limit 304 ps for this stage
   eco: 53 slew and capacitance misses
   eco: 757 buffers matching fanout_split_* above BUFx2
   eco: 762 of 762 buffers matching fanout_split_* resized to BUFx2
   eco: 1616 nets rerouted

It split 21 nets. Its router's violations by iteration were 18652 2465
1771 626 397 290 286 227 227 226 71 54 35 33 32 27 27 27 12 12 12 8 8 8 8
8 8 7 6 6, then 4 from the 31st iteration to the 45th, the last ones in the
router's stubborn-tile and guide-tile iterations (one of them 38 minutes):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4.
   Viol/Layer          M2     M3     M4
   Metal Spacing        0      1      0
   Short                1      0      0
   eolKeepOut           0      0      2

The router met no ``DRT-1231``. With the count unchanged for 15 iterations
the run was stopped at 01:45 UTC as not converging, 2 h 53 min after the
stage began. The router writes its marker report only at its end, so the four
markers' places and nets were not read; the stage's ``eco_guided.odb``
(the database before the router's call) is kept in the build folder. The
slew pass, the Vt recovery, the final stage and fab-22's sign-off did not
run, so the slew pass is not yet tried on the top.

A probe on tile-17's ECO database showed that ``replace_cell`` keeps a
net's extraction after ``estimate_parasitics -placement`` and a second
``read_spef`` (a load of a ``BUFx2`` read 267.7 ps on the extraction,
231.9 ps on the placement estimate, 267.7 ps on the extraction read again,
198.3 ps with a ``BUFx3`` and 267.7 ps back on the ``BUFx2``). The far-group
buffer resizing is therefore judged on the routed wires of its nets, and
every one of the 762 buffers passed its 250 ps ceiling there. What is left
to explain fab-21's 491 ps is the reroute of the resized buffers' nets
(1,616 nets routed again among fixed wires) and the nets the stage makes;
the second pass's log names the drivers.

Next
----

Most of the ECO's reroute comes from the far-group buffer resizing: the
input and output nets of the 762 buffers taken to ``BUFx2`` (up to 1,524
nets) make up most of the 1,616 nets routed again, and the router then needs hours and may not converge (fab-20
and fab-21 stopped on ``DRT-1231``, fab-22 stayed at four markers). Sizing
those buffers before detailed routing, on the global route's parasitics,
would leave the ECO a few dozen nets to route, and the slew pass would then
see the routed wires of every far-group net. That change reroutes the top
from its global route stage, about 2 h before the ECO.

A trial of that change at global route, in a copy of the flow that was not
committed, read fab-22's ``cts.odb`` and took the far-group buffers
(``fanout_split_*``) to ``BUFx2`` after the stage's electrical repair, with
the ECO's checks (20 ps of output slack, 250 ps at the loads) on the global
route's parasitics:

.. code-block:: text

   trial: 756 of 762 far-group buffers resized to BUFx2
   [INFO RSZ-0098] No setup violations found
   [ERROR EST-0104] inconsistent parasitics state

The setup repair after it found nothing under its 20 ps margin, and the
hold repair that follows stopped on ``EST-0104``. The first suspect is the
trial's extra ``estimate_parasitics -global_routing`` before the resize,
outside the stage's incremental route. Its slew and timing at
the end of the stage were therefore not measured. For comparison, fab-22's
own ``global_route.odb`` on the global route's parasitics, with scan free:
152 of its 914 far-group buffers are ``BUFx2``, and 23, 31 and 91 pins are
over 320, 304 and 250 ps.
