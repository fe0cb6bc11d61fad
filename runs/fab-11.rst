Run fab-11: the top on the second budget
========================================

Run fab-11 builds the top on the views of tile-10 (second budget) with
the fixes of the four classes of miss that fab-10 left: the offset between
the tiles' and the spine's clock, the slew of the long spine nets, the
tile views' late clock-to-output arcs, and the static IR drop. Each fix
was first tried on fab-10's placement (global route of a scratch copy)
or its signed-off layout.

Clock balance
-------------

Flat timing of fab-10 put the tiles' registers 62 ps before the spine's
at SS, while the top's own balance report had them level:

.. code-block:: text

   flat, fab-10      spine   n 3437 mean 500.8     u_tile_0  n 5076 mean 438.9
   clock_balance     spine   mean 500.8            u_tile_0  mean 499.4 (pin 204.2)

The branch balance took each tile at its pin's arrival plus the tile's own
mean insertion, and that figure counts from the tile SDC's clock driver
(``BUFx2``), whose delay is in the pin's arrival at the top as well. The
tile figures now give that share (``port_ps``, 72.7 ps at SS on tile-10)
and the balance subtracts it. The balance then delayed the tiles by one
buffer and the spine's two roots until all three groups met within 15 ps:

.. code-block:: text

   cts_fab: step 0, mean arrival tiles 441.9, free 405.2, gated 460.6 ps
   cts_fab: step 4, mean arrival tiles 467.0, free 474.7, gated 481.0 ps
   cts slow   spine mean 475.9   tiles mean 466.5   insertion 514.3   skew 75.4
   cts fast   spine mean 291.1   tiles mean 282.6   insertion 309.1   skew 46.1

Slew of the spine nets
----------------------

The 248 pins over 320 ps in fab-10 lay on 77 nets, each a buffer fanning a
station bit out to eight crossbar multiplexers over 140 to 200 um of spine.
Two causes were found. The placer left 915 of the 951 such buffers within
a fifth of the span from one end of their loads (next to the station),
since wire length does not see where a driver sits in the box. And the
global route's estimate read the slew of these nets 1.36 times low at the
median (1.11 to 1.74): a fit of layer values to sign-off's extraction of
36,457 nets (``scripts/layer_rc``) put capacitance 12 to 35% above the
platform's, most on M7 and M5. With the fitted values the ratio fell to
1.18 (1.01 to 1.46); the rest comes from more capacitance sitting behind
the wire's resistance in the extraction than in the estimate.

The fixes: the clock tree stage moves each such buffer to the median of its
loads (957 moved), global route estimates with the fitted layer values, and
its slew repair takes a margin of 30% (was 20%). The ECO stage may repair
slew left on the routed extraction, and it now reroutes every net whose pins
changed, which the withdrawn repair of fab-10 did not.

Tile views and hold
-------------------

The tile views keep one table an arc, no shorter than the late path, so
their fast clock-to-output reads up to 27 ps above the early path. The
top's hold repair now takes an early derate of 0.84 on the tile instances'
arcs (``block_early_derate``), against 0.95 in the SDC.

Power grid
----------

With the corrected lock, sign-off's IR check ran on fab-10 and read 5.89%
on VDD and 5.42% on VSS, against the top's 2.4%. The grid of fab-10 was
rebuilt on its signed-off layout in scratch sessions and solved by
sign-off's own IR script:

=================================================  ========
Grid (pitch of M7 / M8 / M9 straps)                VDD drop
=================================================  ========
10.8 / 21.6 / 21.6 um (fab-10)                     5.89%
M8 and M9 resistance a quarter (what-if)           3.58%
10.8 / 5.4 / 5.4 um, pads over every strap         2.60%
5.4 / 5.4 / 5.4 um, pads over every strap          1.99%
=================================================  ========

The what-ifs showed the rest of the drop in the tiles' M6 pins between M7
crossings, so M7 went to 5.4 um as well. Each bump's 16 um pad now feeds
every M9 strap of its rail beneath it (300 points a rail).

Global route
------------

.. code-block:: text

   global_route_first slow: setup wns -174.3 ps, tns -3589.9 ps
   [INFO RSZ-0034] Found 1374 slew violations.
   [INFO RSZ-0038] Inserted 2251 buffers in 1170 nets.
   [INFO RSZ-0032] Inserted 154 hold buffers.
   global_route slow: setup wns 12.3 ps, tns 0.0 ps, hold wns 18.3 ps, tns 0.0 ps
   global_route fast: setup wns 191.5 ps, tns 0.0 ps, hold wns 10.0 ps, tns 0.0 ps

No overflow; M7 used 26.1% of its resources (fab-10: 27.4%). The worst path
before repair ran from a station through its moved fanout buffer to
``u_tile_0/link_in``, where the station's ``SDFHx1`` drove the longer wire
to the buffer. The repair added 1,712 cells over fab-10's global route.

The placement of this run was made on tile-10's first views, whose clock
was ideal (``tile-10.rst``). Make kept it when the views were rewritten,
since global and detailed placement did not list the tile views among
their inputs; the clock tree stage onwards ran on the corrected views.

Detailed routing
----------------

The router (12 threads) started from 26,741 markers after its first pass,
against 19,277 in fab-10, and needed more passes to clear them:

.. code-block:: text

   markers by pass  26741 9644 9671 1481 325 187 115 68 50 30 29 29

From the eleventh pass the count stood at 29, five to fifteen minutes a
pass.
The report after the tenth pass puts them in two clusters in the spine's
centre band, where the unfenced matcher sits (x 124.4 to 125.0 um, y 133.5
to 134.4 um, and x 127.9 to 128.7 um, y 169.1 to 170.4 um), and a few beside
the rails and the count FIFO of quarter 3:

.. code-block:: text

   12 Short  6 Lef58EolKeepOut  5 Lef58CutSpacingTable  4 Metal Spacing  2 Cut Short
   Short M3 124.8480 134.0950 net:_12122_ net:_20956_
   Short M2 127.9660 169.1640 net:_08118_ net:_08251_

The cells of the two clusters' 5 um bins fill 42% and 50% of them in the
global-route database (the densest spine bins reach 91%), so crowding is
not the cause there; pin access beside the denser power vias is a
candidate that was not checked. Fab-10 cleared its last two markers only in
its final pass; fab-11 starts with 39% more markers after the first pass,
with fewer M7 tracks (the global router counted 355,604
M7 resources against 399,785 in the fab-10 rehearsal, 11% fewer). The router was left running when
this record was first written.

The run was then stopped by hand during its thirteenth pass, judged as not
converging, although that pass had brought the count down:

.. code-block:: text

   Completing 30% with 29 violations.
   Completing 40% with 16 violations.
   Completing 80% with 4 violations.

The stop was a misjudgment: the pass was converging, and the router's
database is written only at its end, so the routing of fab-11 is lost. The
ECO stage, sign-off, the own checks and flat timing of fab-11 have not
run. Next steps: find what the two clusters' cells share (pin access,
power vias), consider M7 straps at 5.4 um over the tiles only, judge the
change at global route and by the router's first passes, and let the
router finish its passes, since later passes clear clusters that earlier
ones leave.
