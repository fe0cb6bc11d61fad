Run fab-08: register block fenced at the south end
==================================================

Run fab-08 adds a fifth fence to run fab-07, for the register block in the
south band of the spine (5,042 cells in 1,180 um2), on a fresh synthesis of
the spine. The placement again used the copy of ``global_place.tcl`` with
``-keep_resize_below_overflow 0``, which ``flow/bargello_fab.tcl`` now passes
through ``place_options``. Both floorplan checks pass on it,
through ``make check-floorplan``::

   PASS register block at the south end (723 registers, 0 above 49.7 um)
   check_floorplan_fab: 0 failed
   check_floorplan: bargello_tile, 0 failed
   check_floorplan: bargello_fab, 0 failed

The top's own check had failed on run fab-05, which had no fences (six
items), and on run fab-07 (one item), so it is seen to catch a spine that
strays.

Timing
------

.. code-block:: text

   [INFO RSZ-0038] Inserted 698 buffers in 220 nets.
   [INFO RSZ-0098] No setup violations found
   place: wns 46.9 ps, tns 0.0 ps, hold 40.4 ps

The limiting path is again the end of spine scan chain 19, now from
``u_spine.u_crossbar_3.station[192]`` in the north-east quarter, through one
BUFx24 and 207 ps of wire to ``scan_out[19]`` (625 ps slew at the port).
The scan stitch walks the die from south to north, so the last chain ends
at the far end of the spine. The next paths are the register port outputs,
from ``u_spine.u_regs.reg_rdata`` to the corner pins, with 94.8 ps and more
to spare. The CELLS_IN adder of run fab-07 has left the worst twenty now
that the register block sits in its own fence. No path calls for a change
of the RTL.

Clock trunk
-----------

``flow/scripts/cts_fab.tcl`` was tried on the placement of run fab-07. It
builds the trunk of six BUFx16f from the corner pin to the die centre
(215.3 um), a branch buffer at each tile's clock pin, and the spine's tree
over 28 nets behind its root. Balancing the branches then failed:

.. code-block:: text

   cts_fab: trunk of 6 buffers, 215.3 um from (39.5, 0) to (132.2, 128.0)
   cts_fab: spine tree over 28 nets
   cts_fab: tiles clocked 961.0 ps after the spine's mean

The placed abstract was written before the tile's clock tree, so its clock
pin carries the tile's whole clock net (1,771.7 fF), and a branch buffer
cannot drive it in reasonable time. The script now stops when the offset
exceeds 400 ps. The trunk waits for a tile view written after the tile's
clock tree, so insertion and skew across tiles and spine are not measured
yet.

Not checked in this run: clock tree, routing, shift mode and the fast
corner. Global routing of this placement for the spine midline had run
over 20 minutes without converging when the run was recorded, and its
figures are not given. Those of run fab-07 stand for the midline.

==============================  ===========  ===========
Figure                          fab-07       fab-08
==============================  ===========  ===========
WNS at placement                +59.5 ps     +46.9 ps
TNS at placement                0            0
Hold at placement (ideal)       +16.1 ps     +40.4 ps
Placed instances                38,364       38,298
Area, cells and macros          49,956 um2   49,946 um2
Floorplan check items failed    1            0
==============================  ===========  ===========

Rebuilt from the committed scripts
----------------------------------

Runs fab-06 to fab-08 used a copy of the placement script with one more
placer option (``-keep_resize_below_overflow 0``). The option now comes from
``flow/bargello_fab.tcl`` through the ``place_options`` setting of
``global_place.tcl``, and ``make fab`` from the committed scripts gave the same
placement within noise::

   place: wns 47.4 ps, tns 0.0 ps, hold 40.2 ps, 38,310 cells
