Run fab-10: count FIFO macros out of the spine fences
=====================================================

Run fab-10 repeats run fab-09 (frozen RTL of commit 022ce9b, routed tile of
run tile-09) with two floorplan changes that come from the router's marker
map of fab-09. It is the top's second run into detailed routing.

Cause
-----

The router of run fab-09 was rerun from its global-route database in a
session of its own, for two passes, to write the marker report. Of the
17,667 markers after the second pass, about 12,000 lay in two corners of
the spine: the south end of quarter 3 (x = 130 to 160 um, y = 155 to
175 um, up to 1,083 markers in a 5 um bin) and the cells beside the count
FIFO macros of quarters 0 and 1 (up to 417 a bin). The same bins held the
densest cells of the global-route database, 85 to 96% of their area.

The quarter fences were not to blame for their size, since quarter 3 is
filled to 21% on average. The cells of quarter 3 were traced through the
stages by their y position (count in 10 um bands from 150 um up, in the
strip of the quarter):

.. code-block:: text

   global_place  2958 [226, 812, 742, 714, 435, 29, 0, 0, 0, 0]
   placed        2958 [524, 1346, 642, 161, 243, 42, 0, 0, 0, 0]

Legalization moved some 800 cells down by 10 to 30 um. The global placer
reports each region's area as the whole fence box (``Region area:
2253.485 um^2``, ``Fixed instances area: 0.000 um^2``), so it counted the
count FIFO macro inside the fence as free ground and spread cells over it.
Legalization then pushed them out to the nearest free rows, below the
macro. A scratch placement at a target density of 0.45 showed the same
move (587 cells out of the macro's band), so the density alone does not
cure it.

Fix
---

``flow/scripts/floorplan_bargello_fab.tcl`` now cuts each count FIFO,
with its halo, out of its quarter, so that each quarter fence is three
boxes (below, above and beside the macro). The target density of the top
falls from 0.60 to 0.50, since bins above 60% after repair held hundreds
of markers each, and those under 60% tens. The register block's fence is
filled to 55.6%, so the placer raised its own target to 0.55. The top now
runs on 12 threads.

======================================  ===========  ======
Figure                                  fab-09       fab-10
======================================  ===========  ======
Quarter 3 cells in its southmost 20 um  1,870        966
Densest 5 um bin in the spine, GR       96%          88%
Bins over 70% in the spine, GR          45           24
Setup WNS after global route (ps)       +8.5         +10.1
Hold WNS after global route, FF (ps)    -10.9        +10.0
Insertion delay, latest, SS (ps)        569          566
Skew, tiles and spine, SS (ps)          88.9         77.9
Global route overflow                   0            0
Router markers after the first pass     33,385       19,277
Router markers after the second pass    17,667       4,945
Router markers at the end               not reached  0
======================================  ===========  ======

The bins still over 80% are the strips beside each count FIFO's pin edge
(all 210 pins of the macro lie on one edge, 125 of them tied by a cell of
their own) and the register block beside the lane.

Detailed routing
----------------

The router converged in 72 minutes on 12 threads, 21 passes in all:

.. code-block:: text

   markers by pass  19277 4945 4732 309 60 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2 0
   routed slow: setup wns 4.1 ps, tns 0.0 ps, hold wns 8.6 ps, tns 0.0 ps
   routed fast: setup wns 178.8 ps, tns 0.0 ps, hold wns -0.8 ps, tns -0.8 ps
   routed slow   insertion_min_ps  459.6  insertion_mean_ps  500.8  insertion_max_ps  543.4  skew_ps  83.8

Two markers stood from the fifth pass to the twentieth and cleared in the
last. The fast corner's hold miss of 0.8 ps went to the ECO stage.

ECO stage
---------

The ECO stage had never repaired anything before, since the tile's routed
timing needed no change. At the top it added one hold buffer, on
``wen_in`` of the count FIFO of quarter 2, and rerouted its two nets. Its
router then reported 953,461 markers by a third of the first pass. Two
scratch sessions on the routed database showed the cause: after
``extract_parasitics`` in the same session the router counted 953,510
markers at the same point, and without it 51. The stage now reads the
SPEF that the routing stage wrote from the same database.

The next attempt stopped after ten minutes of routing with

.. code-block:: text

   [ERROR DRT-1231] Pin u_spine.u_crossbar_3.station\[208\]$_DFF_P_/SE does not have access point

on a scan enable net that the ECO had not touched. The stage now catches
that error, destroys the wires of the net on the named pin, and runs the
router again, up to six times.

The second attempt routed the one hold buffer and the destroyed net. The
router then held 51 markers from its fourth pass to its last, all metal
spacing on M1 and M2 between the register block's counter clock nets and
the supply rails. The same 51 showed when the untouched routed database was
routed again in a scratch session, and the first session had ended with
none, so they come from the router reading its own result again, not from
the change. Sign-off's DRC deck judges the geometry.

.. code-block:: text

   eco fast: setup wns 178.7 ps, tns 0.0 ps, hold wns 0.5 ps, tns 0.0 ps
   vt_recover: 15078 of 33647 cells SLVT, 14983 candidates with 100.0 ps of slack, 4984 swapped to LVT (share 30.0%)
   final slow: setup wns 4.6 ps, tns 0.0 ps, hold wns 9.0 ps, tns 0.0 ps
   final fast: setup wns 178.7 ps, tns 0.0 ps, hold wns 0.4 ps, tns 0.0 ps

The Vt recovery swapped 4,984 SLVT cells with at least 100 ps of setup
slack to their LVT twins, which leaves the slow corner's setup slack as it
was (+4.6 ps after the final extraction). ``make check-fab`` on the final
database passes every item:

.. code-block:: text

   PASS SLVT cells 10094 of 33647 (30.0%, at most 32%)
   PASS insertion delay at slow 542.9 ps latest from the corner pin (at most 600 ps)
   PASS skew at slow 83.7 ps across tiles and spine (at most 100 ps)
   PASS insertion delay at fast 332.0 ps latest from the corner pin (at most 600 ps)
   PASS skew at fast 53.6 ps across tiles and spine (at most 100 ps)

``bargello_fab_routed_fab-10.png`` shows the routed top from its GDS, M2 to
M7 (M7 teal over the spine, where the station nets run its height).

Sign-off run
------------

The top's first full ``signoff run`` (configuration of this commit before
the two entries below were added) printed, for the checks that had ended
when this record was written:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 198 s
   FAIL  electrical   7 of 13 items passed, 220 s
           fail slew/func/SS: 248 pins over; worst _29057_/B2 0.4469 ns (at most 0.32), _29307_/B2 0.4462 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 223 s
   FAIL  structure    5 of 6 items passed, 123 s
           fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[10], ...
   FAIL  crossings    2 of 3 items passed, 267 s
           fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_tile_3.scan_in[3] (clk)
   ERROR power        error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
   ERROR ir           error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
   PASS  lvs          7 of 7 items passed, 1116 s

Sign-off's worst slacks on the tile's views are +9.0 ps setup (func, SS)
and +0.4 ps hold (func, FF); the shift mode has the same hold. Also passed:
lock, design, size, parasitics, placement, bench, corners, grid,
coverage, macros, gatesim, rtl, mutants, routing, exceptions, clocks,
constrained and sdc. The kit has no antenna rules.

The slew misses lie on 77 long spine nets, whose drivers are BUFx2 to
BUFx6f buffers (55 of them SLVT), mostly those that fan a station bit out
across the spine. The flow repaired slew on global-route estimates only,
and the Vt recovery changed none of these drivers' strength. The 24 unread
inputs are ``reg_wdata[31:8]``, which the interface ignores (TIMEOUT holds
bits [7:0]); the 16 crossings are the tiles' ``scan_in`` pins in the func
mode, where ``scan_en`` = 0 deselects them. Both now have an entry with
its reason in ``signoff/bargello_fab.toml``. The power and IR checks stop
on the locked ``power.macro_mw`` entry for ``fakeregfile_128x64``, a macro
that exists only inside the tiles, so the top's static IR drop is not yet
known.

``make fab-checks`` passed: ``check-fab`` as above, ``fab-scan-sim``
(``PASS scan shift: 27181 bits compared on 20 chains``) and
``fab-reset-sim`` (``PASS reset: control outputs known in 100 cycles
after 4 cycles of reset``).

Flat timing
-----------

``make -j4 fab-flat`` ran on sign-off's netlists and extraction of tile-09
and fab-10:

.. code-block:: text

   PASS bargello_tile_func_slow: setup +3.2 ps (TNS 0.0), hold +11.9 ps
   PASS bargello_tile_func_fast: setup +167.5 ps (TNS 0.0), hold +7.6 ps
   PASS bargello_tile_shift_slow: setup +2573.4 ps (TNS 0.0), hold +18.4 ps
   PASS bargello_tile_shift_fast: setup +2766.5 ps (TNS 0.0), hold +11.6 ps
   FAIL bargello_fab_func_slow: setup +2.7 ps (TNS 0.0), hold -48.4 ps
   FAIL bargello_fab_func_fast: setup +160.2 ps (TNS 0.0), hold -16.8 ps
   FAIL bargello_fab_shift_slow: setup +2425.0 ps (TNS 0.0), hold -38.1 ps
   FAIL bargello_fab_shift_fast: setup +2630.3 ps (TNS 0.0), hold -17.6 ps
   flat_check: 8 runs, 4 failed

Setup now passes flat in every run. The worst hold paths come from
``scan_in[17]`` and ``scan_in[18]`` into the first flop of two spine
chains. The top's SDC counts port budgets from the mean clock arrival at
its registers; flat timing sees the tiles' registers too, whose mean
(414.5 ps at SS) lies below the spine's, so an input's earliest arrival
falls about 85 ps earlier against the same capture clock. Next come the
station registers that capture the tiles' ``link_out`` (-13.4 ps at FF,
``u_tile_3`` to ``u_crossbar_2.station[216]``), the miss that the views'
late clock-to-output arcs hide (doc/integration.rst), and ``reg_addr[6]``
(-0.8 ps, shift, SS). The boundary table of this run, func mode, worst
setup / hold slack in ps:

=====  ======  ==========  ==============  ==============  ==============  ==============  ==============
Mode   Corner  Port group  alone           R0              MX              MY              R180
=====  ======  ==========  ==============  ==============  ==============  ==============  ==============
func   fast    ingress     263.9 / 16.5    280.8 / 39.1    282.8 / 39.2    280.9 / 41.8    280.3 / 40.9
func   fast    ing_credit  356.5 / 89.5    370.0 / 116.8   369.5 / 115.2   374.0 / 114.1   373.2 / 113.5
func   fast    egress      377.1 / 73.3    376.9 / 100.9   377.4 / 101.5   379.6 / 97.1    379.5 / 97.7
func   fast    egr_credit  383.8 / 28.1    371.6 / 61.9    372.7 / 64.2    369.7 / 68.3    371.1 / 66.9
func   fast    link_in     167.5 / 7.6     542.3 / 101.2   525.4 / 109.7   537.1 / 102.2   509.9 / 102.2
func   fast    link_out    213.7 / 61.9    854.2 / -6.6    847.3 / -4.1    853.5 / -3.9    850.0 / -13.4
func   fast    request     216.2 / 67.5    841.5 / 7.5     845.9 / 8.0     841.1 / 8.1     839.9 / 6.4
func   fast    grant       182.5 / 21.0    748.3 / 74.7    746.0 / 95.3    749.9 / 76.0    752.1 / 93.0
func   fast    served      218.1 / 71.2    788.2 / 2.8     769.3 / 16.8    789.6 / 26.8    776.4 / 13.1
func   fast    rx_start    193.4 / 42.5    722.3 / 140.3   755.4 / 114.5   738.5 / 133.8   760.4 / 110.5
func   fast    count       172.6 / 26.6    654.1 / 145.5   696.3 / 164.0   644.6 / 145.1   675.4 / 173.5
func   fast    count_pop   252.3 / 49.4    813.4 / 47.8    796.5 / 26.6    830.2 / 44.3    817.0 / 25.5
func   fast    release     258.7 / 44.7    815.0 / 3.8     859.7 / 22.3    832.2 / 40.8    875.7 / 4.4
func   fast    control     185.2 / 31.2    591.6 / 125.3   583.7 / 134.2   577.0 / 167.0   573.7 / 169.7
func   slow    ingress     65.0 / 59.2     58.8 / 103.2    64.3 / 100.7    62.1 / 103.9    61.4 / 105.7
func   slow    ing_credit  259.1 / 174.5   237.4 / 223.6   236.2 / 220.1   243.2 / 220.2   241.8 / 218.3
func   slow    egress      223.8 / 155.2   184.9 / 207.3   185.7 / 209.1   188.2 / 201.4   188.1 / 202.6
func   slow    egr_credit  228.7 / 79.2    164.6 / 158.2   166.6 / 162.0   162.4 / 167.7   165.3 / 165.6
func   slow    link_in     18.6 / 26.7     228.5 / 209.2   244.0 / 216.5   233.2 / 205.2   244.4 / 202.9
func   slow    link_out    111.0 / 128.7   752.4 / 4.5     748.4 / 2.0     753.5 / 4.9     749.3 / -4.8
func   slow    request     118.8 / 136.3   746.3 / 19.6    748.6 / 17.6    739.5 / 17.2    739.0 / 17.1
func   slow    grant       40.7 / 58.7     522.7 / 198.7   483.1 / 223.4   526.1 / 193.5   499.9 / 224.6
func   slow    served      117.6 / 143.5   634.7 / 19.4    606.8 / 30.9    633.4 / 51.7    610.0 / 30.7
func   slow    rx_start    52.3 / 98.0     454.1 / 288.9   504.5 / 251.7   480.1 / 280.2   517.6 / 242.4
func   slow    count       40.2 / 72.7     438.0 / 294.8   444.1 / 321.7   331.0 / 301.6   391.5 / 343.8
func   slow    count_pop   189.7 / 96.6    710.2 / 73.0    683.2 / 61.5    735.0 / 67.8    711.7 / 51.7
func   slow    release     198.6 / 90.0    668.2 / 13.6    781.7 / 35.2    697.9 / 101.2   800.8 / 13.6
func   slow    control     41.9 / 80.4     314.4 / 283.7   304.8 / 293.3   296.7 / 346.7   292.7 / 352.9
=====  ======  ==========  ==============  ==============  ==============  ==============  ==============

With the two new entries, ``signoff run --only structure,crossings`` on
the same layout printed ``PASS structure 7 of 7`` (24 unread inputs
listed) and ``PASS crossings 4 of 4``.

The full run ended with

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2212 s
           note: the deck ran on 135 of the die's 675 windows; --seed draws others
           note: 93586 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       error run: runs/signoff.csv has no row for bargello_fab: run once with --record, and commit it
   SIGNOFF FAIL bargello_fab (not signed off): 24 passed; failed: structure, crossings, power, ir, electrical, record

so the 51 router markers of the ECO stage are not DRC faults in the deck's
judged rules. The DRC covered a fifth of the die's windows, drawn by the
command; the rest were not checked in this run.

A run with ``--record`` of the checks that give the main figures (design,
bench, size, placement, parasitics, slack, routing) then wrote the top's
17 figures to ``runs/signoff.csv``.

Slew repair on the routed top (not landed)
-------------------------------------------

An ECO stage with ``repair_design`` ahead of the timing repair was tried on
the routed database. It saw 231 pins over the slew limit on the routed
extraction, inserted 369 buffers in 347 nets and resized 16 cells, which
left 737 nets to reroute. The router then stopped at 4,010 markers after
64 passes (16,202 after the first), 2,385 of them shorts on M2 to M7
between kept wires and rerouted ones. The change was withdrawn, so the
landed ECO stage has no slew repair and the figures above stand. The
stale wires suggest that nets whose loads moved to a new buffer keep wires
that the stage does not destroy, since only nets on new or changed
instances are rerouted; that is the next thing to check.
