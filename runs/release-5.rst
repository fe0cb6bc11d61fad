Release run 5: one ``make signoff`` of a clean clone
====================================================

Release run 5 is one ``make signoff`` of a clean clone of commit 304230c,
with an empty build folder, started at 09:55 UTC on 2026-12-24. Nothing
in the clone was changed while it ran. Its tile is run tile-18 and its top
run fab-24. It is the first run in which the top's ECO stage (first pass,
slew pass and Vt recovery) ran whole by ``make``.

Tile (tile-18)
--------------

The tile was built from synthesis to its views in 65 minutes (views at
11:01 UTC). Its final netlist, DEF, LEF and the three Liberty views are
tile-17's byte for byte, so the ECO changes of commits 736b244 to a44b80f,
which the tile's settings do not reach, changed nothing in it. The ECO
stage rerouted the same five nets:

.. code-block:: text

   eco: 5 nets rerouted
   eco slow: setup wns 26.1 ps, tns 0.0 ps, hold wns 12.7 ps, tns 0.0 ps
   eco fast: setup wns 192.7 ps, tns 0.0 ps, hold wns 12.6 ps, tns 0.0 ps

Its full sign-off run ran on three cores beside the top's flow, and its
own checks passed after it:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4658 s
   PASS  mutants      2 of 2 items passed, 5024 s
   SIGNOFF PASS bargello_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS SLVT cells 6217 of 31983 (19.4%, at most 32%)
   PASS skew at slow 46.8 ps over 5076 registers (tile share 60 ps)
   PASS scan shift: 5108 bits compared on 4 chains
   PASS reset: control outputs known in 200 cycles after 4 cycles of reset

Sign-off's figures are those of tile-15 and tile-17: setup +26.1 ps at SS,
hold +12.3 ps, 79.5 mW, static drop 0.365% on VDD, 31,983 placed cells.
Its ``--record`` left ``runs/signoff.csv`` unchanged. The run took 84
minutes here against 50 in release run 4, since four DRC draws of fab-23
ran at nice 19 on the same cores for most of it.

Top (fab-24)
------------

The top was built from synthesis on tile-18's views. Its tree stage,
routed database, ECO database and final netlist and DEF are fab-23's byte
for byte (the extraction differs in its date line only):

.. code-block:: text

   global_route slow: setup wns 12.0 ps, tns 0.0 ps, hold wns 28.4 ps, tns 0.0 ps
   global_route fast: setup wns 203.5 ps, tns 0.0 ps, hold wns 10.0 ps, tns 0.0 ps
   [INFO DRT-0199]   Number of violations = 0.
   eco: 77 nets rerouted
   router markers by iteration: 1375 227 197 0
   eco slow: setup wns 23.9 ps, tns 0.0 ps, hold wns 26.9 ps, tns 0.0 ps
   eco fast: setup wns 197.4 ps, tns 0.0 ps, hold wns 5.9 ps, tns 0.0 ps
   eco_slew: input1590 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L, worst load 267.4 ps
   eco_slew: input1579 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L, worst load 266.2 ps
   eco_slew: Vt swaps only, nothing placed or routed again
   vt_recover: 15957 of 34950 cells SLVT, 15706 candidates with 100.0 ps of slack, 5472 swapped to LVT (share 30.0%)

Detailed routing took 105 minutes on 12 threads (11:55 to 13:40 UTC), the
ECO stage's first pass 34 minutes, and the slew pass and Vt recovery
5 minutes. Fab-23 is therefore what ``make`` builds from commit 304230c,
and its records (``runs/fab-23.rst``) stand for fab-24 as well.

``make signoff-fab SIGNOFF_FLAGS=--record`` then ran on all cores from
14:23 UTC:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1262 s
   PASS  ir           2 of 2 items passed, 1399 s
   PASS  drc          3 of 3 items passed, 2240 s
           note: the deck ran on 135 of the die's 675 windows; --seed draws others
   SIGNOFF PASS bargello_fab: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are fab-23's to the last digit: setup +18.2 ps at SS, hold
+5.9 ps at FF, 367.8 mW, static drop 1.995% on VDD, 34,950 placed cells,
583,027 um of wire, coverage 100% of lines and 98.2% of branches. Its
``--record`` left ``runs/signoff.csv`` unchanged.

Timeline and verdict
--------------------

The run's steps, in UTC on 2026-12-24:

=================================================  ==============
Step                                               Time
=================================================  ==============
Start (``make signoff``)                           09:55
Tile views (``make tile-views``)                   11:01
Tile sign-off and checks, beside the top's flow    11:01 to 12:40
Top's detailed routing                             11:55 to 13:40
Top's ECO stage                                    13:40 to 14:19
Top's GDS                                          14:23
Top's sign-off run                                 14:23 to 15:02
``make fab-checks``                                15:02 to 15:33
``make fab-flat``                                  15:33 to 15:52
End (``make signoff: every step passed``)          15:52
=================================================  ==============

``make signoff`` took 5 h 56 min and printed ``make signoff: every step
passed``. The top's own checks and flat timing:

.. code-block:: text

   check_fab: bargello_fab, 0 failed
   PASS scan shift: 27181 bits compared on 20 chains
   PASS reset: control outputs known in 100 cycles after 4 cycles of reset
   PASS VDD static drop of both levels 2.360% (tile 0.365% + top 1.995%), limit 3.0%
   PASS VSS static drop of both levels 2.007% (tile 0.305% + top 1.702%), limit 3.0%
   PASS bargello_tile_func_slow: setup +26.1 ps (TNS 0.0), hold +11.3 ps
   PASS bargello_fab_func_slow: setup +16.0 ps (TNS 0.0), hold +26.9 ps
   PASS bargello_fab_func_fast: setup +185.1 ps (TNS 0.0), hold +5.9 ps
   flat_check: 8 runs, 0 failed
   make signoff: every step passed

Release check
-------------

The next session ran ``signoff run --release`` on both layouts of the run,
in the release clone and its build folder, each with its own ``--out``
and side by side from 16:10 UTC (top on ten cores, tile on five). Both
passed:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 972 s
   PASS  mutants      2 of 2 items passed, 2113 s
   PASS  drc          3 of 3 items passed, 2586 s
           note: the deck ran on 135 of the die's 675 windows; --seed draws others
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS bargello_fab: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   PASS  drc          3 of 3 items passed, 2074 s
   PASS  mutants      2 of 2 items passed, 2189 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS bargello_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top took 43 minutes and the tile 37. Every figure the two runs print
equals the release run's sign-off (setup +18.2 ps and +26.1 ps, hold
+5.9 ps and +12.3 ps, 367.8 mW and 79.5 mW). At a release the unit
benches do not count towards the mutant check, so the tile's draw read
the main bench alone, as the table below gives. The tile's 26 of 30 is
the bar's minimum.

=====  ===============  =====================  =====================================
Level  Draw             Caught                 Survivors
=====  ===============  =====================  =====================================
Tile   all              26 of 30 (bar 85%)     10, 14, 17, 28
Tile   control          18 of 20 (bar 70%)     90, 106
Top    all              29 of 30, 1 proved     16
                        equivalent
Top    control          19 of 20               94
=====  ===============  =====================  =====================================

Release 1.0 is declared on commit 304230c with these two runs.

Run beside it on fab-23
-----------------------

Since fab-24's layout is fab-23's, the DRC draws and hand-off views of
issue 10 ran on fab-23 in the project's own build folder beside the
release run, with ``make -o`` on both levels' final files.

``make fab-drc-seeds`` ran four draws (seeds 1 to 4) side by side at
nice 19, two cores each (10:12 to 13:00 UTC). Each passed with no marker,
and with sign-off's own draw they checked 247 distinct windows:

.. code-block:: text

   die grid: 27 columns x 25 rows of 9.792 um x 9.936 um, 675 windows
   draw bargello_fab: drc pass, 0 markers, 135 windows
   draw signoff_drc_s1: drc pass, 0 markers, 135 windows
   draw signoff_drc_s4: drc pass, 0 markers, 135 windows
   checked in at least one draw: 247 of 675 windows (36.6%)
   never drawn: 428 windows
   PASS drc_windows: 5 draws, no markers

The 428 windows never drawn stay unchecked. They are listed in
``build/signoff_drc_windows.txt``, which ``make fab-drc-seeds`` writes.

``make views`` built the hand-off views of both levels (GDS, LEF,
netlist, Liberty and SPEF at three corners, SDC by mode and corner, both
tile budgets and the flat timing reports) on fab-23 and tile-17 in
21 minutes on three cores (14:38 to 14:59 UTC). Every hand-off SDC, read
into OpenSTA with sign-off's netlist and extraction, gave the worst port
slacks of the constraint set that sign-off reads:

.. code-block:: text

   PASS bargello_fab func fast: 22 slacks within 1 ps, largest difference 0.05 ps (inputs hold)
   PASS bargello_fab func slow: 22 slacks within 1 ps, largest difference 0.03 ps (design setup)
   PASS bargello_fab shift fast: 23 slacks within 1 ps, largest difference 0.05 ps (inputs hold)
   PASS bargello_fab shift slow: 23 slacks within 1 ps, largest difference 0.03 ps (egress_out setup)
   PASS bargello_tile func fast: 38 slacks within 1 ps, largest difference 0.03 ps (ingress_in setup)
   PASS bargello_tile func slow: 38 slacks within 1 ps, largest difference 0.05 ps (ingress_out setup)
   PASS bargello_tile shift fast: 38 slacks within 1 ps, largest difference 0.03 ps (grant setup)
   PASS bargello_tile shift slow: 38 slacks within 1 ps, largest difference 0.05 ps (ingress_out setup)

Further DRC draws on the release layouts
----------------------------------------

After ``signoff run --release``, more draws ran in the release clone on
fab-24 and tile-18 themselves. ``make fab-drc-seeds`` ran seeds 5 to 9
(17:00 to 19:04 UTC) and seeds 10 to 16 (from 19:05, two cores each).
Seeds 14 to 16 were stopped an hour in to free cores for the tile, so
make's own window count failed on their missing reports. Seeds 10 to 13
passed at 21:20. The tile's drc check ran with seeds 1 to 6 (20:03 to
20:58, three cores each), the rule that is now ``make tile-drc-seeds``.
Every draw passed with no marker. ``scripts/drc_windows.py`` then counted
the windows of all draws of each level, fab-23's from the session before
included (their layout is fab-24's):

.. code-block:: text

   bargello_fab: checked in at least one draw: 372 of 675 windows (55.1%)
   never drawn: 303 windows
   PASS drc_windows: 15 draws, no markers
   bargello_tile: checked in at least one draw: 99 of 120 windows (82.5%)
   never drawn: 21 windows
   PASS drc_windows: 8 draws, no markers

The top's own draw and the release check's draw are the same windows, and
so are the tile's. The top's draws keep coming back to the spine. Of the
303 windows never drawn, 274 lie in the columns over the four tiles
(x below 98 um or above 166 um), whose cells the tile's draws check in
its own layout, and 29 lie in the spine's columns. The 303 top windows and
the 21 tile windows stay unchecked.

Reading the repository as a new user
------------------------------------

A clean clone of commit 304230c was read as a new user would: the README,
``doc/integration.rst`` and the other documents, ``make help`` and a dry
run (``make -n``) of every target that they name, ``signoff validate`` on
the four configurations, and a docutils parse of ``doc/`` and ``runs/``.
No flow, bench or sign-off run was part of it. No command was broken as
written. What was fixed after it:

- The integration notes and the specification named fab-17's figures
  (clock table, IR drop, power, cell counts); they now give fab-23's, and
  the functional-mode delay of the scan ports is stated.
- ``make fab-flat`` and ``make views`` on a build folder without sign-off
  runs stopped on "No rule to make target"; they now say which sign-off
  run to make first.
- ``make check-floorplan`` ignored the per-level cores and threads.
- ``.ci/run`` did not check for the EDA tools it needs, and the README
  said it installed them; the README's CI time named no run.
- Four run records had short title underlines and three had tables that
  do not parse.

Left as they are: most of the Python scripts under ``scripts/`` print no
usage message, and ``make -n signoff`` writes two files into ``build/``
since its recipe calls make itself.
