Run fab-09: the top on the routed tile, clock tree to detailed routing
======================================================================

Run fab-09 built the top from synthesis on the frozen RTL (commit 022ce9b)
with the routed tile of run tile-09 as its hardened block: the tile's LEF
and its Liberty views of each corner, written one corner a session. It is
the top's first run past placement. It reached detailed routing, which had
not converged when the session ended, so the top has no GDS and no sign-off
run yet.

Clock tree
----------

A rehearsal on the views of tile-08 used the stage as it stood after run
fab-08: one LVT trunk, one spine root and a two-group balance. It missed
both clock targets at the slow corner:

.. code-block:: text

   slow   spine          530.3     577.8     682.3
   slow   u_tile_0       540.1     571.5     596.1   pin 265.5
   slow   insertion_ps 682.3  skew_ps 152.0

Two causes showed in the arrivals. The LVT trunk took 265 ps of the 600 ps
before any register, and the 1,868 registers behind the spine's 28 clock
gates arrived 150 ps after the free ones, because the tree builder hung the
gates on the macro tree of the same root and gave each gated net a subtree
of three or four levels. The count FIFO register files, also on the macro
tree, were clocked 90 ps before the flops that write them, which cost
32.7 ps of setup after repair.

``flow/scripts/cts_fab.tcl`` now gives the spine's clock gates a root of
their own beside the free registers' root, hangs the register files'
clocks beside a leaf of the free tree, and balances three groups (tiles,
free, gated) by delay buffers ahead of each group's root. Trunk and branch
buffers are SLVT. Run fab-09 then gave, at placement parasitics:

.. code-block:: text

   cts_fab: step 0, mean arrival tiles 509.4, free 410.2, gated 458.9 ps
   cts_fab: step 4, mean arrival tiles 509.1, free 507.4, gated 507.0 ps
   slow   spine          464.7     505.0     528.4
   slow   u_tile_0       489.2     508.7     545.9   pin 213.5
   slow   insertion_ps 546.1  skew_ps 81.4
   fast   insertion_ps 329.3  skew_ps 42.0

Global route
------------

In the rehearsal, the first global route after the tree at a layer
adjustment of 0.25 left 305 overflows after five iterations, in a column of
G-cells at the east edge of the spine's free lane (x = 136.2 um), each one
or two tracks over. Run fab-09 used 0.15 and ended without overflow after
seven extra iterations, at 26.8% of the resources. Repair then left:

.. code-block:: text

   global_route slow: setup wns 8.5 ps, tns 0.0 ps, hold wns 19.4 ps, tns 0.0 ps
   global_route fast: setup wns 221.2 ps, tns 0.0 ps, hold wns -10.9 ps, tns -17.0 ps

The two hold misses at the fast corner (a count FIFO write pointer into its
register file, and ``reg_addr[6]``) were left to the ECO stage.

Detailed routing
----------------

The router's markers fell from 33,385 after the first pass to 17,667,
17,119 and 10,793 in the next three, 30 to 45 minutes each on six threads,
mostly end-of-line keep-out, shorts and spacing on M2 to M4. The run did
not converge within the session and was stopped in its fifth pass, so no
routed top exists. Cell density is moderate: in 10 um bins of the global-route
database it peaks at 0.87 (at 150 um, 160 um, in the north-east quarter),
with three bins above 0.7 and 13 above 0.6 of 224. Global routing needed
seven extra iterations and one adjustment step to clear the spine's lane,
so the wiring between the fenced quarters, not the cells, is the likely
load on M2 to M4. The router's marker map (written every fifth pass) was
not reached, so that remains to be read before the next attempt.

SLVT share
----------

``make check-fab`` on the global-route database passed insertion delay and
skew and failed the SLVT share of the top's own cells:

.. code-block:: text

   FAIL SLVT cells 15086 of 33799 (44.6%, at most 32%)
   PASS insertion delay at slow 547.1 ps latest from the corner pin (at most 600 ps)
   PASS skew at slow 81.0 ps across tiles and spine (at most 100 ps)

Synthesis already gives the spine 53% SLVT cells. In a scratch session on
the same database, 14,596 of the SLVT cells had more than 150 ps of setup
slack, and swapping the 4,947 with the most slack to their LVT twins left
the slow corner at +22.5 ps. The top's ECO stage now ends with that swap
(``flow/scripts/vt_recover.tcl``, down to 30%). It has not run on a routed
top. On the placed top, which has no clock tree, the same check failed all
five items, as it should.

Flat timing at global route
---------------------------

With no routed top, flat timing ran on the top's netlist and estimated
parasitics after global route (written by ``estimate_parasitics
-global_routing -spef_file``), linked with sign-off's netlist and
extraction of tile-09 under all four instances. ``scripts/flat_check.py``
printed:

.. code-block:: text

   PASS bargello_tile_func_slow: setup +3.2 ps (TNS 0.0), hold +11.9 ps
   PASS bargello_tile_func_fast: setup +167.5 ps (TNS 0.0), hold +7.6 ps
   FAIL bargello_fab_func_slow: setup -9.1 ps (TNS -9.1), hold -13.9 ps
   FAIL bargello_fab_func_fast: setup +164.4 ps (TNS 0.0), hold -15.9 ps
   FAIL bargello_fab_shift_slow: setup +2485.4 ps (TNS 0.0), hold -17.0 ps
   FAIL bargello_fab_shift_fast: setup +2679.0 ps (TNS 0.0), hold -15.9 ps
   flat_check: 8 runs, 4 failed

The setup miss is the func-mode path from a tile's last scan flop to
``scan_out[9]``. The hold misses are at the spine's station registers that
capture the tiles' ``link_out``: 16 ps short flat, where the top's own
timing on the tile's views had passed them. The boundary table below,
printed by ``scripts/boundary_table.py``, gives the worst setup and hold
slack (ps) of each tile port group, alone against the tile's budgets and
flat in each of the four placements, in the func mode. Flat slack covers
the whole path through the tile's pin, so the columns differ by the top's
part of each path as well as by the model.

=====  ======  ==========  ==============  ==============  ==============  ==============  ==============
Mode   Corner  Port group  alone           R0              MX              MY              R180
=====  ======  ==========  ==============  ==============  ==============  ==============  ==============
func   fast    ingress     263.9 / 16.5    283.5 / 39.2    283.0 / 38.9    281.2 / 42.0    281.2 / 41.5
func   fast    ing_credit  356.5 / 89.5    370.0 / 115.7   369.8 / 115.7   373.0 / 113.9   371.7 / 114.4
func   fast    egress      377.1 / 73.3    375.9 / 100.2   377.5 / 98.9    379.9 / 96.7    379.9 / 96.8
func   fast    egr_credit  383.8 / 28.1    370.1 / 62.2    370.0 / 63.8    369.1 / 66.5    369.3 / 66.7
func   fast    link_in     167.5 / 7.6     480.9 / 96.3    522.8 / 94.9    475.6 / 96.9    470.4 / 106.4
func   fast    link_out    213.7 / 61.9    833.1 / -15.9   846.1 / -14.2   836.4 / -12.4   840.1 / -15.8
func   fast    request     216.2 / 67.5    842.1 / 6.2     846.6 / 2.8     846.4 / 2.5     843.5 / 1.3
func   fast    grant       182.5 / 21.0    746.9 / 95.4    756.1 / 90.8    748.5 / 94.1    757.4 / 92.1
func   fast    served      218.1 / 71.2    820.2 / 12.9    805.4 / 19.2    814.9 / 12.5    800.0 / 15.2
func   fast    rx_start    193.4 / 42.5    752.5 / 114.9   766.2 / 105.7   753.5 / 116.9   752.2 / 109.3
func   fast    count       172.6 / 26.6    610.8 / 168.9   681.0 / 170.2   609.3 / 168.2   670.3 / 167.9
func   fast    count_pop   252.3 / 49.4    830.0 / 25.3    831.7 / 17.0    841.6 / 22.6    838.9 / 28.8
func   fast    release     258.7 / 44.7    818.4 / 1.3     863.1 / 2.9     836.7 / 38.5    817.2 / 7.8
func   fast    control     185.2 / 31.2    625.2 / 123.7   617.5 / 127.9   612.5 / 152.2   610.0 / 154.5
func   slow    ingress     65.0 / 59.2     65.5 / 102.2    64.8 / 99.9     63.4 / 107.0    62.7 / 103.6
func   slow    ing_credit  259.1 / 174.5   238.2 / 220.3   237.6 / 221.0   241.4 / 219.5   239.1 / 220.5
func   slow    egress      223.8 / 155.2   183.8 / 205.5   186.8 / 202.7   189.3 / 200.1   189.2 / 200.5
func   slow    egr_credit  228.7 / 79.2    161.7 / 159.7   161.8 / 162.5   161.5 / 165.3   161.7 / 165.5
func   slow    link_in     18.6 / 26.7     178.9 / 204.5   190.5 / 205.6   206.1 / 197.2   186.8 / 209.9
func   slow    link_out    111.0 / 128.7   685.2 / -12.4   713.2 / -0.8    700.7 / -7.8    703.5 / -13.9
func   slow    request     118.8 / 136.3   749.3 / 8.9     756.1 / 9.3     752.8 / 4.5     745.7 / 6.7
func   slow    grant       40.7 / 58.7     503.1 / 218.9   519.2 / 216.1   506.2 / 218.4   527.6 / 220.7
func   slow    served      117.6 / 143.5   696.7 / 26.4    667.9 / 30.4    677.7 / 24.7    655.6 / 25.2
func   slow    rx_start    52.3 / 98.0     499.1 / 252.9   520.2 / 242.2   502.6 / 256.0   495.9 / 244.4
func   slow    count       40.2 / 72.7     289.4 / 313.3   427.6 / 311.2   282.8 / 340.9   377.8 / 325.5
func   slow    count_pop   189.7 / 96.6    725.9 / 45.7    742.5 / 48.0    748.2 / 34.1    718.2 / 53.7
func   slow    release     198.6 / 90.0    683.9 / 1.3     803.4 / 0.3     714.6 / 88.1    677.7 / 14.8
func   slow    control     41.9 / 80.4     344.1 / 275.0   335.5 / 279.2   329.9 / 327.5   327.0 / 329.5
=====  ======  ==========  ==============  ==============  ==============  ==============  ==============

The worst hold path, from ``link_out[138]`` of ``u_tile_3`` to station
register 234 of crossbar 0, shows where flat timing and the top's own
timing part. Both put the tile's clock pin at 134 ps and the station
register's clock at 363 ps (fast). Flat timing clocks the launching flop at
271 ps and reaches the station at 340.9 ps, a slack of -15.8 ps. The tile's
fast view gives the pin-to-output arc as 233.9 ps, 27 ps more than flat
timing's 206.5 ps through the same netlist and extraction, so the top's
hold repair saw +10.8 ps and added nothing. Hold at the tile's outputs can
therefore not be repaired from the views alone: the top's hold margin on
those paths must cover about 30 ps, or the repair must read flat timing.

The shift mode's rows show the same hold figures at the tile outputs. Every
spine-side group keeps over 160 ps of flat setup slack at the slow corner,
and the hold of the paths from the tile's ``link_out``, ``request``,
``served`` and ``slot_release`` is what the rebudget has to buy. The
``ingress`` group keeps about 63 ps of setup in every placement.

Own checks
----------

The top's own checks were each seen to fail on a bad input in this run.
``make check-fab`` on the placed top failed all five items (insertion
10,682 ps at SS). ``scripts/flat_check.py`` failed four of the eight runs
above. ``scripts/ir_sum.py`` failed with no top report, and with the tile's
report given for both levels against a limit of 0.5%. ``make fab-scan-sim``
on the top's synthesized netlist, whose spine chains are not stitched yet,
printed ``FAIL scan shift: 3349 of 27181 bits wrong`` (chains 16 to 19),
after 15 minutes on one core. ``make fab-reset-sim``'s bench passed on the
RTL and failed with no reset (``FAIL reset: 2405 unknown output bits``).
None of them has run on a final top.

Figures
-------

The table gives the run's figures by stage, at the slow corner unless
named, from the flow with estimated parasitics.

=================================  ===============  ==============
Figure                             fab-08           fab-09
=================================  ===============  ==============
Tile view                          placed abstract  routed tile-09
Setup WNS at placement (ps)        +47.4            +2.7
Setup WNS after the tree (ps)      --               +20.8
Hold WNS after the tree, FF (ps)   --               +9.1
Setup WNS after global route (ps)  --               +8.5
Hold WNS after global route, FF    --               -10.9
Insertion delay, latest (ps)       --               546
Skew, tiles and spine (ps)         --               81
Global route overflow              --               0
Router markers, fourth pass        --               10,793
Cells of the top's own             38,298           40,878
=================================  ===============  ==============

Not run: the ECO stage and its Vt recovery, the final stage, GDS, the
top's sign-off run, flat timing on extracted parasitics, the top's scan
shift and reset simulations on its netlist, and the IR drop of the top.
