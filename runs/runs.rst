Flow runs
=========

Each run of the flow that decided something is listed below, with a record
of its own where it changed the flow. Timing is at the slow corner (SS,
0.63 V, 100 C) in the ``func`` mode, with scan flops, clock gates, 5% derates
(10% on the register files) and 30 ps of setup uncertainty. Before the clock
tree, hold is against an ideal clock. Area includes the register file macros
(2,060 um2 in a tile), and figures that rest on the typical-only register
file Liberty are estimates.

=======  =================  ============  ========  ========  =========  ========  ==========  ==========  ======
Run      Level              Stage         WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC         Area (um2)  Cells
=======  =================  ============  ========  ========  =========  ========  ==========  ==========  ======
tile-01  ``bargello_tile``  placement     +1.5      0         -7.0       --        not run     5,806       27,454
tile-02  ``bargello_tile``  placement     -48.6     -59,228   +32.6      0         not run     6,048       30,047
tile-03  ``bargello_tile``  placement     +5.5      0         +35.4      --        not run     6,067       30,360
tile-04  ``bargello_tile``  placement     -1.5      -1.5      +35.2      --        not run     6,070       30,024
tile-05  ``bargello_tile``  placement     +4.9      0         +33.1      --        not run     6,086       30,432
tile-06  ``bargello_tile``  global route  -112.4    -10,496   -52.4      48        not run     6,520       31,925
tile-07  ``bargello_tile``  sign-off      +8.4      0         +3.9       0         11,473      6,487       31,600
tile-08  ``bargello_tile``  sign-off      +16.6     0         +4.1       0         0           6,457       31,304
tile-09  ``bargello_tile``  sign-off      +3.2      0         +8.6       0         0           6,530       31,997
tile-10  ``bargello_tile``  sign-off      +10.7     0         +10.2      0         0           6,506       31,761
fab-01   ``bargello_fab``   global place  -135.4    -135.4    +40.7      --        not run     --          --
fab-02   ``bargello_fab``   stopped       --        --        --         --        not run     --          --
fab-03   ``bargello_fab``   stopped       --        --        --         --        not run     --          --
fab-04   ``bargello_fab``   stopped       --        --        --         --        not run     --          --
fab-05   ``bargello_fab``   placement     -39.7     -54.6     +13.4      0         not run     49,637      36,782
fab-06   ``bargello_fab``   repair        -92.7     -183.0    --         --        not run     --          --
fab-07   ``bargello_fab``   placement     +59.5     0         +16.1      0         not run     49,956      38,364
fab-08   ``bargello_fab``   placement     +46.9     0         +40.4      --        not run     49,946      38,298
fab-09   ``bargello_fab``   global route  +8.5      0         -10.9      0         10,793      50,322      40,878
fab-10   ``bargello_fab``   sign-off      +9.0      0         +0.4       0         see rec.    50,295      33,647
fab-11   ``bargello_fab``   stopped       +12.3     0         +10.0      0         29          50,581      42,437
fab-12   ``bargello_fab``   stopped       +12.2     0         +3.2       0         11,689      --          42,121
tile-11  ``bargello_tile``  sign-off      +10.7     0         +10.2      0         0           6,506       31,761
fab-13   ``bargello_fab``   sign-off      -0.7      -0.7      +1.8       0         0 (router)  50,562      42,137
fab-14   ``bargello_fab``   sign-off      +0.8      0         +1.5       0         0           --          35,058
tile-12  ``bargello_tile``  sign-off      +10.7     0         +10.2      0         0           6,506       31,761
fab-15   ``bargello_fab``   sign-off      +11.7     0         +1.9       0         0           --          34,996
fab-16   ``bargello_fab``   sign-off      +11.8     0         +1.1       0         0           --          34,996
fab-17   ``bargello_fab``   sign-off      +22.3     0         +1.7       0         0           --          34,996
tile-13  ``bargello_tile``  sign-off      +26.1     0         +12.5      0         0           6,527       31,981
tile-14  ``bargello_tile``  sign-off      +26.1     0         +12.3      0         0           6,527       31,983
fab-18   ``bargello_fab``   sign-off      -38.7     -68.4     --         0         0           --          --
fab-19   ``bargello_fab``   stopped       --        --        --         --        not run     --          --
tile-15  ``bargello_tile``  sign-off      +26.1     0         +12.3      0         0           6,527       31,983
fab-20   ``bargello_fab``   sign-off      +17.6     0         +2.3       --        9,293       --          34,839
tile-16  ``bargello_tile``  sign-off      +26.1     0         +12.3      0         0           6,527       31,983
fab-21   ``bargello_fab``   ECO           +21.4     0         -0.4       0         0           50,408      --
tile-17  ``bargello_tile``  sign-off      +26.1     0         +12.3      0         0           6,527       31,983
fab-22   ``bargello_fab``   stopped       +7.6      0         +0.4       0         4           50,423      --
fab-23   ``bargello_fab``   sign-off      +18.2     0         +5.9       0         0           50,409      34,950
tile-18  ``bargello_tile``  sign-off      +26.1     0         +12.3      0         0           6,527       31,983
fab-24   ``bargello_fab``   sign-off      +18.2     0         +5.9       0         0           50,409      34,950
tile-19  ``bargello_tile``  sign-off      +30.1     0         +7.8       0         0           6,601       31,896
fab-25   ``bargello_fab``   sign-off      +19.5     0         +4.6       0         0           50,434      35,196
fab-28   ``bargello_fab``   ECO           -57.9     -152.1    -42.7      0         0           51,153      --
fab-29   ``bargello_fab``   global route  +10.6     0         +25.1      0         not run     51,121      --
fab-30   ``bargello_fab``   global route  +10.2     0         +25.9      0         not run     --          --
tile-20  ``bargello_tile``  sign-off      +30.1     0         +7.8       0         0           6,601       31,896
fab-31   ``bargello_fab``   routed        -15.1     -15.1     +19.7      0         0           --          --
=======  =================  ============  ========  ========  =========  ========  ==========  ==========  ======

The records are ``tile-01.rst`` (first placement, CI gate), ``tile-02.rst``
(scan enable in timing repair, covering tile-03) and ``tile-04.rst``
(floorplan check, early sign-off). Overflow is from global routing on M2 to
M6, where it was run. These runs stopped before routing, so they have no
DRC count. The pictures ``bargello_tile_placed_tile-04.png`` and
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

The top runs place ``bargello_fab`` on the placed abstract of tile-05, so
their timing at the tile's pins and their area are estimates. Their area
and cell counts include the four tiles as blocks (44,549 um2) and the four
count FIFO macros, and their overflow is from global routing on M2 to M7.
The records are ``fab-01.rst`` to ``fab-04.rst`` and ``fab-06.rst`` to
``fab-08.rst``, and ``fab-04.rst`` covers fab-05 as well. Runs fab-01 to
fab-04 settled how the spine's fences work with the placer, and fab-05 is a
reference without fences. Runs fab-06 to fab-08 placed the fenced top with
the placer's buffers turned off, from a copy of the placement script
outside the repository, whose option ``flow/bargello_fab.tcl`` now sets.
Run fab-06 stopped in legalization after timing repair, and run fab-08 is
the first top to pass every floorplan target. The spine midline was
measured on run fab-07. ``bargello_fab_placed_fab-08.png`` shows run fab-08
in the same colours as the tile pictures.

From tile-06 on, the tile goes on through the clock tree and routing, and
hold is after the tree at the worse of the slow and fast corners. Tile-06
stopped at global route, whose stage refuses detailed routing with slow
setup below -20 ps (``tile-06.rst``). Tile-07 is the first routed tile and
its figures are sign-off's, with parasitics extracted from the routed
layout (``tile-07.rst``). Overflow is that of the last incremental global
route after repair, and the DRC count is that of sign-off's router check,
almost all from patches that the ECO stage dropped. From tile-07 the cell
count is sign-off's placed cells, without taps, filler and macros. Tile-08
fixed what tile-07's sign-off found, except the static IR drop
(``tile-08.rst``). The picture ``bargello_tile_routed_tile-08.png`` shows
its routing on M2 to M6 over the eight register files. Run fab-09 is the
first top on the routed tile's views: its clock tree meets the insertion
and skew targets, global routing ends without overflow, and detailed
routing did not converge within the session (``fab-09.rst``); its DRC
figure is the router's marker count after the fourth pass, and its flat
timing and boundary slack table were taken at global route. Tile-09 halved
the power strap pitch and doubled the straps over the register files, and
is the first tile to pass sign-off (``tile-09.rst``,
``bargello_tile_routed_tile-09.png``).

Run fab-10 is the first routed top (``fab-10.rst``): the count FIFO macros
were cut out of their spine fences and the target density lowered, after
the marker map of fab-09 showed two thirds of the router's markers in the
cells piled up below one of them. It routed with no marker in 72 minutes.
Its setup and hold figures are sign-off's (func mode, SS setup and FF hold,
on the tile's views), its cell count is that of the top's own cells in the
final database, without fill, taps and blocks (``make check-fab``), and its
DRC figure is in the record. The picture ``bargello_fab_routed_fab-10.png``
shows its routing on M2 to M7.


Tile-10 is the tile on the second port budget and the first with its
clock driver's share in its figures (``tile-10.rst``, ``budget-2.rst``);
its figures are sign-off's. Run fab-11 is the top on tile-10's views with
the clock balance, slew, hold and power grid fixes of ``fab-11.rst``. Its
setup and hold are the flow's at global route (hold at FF, with the 0.84
derate on the tile views), its cells are all instances at global route,
taps included, as for fab-09, and its DRC figure is the router's marker
count after its twelfth pass. The router was stopped during its thirteenth
pass, and its routing was lost (``fab-11.rst``).

Run fab-12 is fab-11 started again from global placement on tile-10's
views with their propagated clock (``fab-12.rst``). Its setup and hold are
the flow's at global route (hold at FF, with the 0.84 derate on the tile
views), its cells are all instances at global route, and its DRC figure is
the router's marker count after its third pass. Its machine was replaced
during the fourth pass, and its routing was lost.

Runs tile-11, fab-13 and fab-14 are the release run (``release-1.rst``).
Tile-11 repeats tile-10 figure for figure. Fab-13's setup is sign-off's
and its hold the flow's final figure (its sign-off stopped before DRC);
fab-14's setup and hold are sign-off's, its cells the top's own as
``make check-fab`` counts them, and its DRC sign-off's 135 windows.

Runs tile-12 and fab-15 to fab-17 are the second release run
(``release-2.rst``), from an empty build folder on a new machine. Tile-12
repeats tile-10. Fab-15 is the top with the station fanout split before the
clock tree, fab-16 is fab-15's routed database through the revised ECO
stage, and fab-17 is the same with the ECO's 20 ps setup margin. Their
setup and hold are sign-off's, their cells the top's own as
``make check-fab`` counts them, and their DRC sign-off's 135 windows.

Runs tile-13, tile-14 and fab-18 are the third release run
(``release-3.rst``). Tile-13 is the first tile with the trimmed gated
branches of its tree. Its sign-off failed on one slew miss, and its
setup and hold are the flow's final figures (hold at FF). Tile-14 is
tile-13 through the ECO stage that repairs slew, with sign-off's figures.
Fab-18 is the top rebuilt on tile-14; its setup is sign-off's, which
failed (hold is not listed, since the record keeps only the failed
checks' lines). Fab-19 is fab-18's routed database through the revised
ECO stage; the machine's shutdown stopped it while the ECO's nets were
being rerouted, and nothing of it survived.

Runs tile-15 and fab-20 are the fourth release run (``release-4.rst``),
one ``make signoff`` of a clean clone of commit c55eeb3. Tile-15 repeats
tile-14 figure for figure and passes ``signoff run --release``. Fab-20's
setup and hold are sign-off's, its DRC the router's markers at the end
of the ECO stage (``eco_drc.rpt``), and its cells the top's own as
``make check-fab`` counts them; its sign-off failed on ``electrical``
alone.

Runs tile-16 and fab-21 (``fab-21.rst``) restart each level from the
stage whose inputs changed with the fixes that followed release run 4.
Tile-16's databases and views are byte for byte tile-15's, and its
sign-off run repeats tile-15's figures. Fab-21's figures are those of its
ECO stage after the Vt recovery (setup at SS, hold at FF on the stage's
own extraction, router markers). Its sign-off run failed on ``electrical``
on two far-group buffer inputs at 491 and 407 ps; the checks still running
at 18:43 UTC were not read before the machine was replaced.

Runs tile-17 and fab-22 (``fab-22.rst``) build both levels from synthesis
in an empty build folder on the flow of commit 0e8e48d, which adds the
top's second ECO pass for slew. Tile-17's sign-off figures are
tile-16's. Fab-22's figures are those of its routed extraction, and its DRC
the ECO router's last count of violations, when the run was stopped.

Run fab-23 (``fab-23.rst``) restarts the top from its tree stage with the
far-group buffers placed at ``BUFx2`` (commit 93e1cbb), on tile-17's files.
Its ECO stage ran three times from the same routed database, with the fixes
of commits 736b244 (far-load splits at the pins) and fb8b7a8 (Vt swaps
before upsizing in the slew pass); its figures are those of its sign-off run
(SIGNOFF PASS); its own checks and flat timing pass.

Runs tile-18 and fab-24 are the fifth release run (``release-5.rst``), one
``make signoff`` of a clean clone of commit 304230c. They repeat tile-17
and fab-23 byte for byte, netlists, DEFs and databases included. Both pass
``signoff run --release``, and release 1.0 is declared on 304230c with them.

Runs tile-19 (``tile-19.rst``) and fab-25 (``fab-25.rst``) build both levels
of the RTL repaired after release 1.0 (timeout sampling, accept rotation,
four-stage reset synchronizer) on the fixed outlines, from an empty build
folder on a new machine. Fab-25's ECO stage ran three times from the same
routed database, with the fixes of commits 85766ab (partial clock driver
moves, setup repair after hold repair) and 2231d2e (setup misses by Vt in
the Vt recovery). Both figures are those of their sign-off runs (SIGNOFF
PASS at both levels), and the own checks and flat timing pass.

Runs fab-26 to fab-30 (``fab-26.rst``) place the top of commit e431be2
(urgent aged requests, design review R17) on tile-19's files. Fab-26 and
fab-27 (7ac9c38, the wait state on a clock gate of its own) kept fab-25's
floorplan, in which the grown matcher spread along the whole spine; global
routing needed 48 extra iterations and the tree stage had 125.3 ps of skew
at SS. Fab-28 widens the matcher's centre band to 84 um (baa6f03) and meets
timing at global routing with 106.8 ps of skew at SS; its detailed routing
ended with 2 violations. Its ECO stage (4c9c7b4 to e82aeb0) cleared them by
keeping M3 and M5 free along count FIFO 1's pin edge and delayed the early
clock gates, but ended at -57.9 ps of setup and -42.7 ps of hold at SS
(the row above). Fab-29 (4bc0786) balances the gates in the tree stage
(52.9 ps there) and meets timing at global routing, where a probe reads
108.2 ps across tiles and spine. Fab-30 (f4a1380) estimates the tree
stage's clock wires on the fitted layer values and reads 75.4 ps there,
timing met. None has sign-off figures.

Runs tile-20 and fab-31 are the sixth release run (``release-6.rst``), one
``make signoff`` of a clean clone of commit 1cad48d on a new machine.
Tile-20 repeats tile-19's figures and passes sign-off and its own checks
again. Fab-31 repeats fab-30 to global routing, routes to no violation with
69.5 ps of skew across tiles and spine at SS, and misses setup by 15.1 ps
at SS and hold by 2.8 ps at FF on the register port's inputs before its
ECO stage, in which the run was stopped.
