Run fab-01: spine fences without a free lane
============================================

The first placement of the top on the placed tile abstract of run tile-05
(94.6 x 117.7 um) put the spine into six exclusive fences: the register
block in a band at the south end, the matcher in a 60 um square at the die
centre, and one quarter for each tile with the station registers of its two
inputs, the output multiplexers of its two outputs and its count FIFO. The
fences are built in ``floorplan_bargello_fab.tcl`` by query. Flops are
sorted by name, and the unnamed gates from synthesis are traced back from
the tile's ``link_in`` pins and from the count FIFO's flops and macro.

The tile overlap of the earlier attempt is gone. ``place_macro`` moved the
mirrored copies onto the tracks, and the two tiles of a column now stand
1.08 um apart::

   [INFO MPL-0035] Macro u_tile_0 placed. Bounding box (5.400um, 9.744um), (100.008um, 127.464um). Orientation R0
   [INFO MPL-0035] Macro u_tile_1 placed. Bounding box (5.400um, 128.544um), (100.008um, 246.264um). Orientation MX

Global placement ended at -135.4 ps, on the unbuffered wire from the last
flop of scan chain 19 to ``scan_out[19]``, which repair then buffered.
Legalization failed::

   [INFO DPL-0034] Detailed placement failed on the following 8 instances:
   [INFO DPL-0035]  place5569
   [ERROR DPL-0036] Detailed placement failed.

The eight cells belong to no fence: buffers from timing-driven placement and
flops of ``fab_spine`` itself (``served_count_q``, ``popped_count``). The
three buffers sat at (132.8, 125.6) um, in the middle of the matcher fence,
which is exclusive for every other cell. The nearest free site was 30 um
away, beyond the legalizer's reach of 500 sites and 100 rows (27 um).

The fix is a free lane, 6 um wide, down the middle of the spine through
every fence, so that no point of a fence lies more than 14 um from a free
site. Run fab-02 tried it.

==========================  ===============  ===========
Figure                      fab-01           fab-02
==========================  ===============  ===========
Global placement WNS        -135.4 ps        not reached
Legalization                8 cells failed   not reached
==========================  ===============  ===========
