Run fab-07: first legal placement of the fenced top
===================================================

Run fab-07 is run fab-06 with free strips along the tile edges and the setup
false path on ``scan_in*`` in the functional mode. It is the first top whose
spine meets the floorplan of the Bargello-FAB Architecture Plan, section 8,
on the placed abstract of tile run tile-05. The placement used the copy of
``global_place.tcl`` described in run fab-06.

Timing
------

Placement met the 1.0 GHz target at the slow corner with 59.5 ps to spare
(ideal clock, 5% derates, 30 ps of uncertainty):

.. code-block:: text

   place: wns 59.5 ps, tns 0.0 ps, hold 16.1 ps

The limiting path runs from the last flop of spine scan chain 19, a station
register in the south-east quarter, over 410 ps of wire and one buffer to
``scan_out[19]`` at the south-west corner, against the 500 ps output budget.
The first path inside the spine starts at ``u_spine.served_count_q[21]``, an
SDFHx1 with ten loads and a 294 ps slew, and runs through 22 levels of the
32-bit CELLS_IN adder into ``u_spine.u_regs.counter[377]``, with 107.6 ps
to spare. Repair found nothing to fix after the buffers of
``repair_design``::

   [INFO RSZ-0038] Inserted 762 buffers in 236 nets.
   [INFO RSZ-0098] No setup violations found

Worst setup slack through each tile's spine inputs, from the same database,
is given below in ps. The outputs of the tiles showed more than a period of
slack, which points at the clock-to-output arcs of the placed abstract, so
they are left out until the routed tile views exist.

==========================  ========  ========  ========  ========
Tile input group            u_tile_0  u_tile_1  u_tile_2  u_tile_3
==========================  ========  ========  ========  ========
``link_in``                 244.7     325.1     284.8     330.0
``grant_*``                 707.7     660.1     664.6     612.4
``cnt_valid``               585.6     549.6     562.1     524.3
Control and reset           586.8     582.4     561.4     557.1
==========================  ========  ========  ========  ========

No path calls for a change of the RTL at this stage.

Floorplan
---------

``scripts/check_floorplan.tcl`` passed on every item (halos, pins, tile
orientations, four spine chains of 858 or 859 flops). The top's own check
``scripts/check_floorplan_fab.tcl`` passed on all but one::

   PASS station registers beside the tile of their input (1024 found, 0 astray )
   PASS quarter 0: multiplexers and count FIFO in the spine beside u_tile_0 (2960 cells, 0 astray)
   PASS matcher at the die centre (1148 registers, 3.5 um off)
   FAIL register block at the south end (723 registers, 5 above 49.7 um)

The register block had no fence in this run. Run fab-08 gives it one in the
south band of the spine.

Spine midline
-------------

Global routing on M2 to M7 with a layer adjustment of 0.25
(``flow/scripts/spine_midline.tcl``) ended without overflow after five extra
iterations, and 38% more wire than the unfenced run fab-05, because every
station bit now runs to multiplexers in all four quarters:

.. code-block:: text

   M5              540463        179098           33.14%             0 /  0 /  0
   M7              352781         90269           25.59%             0 /  0 /  0
   Total          3089315        892941           28.90%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 588152 um

Across the horizontal cut at half the die height, between the tile columns,
the tracks and the nets that cross are as follows. Supply is the tracks less
those under straps, less the adjustment.

=====  ======  ======  ======  ======  ========  ==================
Layer  Tracks  Straps  Supply  Demand  Overflow  Fullest 10 um
=====  ======  ======  ======  ======  ========  ==================
M5     1,341   94      935     872     0         148 of 149
M7     1,006   115     668     477     0         83 of 105
=====  ======  ======  ======  ======  ========  ==================

In run fab-05, without fences, the same cut carried 784 nets on M5 and 360
on M7. The cut has room on M7, but M5 is 93% full at the midline, so the
margin that design review R6 asked for rests on M7.

Figures
-------

==============================  ==============================
Figure                          fab-07
==============================  ==============================
Die                             264.384 x 248.400 um
Placed instances                38,364
Area, cells and macros          49,956 um2
Tiles and count FIFO macros     45,485 um2
Utilization of the core         77.4%
Global route overflow           0
==============================  ==============================

Not checked in this run: clock tree, shift-mode timing, the fast corner,
hold against a built clock, and detailed routing.
