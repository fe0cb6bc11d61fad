Runs fab-26 to fab-30: the top with urgent aged requests
========================================================

These runs place the top of commit e431be2, whose matcher makes an aged
request urgent once its wait spans two starts of the 64-slot cycle and
orders urgent requests by the start of their wait (design review R17). The
matcher gains 576 flip-flops: two bits per flow and an age-order matrix of
28 pairs for each output and each input. The tiles are tile-19's, whose RTL
did not change. All five runs were made by ``make`` in one build folder,
12 threads on cores 0 to 11, and none has a final database or sign-off
figures. Fab-28 was routed and its ECO stage run; the others were judged at
placement, the tree stage and global routing against fab-25
(``fab-25.rst``), the last top laid out.

Matcher variants at synthesis
-----------------------------

Three forms of the rule were synthesized before e431be2 was committed.
The first ordered every aged tie by wait. Its placement's congestion
estimate ended within a few minutes, but the reference model rejected it
(``r3_urgent_aged.rst``). The second keyed urgent requests 17, one above
the aged key, which widened all 448 pair comparators. Its placement's
congestion estimate had not ended after 45 minutes, so it was stopped. The
third, committed, decides urgency beside the key.

=====================================  =============  ===============
Top's own logic                        Cells          HPWL at place
=====================================  =============  ===============
Fab-25, rotation alone                 27,999         395,595 um
Every aged tie by wait                 30,863         not recorded
Urgent key 17                          33,240         477,327 um
e431be2, urgency beside the key        32,213         478,989 um
7ac9c38, own clock gate (fab-27)       32,038         482,362 um
=====================================  =============  ===============

Fab-26 (e431be2)
----------------

Placement met timing (``place: wns 5.1 ps``), but its congestion estimate
(global routing at an adjustment of 0.25) ran for more than 25 minutes,
where fab-25's whole placement stage took three. A separate global route of
the placed database with eight iterations ended with 238 overflows, most of
them at x 130 to 150 um and y 60 to 90 um in the spine, beside the grant
and accept logic.

The tree stage measured 125.3 ps of skew at SS, against 100 ps for the top
and 84.8 ps in fab-25. The snapshot gate now drove 1,033 sinks, and the mean
arrival of the gated sinks rose from 456.6 to 484.0 ps.

.. code-block:: text

   cts_fab: spine tree over 29 nets, 2444 gated sinks
   cts_fab: step 3, mean arrival tiles 487.5, free 479.1, gated 484.0 ps
   slow   spine          417.8     480.3     543.2
   slow   insertion_ps 543.2  skew_ps 125.3

Global routing was stopped after 27 of its 50 extra iterations to start
fab-27.

Fab-27 (7ac9c38)
----------------

The wait state moved to a clock gate of its own, which halves the load of
each gated net. The skew did not move (125.3 ps at SS, insertion 417.5 to
542.9 ps), so the snapshot tree's load was not its cause. Global routing
needed 48 extra iterations to reach no overflow, with 39.1% of the tracks
used against fab-25's 29.8%, and its first timing was far off:

.. code-block:: text

   global_route_first slow: setup wns -1473.1 ps, tns -372550.9 ps, hold wns -89.8 ps, tns -9776.0 ps
   global_route_first fast: setup wns -697.4 ps, tns -38745.2 ps, hold wns -94.7 ps, tns -24855.4 ps

The worst path runs from ``matched_output[7]``, placed at the south end of
the spine, to ``input_age[12]`` in its centre, through an ``INVx1`` that
drives 78 fF at a slew of 1,216 ps. The stage's repair after the first
route was stopped before it reported.

The placed picture (``bargello_fab_placed_fab-27.png``) shows the cause.
The floorplan fences the register block and four quarters of the spine and
leaves the matcher a band of 60 um at the die centre. The cells outside the
fences rose from 11,108 to 15,389, while the quarters stayed at 24 to 37%,
so the matcher spread into the lanes and strips along the whole spine
(``u_matcher`` flip-flops from y 30 to 170 um).

.. code-block:: text

   floorplan: fence quarter_0  104.33   27.00  129.17   91.80  3 boxes    2961 cells    480.0 um2  37.0%
   floorplan: fence quarter_1  104.33  156.60  129.17  247.32  3 boxes    2960 cells    471.8 um2  24.3%
   floorplan: 15389 cells outside the fences

Fab-28 (centre band of 84 um)
-----------------------------

``matcher_height`` in ``flow/bargello_fab.tcl`` goes from 60 to 84 um, in
step with the cells outside the fences (1.39 times fab-25's), at commit
baa6f03. The quarters then hold 29 to 46% of their boxes, and the matcher
sits in the band (``u_matcher`` age matrices at y 144 to 159 um, order
registers at y 86 to 107 um; ``bargello_fab_placed_fab-28.png``). The
placement stage's congestion estimate ended at once, global routing needed
10 extra iterations, as fab-25's did, and the stage met timing after its
repair.

.. code-block:: text

   place: wns 5.8 ps, tns 0.0 ps, hold 40.5 ps
   slow   insertion_ps 496.4  skew_ps 84.2
   global_route_first slow: setup wns -143.5 ps, tns -1720.5 ps, hold wns 4.7 ps, tns 0.0 ps
   global_route slow: setup wns 10.6 ps, tns 0.0 ps, hold wns 23.3 ps, tns 0.0 ps
   global_route fast: setup wns 133.4 ps, tns 0.0 ps, hold wns 10.0 ps, tns 0.0 ps
   global_route slow   insertion_min_ps  456.1  insertion_mean_ps  509.5  insertion_max_ps  563.0  skew_ps 106.8  registers 4018  port_ps  40.4

The first global route's worst path is the reset synchronizer's output to
the enable of the snapshot gate, which the repair met. The table below
compares the runs with fab-25 at the same stages.

=================================  ==========  ==========  ==========  ==========
Figure                             Fab-25      Fab-26      Fab-27      Fab-28
=================================  ==========  ==========  ==========  ==========
Cells outside the fences           11,108      15,389      15,389      15,389
HPWL at placement (um)             395,595     478,989     482,362     461,250
Skew at the tree stage, SS (ps)    84.8        125.3       125.3       84.2
Extra global-route iterations      10          over 27     48          10
Tracks used at global route        29.8%       not ended   39.1%       34.3%
First global route, setup SS (ps)  -73.1       not ended   -1,473.1    -143.5
Global route, setup SS (ps)        13.5        not ended   not ended   10.6
Global route, skew SS (ps)         79.8        not ended   not ended   106.8
=================================  ==========  ==========  ==========  ==========

After global routing the skew is 106.8 ps at SS, against 79.8 ps in fab-25
at the same stage: the latest spine register came 28 ps later (563.0 ps)
and the earliest at the same time. A probe routed the stage's database
globally again and measured every register's clock arrival at SS by the
stage's own measure (464.1 to 555.1 ps there, so not the stage's figure).
The latest are the snapshot registers behind ``u_snapshot_gate`` and the
earliest the register block's counters:

.. code-block:: text

   group u_spine.u_matcher.snap_weight       256  min  541.1  mean  544.5  max  554.9
   group u_spine.u_matcher.snap_aged          64  min  539.8  mean  545.6  max  555.1
   group u_spine.u_matcher.output_age        224  min  518.9  mean  521.5  max  524.5
   group u_spine.u_matcher.output_order      224  min  500.8  mean  504.0  max  507.6
   group u_spine.u_regs.counter              640  min  464.1  mean  478.5  max  506.8

Detailed routing ran from 13:59 to 15:17 UTC and ended with 2 violations
(fab-25: none) and 677,670 um of wire (fab-25: 594,660 um). The ECO stage
was not run.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31353.
   [INFO DRT-0199]   Number of violations = 2.
   Total wire length = 677670 um.

Fab-28's ECO stage (commits 4c9c7b4 to e82aeb0)
-------------------------------------------------

The ECO stage ran on fab-28's routed database from 16:13 UTC on
2026-12-25, with ``make fab-gds`` and the tile's final files kept
(``make -o``). A first run of the stage as committed at 180d619 stopped on
``DRT-1231`` at ``u_spine.u_regs.counter[521]$_SDFF_PN0_/SI``, routed
again in a fresh session, and ended with the two markers that the stage's
detailed route had left: end-of-line keep-outs on M4 at the west edge of
count FIFO 1's register file, between net ``_09779_`` and the pins
``rdata_out[32]`` and ``rdata_out[33]``. Read from the database, ``_09779_``
came down from the M5 track at x = 119.772 um, 54 nm from the macro's edge,
onto the M4 track of ``rdata_out[33]``, and its wire ended 54 nm short of
the pin.

On the routed extraction the stage measured the registers at 408.4 to
529.4 ps at SS, tiles counted (121 ps against the top's 100 ps); the
register block's counter gates clocked their registers from 408.4 ps.
Commit 4c9c7b4 put delay cells ahead of the gates and tiles whose earliest
register lay more than 75 ps before the latest (BUFx4_ASAP7_75t_L, at most
four each), and wrote the nets of remaining markers for a fresh route.
The stage's run from 17:36 UTC:

.. code-block:: text

   eco: registers 408.4 to 529.4 ps at the slow corner, 26 gates or tiles earlier than 454.4 ps
   gate_balance: 69 delay cells ahead of 24 pins; registers 452.2 to 526.8 ps at the slow corner (74.7 ps)
   eco: 252 nets rerouted
   openroad bargello_fab eco retry 1 (_25885_)
   openroad bargello_fab eco retry 2 (_09779_ u_spine.u_count_fifo_1.u_ram.read_data[32] u_spine.u_count_fifo_1.u_ram.read_data[33])
   eco: the router ended with 2 markers (...), on nets already routed afresh

The fresh route of the marker nets ended with the same two markers.
Retry 3 (commit 5d7029b) kept M3 and M5 free for 0.1 um around each
marker; ``_09779_`` then came down from the same M5 track 0.29 um further
south, onto the track of ``rdata_out[30]`` (two markers again). Retry 4
(commit e82aeb0) kept M3 and M5 free for 0.1 um along the whole west side
of that macro, and the router ended with no marker (19:55 to 20:29 UTC).
Retries 3 and 4 were started by hand with the lists that ``make`` writes,
in the order that ``make`` takes them. Its figures:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   eco slow: setup wns -57.9 ps, tns -152.1 ps, hold wns -42.7 ps, tns -599.4 ps
   eco fast: setup wns 165.3 ps, tns 0.0 ps, hold wns -37.7 ps, tns -663.1 ps
   eco slow   insertion_min_ps  454.3  insertion_mean_ps  482.1  insertion_max_ps  522.7  skew_ps  68.3  registers 4018  port_ps  25.8

The spine's registers came within 68.3 ps at SS, but timing failed. The
worst hold paths end at the counters (``reg_rdata[14]`` to
``counter[590]/SI``, -42.7 ps at SS): on the new extraction their clock
came about 50 ps later than the stage had measured, since a net whose pins
change loses its parasitics in the timer, and the stage's hold repair
worked on that measure. The worst setup path runs from the reset
synchronizer to the enable of crossbar 1's select gate (-57.9 ps), through
a BUFx2 far-group buffer with 172 ps of delay. Its cause was not read
further. The stage's slew pass, Vt recovery and the final stage were not
run, so fab-28 has no final database.

Fab-29: the balance in the tree stage (commit 4bc0786)
------------------------------------------------------

Commit 4bc0786 moves the balance to the tree stage (``cts_fab.tcl``),
after the group means are balanced, on placement estimates made again after
each round, and leaves it unset in the ECO stage. A first try (fab-29a,
stopped) took the latest register again in each round, with a window of
45 ps: the tiles, whose own spread is 52 ps, became the latest once
delayed, and the reference rose by about 24 ps a round, to 183 cells and
638 ps. The committed balance keeps the latest register before any cell as
its reference, and gives no cell to a gate or tile whose latest register
lies within 25 ps of it. On fab-28's placement (``make`` from the tree
stage, 20:47 UTC):

.. code-block:: text

   gate_balance: round 1, registers 415.0 to 500.6 ps at the slow corner, 22 gates or tiles earlier than 455.6 ps
   gate_balance: 51 delay cells ahead of 23 pins; registers 439.9 to 495.2 ps at the slow corner (55.3 ps)

The tiles, which the guard leaves alone, are now the earliest registers.
The tree stage's figures against fab-28's, and global routing (``make``,
20:52 to 21:04 UTC, nine extra iterations, no overflow):

.. code-block:: text

   slow   insertion_ps 492.5  skew_ps 52.9
   cts slow: setup wns 9.3 ps, tns 0.0 ps, hold wns 24.4 ps, tns 0.0 ps
   global_route_first slow: setup wns -173.0 ps, tns -848.9 ps, hold wns 3.8 ps, tns 0.0 ps
   global_route slow: setup wns 10.6 ps, tns 0.0 ps, hold wns 25.1 ps, tns 0.0 ps
   global_route fast: setup wns 118.2 ps, tns 0.0 ps, hold wns 10.0 ps, tns 0.0 ps
   global_route slow   insertion_min_ps  497.9  insertion_mean_ps  524.9  insertion_max_ps  560.9  skew_ps  62.9  registers 4018  port_ps  40.5

The stage's own figure counts the spine's registers only. A probe
(``report_clock_balance`` on the stage's database, routed globally again
in a session of its own) counted the tiles too:

.. code-block:: text

   slow   spine          497.3     525.6     567.5
   slow   u_tile_0       464.3     484.9     516.6   pin 261.9
   slow   u_tile_3       459.3     479.9     511.6   pin 256.9
   slow   insertion_ps 567.5  skew_ps 108.2

Across tiles and spine the skew is therefore still over the top's 100 ps
at global routing. The tree stage balanced the tiles' mean (460.8 ps) with
the spine's (about 465 ps), but global routing moved the spine's registers
55 ps later and the tiles' clock pins only 24 ps: the spine's tree of
LVT buffers reads slower on routed wires than on the tree stage's
estimate, while the tiles hang on the SLVT trunk. The tiles, not the
counters, are now the earliest registers. Fab-29 was not routed further.

===================================  ==========  ==========
Figure (SS)                          Fab-28      Fab-29
===================================  ==========  ==========
Tree stage, tiles and spine (ps)     84.2        52.9
Global route, spine alone (ps)       106.8       62.9
Global route, tiles and spine (ps)   not run     108.2
Global route, setup (ps)             +10.6       +10.6
Global route, hold (ps)              +23.3       +25.1
===================================  ==========  ==========

Fab-30: the tree stage on the fitted clock wires (commit f4a1380)
-----------------------------------------------------------------

The tree stage estimated the clock wires on the platform's M5 values,
whose capacitance is 24% below the fitted values that the global route
stage reads (``route_layer_rc``). Commit f4a1380 sets the fitted values
before the tree stage's clock estimate. On fab-28's placement (``make``
from the tree stage, 21:14 to 21:26 UTC) the group balance then delayed
the tiles one step more, and the gate balance placed 57 cells ahead of 27
gates:

.. code-block:: text

   cts_fab: step 4, mean arrival tiles 501.8, free 496.3, gated 487.8 ps
   slow   insertion_ps 533.2  skew_ps 55.2
   cts slow: setup wns 9.4 ps, tns 0.0 ps, hold wns 22.3 ps, tns 0.0 ps
   global_route slow: setup wns 10.2 ps, tns 0.0 ps, hold wns 25.9 ps, tns 0.0 ps
   global_route fast: setup wns 116.8 ps, tns 0.0 ps, hold wns 8.2 ps, tns 0.0 ps
   global_route slow   insertion_min_ps  493.6  insertion_mean_ps  523.6  insertion_max_ps  558.0  skew_ps  64.3  registers 4018  port_ps  40.5

The probe at global routing, tiles counted:

.. code-block:: text

   slow   spine          499.2     526.1     563.7
   slow   u_tile_0       491.3     511.9     543.6   pin 288.9
   slow   u_tile_3       488.2     508.8     540.5   pin 285.8
   slow   insertion_ps 563.7  skew_ps 75.4

Global routing had no overflow (34.3% of the tracks, 760,970 um). Fab-30
is the first top of the current RTL within the top's 100 ps at global
routing, with timing met there; it was not routed further.

===================================  ==========  ==========  ==========
Figure (SS)                          Fab-28      Fab-29      Fab-30
===================================  ==========  ==========  ==========
Tree stage, tiles and spine (ps)     84.2        52.9        55.2
Global route, tiles and spine (ps)   not run     108.2       75.4
Global route, setup (ps)             +10.6       +10.6       +10.2
Global route, hold (ps)              +23.3       +25.1       +25.9
===================================  ==========  ==========  ==========

Not run or unchecked
--------------------

No run of the current RTL has a final database, so the top has no sign-off
run, own checks or flat timing. Fab-28's ECO database routed clean but
fails timing (-57.9 ps setup, -42.7 ps hold at SS), and its worst setup
path was not read further. Fab-29 was judged at global routing only, where
its skew across tiles and spine is 108.2 ps, and fab-30 at global routing
only (75.4 ps). The congestion estimate's
long run times in fab-26 and fab-27 were not measured to their end. No
picture of fab-28's ECO database, fab-29 or fab-30 was made.
