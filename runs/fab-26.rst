Runs fab-26 to fab-28: the top with urgent aged requests, to global routing
===========================================================================

These runs place the top of commit e431be2, whose matcher makes an aged
request urgent once its wait spans two starts of the 64-slot cycle and
orders urgent requests by the start of their wait (design review R17). The
matcher gains 576 flip-flops: two bits per flow and an age-order matrix of
28 pairs for each output and each input. The tiles are tile-19's, whose RTL
did not change. All three runs were made by ``make`` in one build folder,
12 threads on cores 0 to 11, and none reached detailed routing, so none has
sign-off figures. They were judged at placement, the tree stage and global
routing against fab-25 (``fab-25.rst``), the last top laid out.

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

Not run or unchecked
--------------------

No run of the current RTL has a routed database without violations or one
that passed the ECO stage,
so the top has no sign-off run, own checks or flat timing. The skew of
106.8 ps at SS after fab-28's global routing is over the top's 100 ps, and
its cause is open. The congestion estimate's long run times in fab-26 and
fab-27 were not measured to their end.
