Flow runs
=========

Each run of the flow that decided something is listed below, with a record
of its own where it changed the flow. Timing is at the slow corner (SS,
0.63 V, 100 C) in the ``func`` mode, with scan flops, clock gates, 5% derates
(10% on the register files) and 30 ps of setup uncertainty. Before the clock
tree, hold is against an ideal clock. Area includes the register file macros
(2,060 um2 in a tile), and figures that rest on the typical-only register
file Liberty are estimates.

=======  =================  =========  ========  ========  =========  ========  =======  ==========  ======
Run      Level              Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC      Area (um2)  Cells
=======  =================  =========  ========  ========  =========  ========  =======  ==========  ======
tile-01  ``bargello_tile``  placement  +1.5      0         -7.0       --        not run  5,806       27,454
tile-02  ``bargello_tile``  placement  -48.6     -59,228   +32.6      0         not run  6,048       30,047
tile-03  ``bargello_tile``  placement  +5.5      0         +35.4      --        not run  6,067       30,360
tile-04  ``bargello_tile``  placement  -1.5      -1.5      +35.2      --        not run  6,070       30,024
tile-05  ``bargello_tile``  placement  +4.9      0         +33.1      --        not run  6,086       30,432
=======  =================  =========  ========  ========  =========  ========  =======  ==========  ======

The records are ``tile-01.rst`` (first placement, CI gate), ``tile-02.rst``
(scan enable in timing repair, covering tile-03) and ``tile-04.rst``
(floorplan check, early sign-off). Overflow is from global routing on M2 to
M6, where it was run. No run has reached routing, so no DRC count exists
yet. The pictures ``bargello_tile_placed_tile-04.png`` and
``bargello_tile_placed_tile-05.png`` show those placements: cells grey, scan
flops green, macros blue, pins red.

Run tile-05 has the pin regions fixed after tile-04 and passes every
floorplan and scan target (51.9% utilization, four chains of 1,269 flops).
Its macro check now follows only the cells that read each macro, as the plan
states the rule. Counting the writers too, the easternmost input buffer of
port 0 showed its connected logic west of its centre, because its write
data comes from the ingress register at the west edge. Its limiting path
runs from the tile's reset register ``tile_rst_n`` through eight buffer
stages (690 ps) to ``g_egress[0].u_reassembler.cnt_pop``, with 4.9 ps to
spare.
