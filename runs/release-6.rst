Release run 6: ``make signoff`` of a clean clone, stopped in the top's ECO stage
==============================================================================

Release run 6 is one ``make signoff`` of a clean clone of commit 1cad48d,
with an empty build folder on a new machine, started at 23:54 UTC on
2026-12-25. Nothing in the clone was changed while it ran. Its tile is run
tile-20 and its top run fab-31. The run was stopped at 05:39 UTC on
2026-12-26, inside the top's ECO stage, since the session was ending; the top
has no final database, sign-off run, own checks or flat timing from it.

Tile (tile-20)
--------------

The tile was built from synthesis to its views in 34 minutes (views at
00:28 UTC). Every stage figure is tile-19's (``tile-19.rst``); the final
files were not compared byte for byte with tile-19's, whose build folder
was lost with the previous machine.

.. code-block:: text

   routed slow: setup wns 30.1 ps, tns 0.0 ps, hold wns 21.0 ps, tns 0.0 ps
   routed fast: setup wns 185.4 ps, tns 0.0 ps, hold wns 7.8 ps, tns 0.0 ps
   eco: nothing to repair, routed database kept

Its full sign-off run ran on cores 12 to 14 beside the top's flow
(00:28 to 03:25 UTC), and ``make tile-checks`` passed after it:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 9544 s
   PASS  drc          3 of 3 items passed, 10469 s
   PASS  mutants      2 of 2 items passed, 10617 s
           note: survivor 14 (all): rtl/tile_sender.sv:67
           note: survivor 106 (control): rtl/tile_ingress.sv:184
   SIGNOFF PASS bargello_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS SLVT cells 6190 of 31896 (19.4%, at most 32%)
   PASS insertion delay at slow 286.8 ps mean, 318.5 ps latest (tile share 350 ps)
   PASS skew at slow 52.3 ps over 5076 registers (tile share 60 ps)
   PASS skew at fast 41.3 ps over 5076 registers (tile share 60 ps)
   PASS scan shift: 5108 bits compared on 4 chains
   PASS reset: control outputs known in 200 cycles after 4 cycles of reset

Coverage is 100% of lines and 96.9% of branches, and the mutant draws
catch 29 of 30 and 19 of 20, with tile-19's survivors. Its ``--record``
left ``runs/signoff.csv`` unchanged. The tile of the current RTL is thus
signed off twice with the same figures (tile-19 and tile-20).

Top (fab-31)
------------

The top was built from synthesis on tile-20's views, with 12 threads on
cores 0 to 11. Its tree stage and global route repeat fab-30
(``fab-26.rst``) figure for figure:

.. code-block:: text

   cts_fab: step 4, mean arrival tiles 501.8, free 496.3, gated 487.8 ps
   cts slow: setup wns 9.4 ps, tns 0.0 ps, hold wns 22.3 ps, tns 0.0 ps
   global_route slow: setup wns 10.2 ps, tns 0.0 ps, hold wns 25.9 ps, tns 0.0 ps
   global_route fast: setup wns 116.8 ps, tns 0.0 ps, hold wns 8.2 ps, tns 0.0 ps

Detailed routing took 164 minutes on 12 threads (01:35 to 04:19 UTC) and
ended with no violation. The router's count by iteration:

.. code-block:: text

   33080 12559 12434 2588 1134 739 465 295 241 123 73 63 63 17 9 8 8 8 8 8
   6 5 5 5 5 7 7 2 2 2 2 2 0

On the routed extraction:

.. code-block:: text

   routed slow: setup wns -15.1 ps, tns -15.1 ps, hold wns 19.7 ps, tns 0.0 ps
   routed fast: setup wns 121.0 ps, tns 0.0 ps, hold wns -2.8 ps, tns -2.8 ps
   routed slow   insertion_min_ps  455.1  insertion_mean_ps  486.0  insertion_max_ps  524.6  skew_ps  69.5

The one setup miss is the register port's input ``reg_addr[5]`` into
``u_spine.u_regs.request_addr[5]``, through a hold buffer (``HB4xp67``,
187.7 ps) that the tree stage's hold repair had placed, with the capture
clock at 448.1 ps against the port's reference of 520 ps. The hold miss at
FF is ``reg_wdata[2]`` into ``request_wdata[2]`` on the same port.

The top's own check (``scripts/check_fab.tcl``, with ``CHECK_ODB`` and
``CHECK_SPEF`` naming the routed database and extraction, run by hand in a
folder outside the build on cores 12 to 14) read the tiles within the
spine's range at both corners:

.. code-block:: text

   slow   spine          455.1     486.0     524.6
   slow   u_tile_0       468.1     488.7     520.4   pin 265.7
   slow   u_tile_2       460.6     481.2     512.9   pin 258.2
   slow   insertion_ps 524.6  skew_ps 69.5
   fast   insertion_ps 338.1  skew_ps 55.7
   PASS skew at slow 69.5 ps across tiles and spine (at most 100 ps)
   PASS skew at fast 55.7 ps across tiles and spine (at most 100 ps)
   FAIL SLVT cells 16667 of 40185 (41.5%, at most 32%)

The SLVT share is that of the routed database, before the ECO stage's Vt
recovery; the check applies to the final database, which this run did not
reach. Fab-28's routed registers spread over 121 ps; fab-31's over 69.5 ps,
so the tree stage's balance on the fitted clock wires (commit f4a1380)
held through detailed routing.

ECO stage, stopped
------------------

The ECO stage started at 04:21 UTC. It found 95 slew and capacitance
misses, two clock drivers with a register clock pin over 60 ps and three
clock drivers over 50 ps and 15 um or more from their loads; it upsized two
leaves to ``BUFx12``, moved three of crossbar 1's and 3's gated select
clock buffers 13.2 to 26.2 um toward their loads, split loads and inserted
two hold buffers, and rerouted 149 nets. Its detailed route began with
20,760 violations, and its first optimization iteration ended at 05:39 UTC
with 4,177. The run was stopped there. The ECO stage's result, its slew pass, Vt recovery, final
stage, GDS, the top's sign-off run, ``make fab-checks`` and
``make fab-flat`` were not reached.

Timeline
--------

=================================================  ==============
Step                                               Time (UTC)
=================================================  ==============
Start (``make signoff``)                           23:54
Tile views (``make tile-views``)                   00:28
Top's global route                                 01:22
Tile sign-off and checks, beside the top's flow    00:28 to 03:25
Top's detailed routing                             01:35 to 04:19
Top's ECO stage                                    04:21 to 05:39, stopped
=================================================  ==============

Not run or unchecked
--------------------

The top's ECO stage did not finish, so whether the moved select clock
buffers raise the spine's skew (as the moved leaves did in fab-25's first
ECO run, ``fab-25.rst``) is not known. No picture of fab-31 was made.
