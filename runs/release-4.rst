Release run 4: one ``make signoff`` of a clean clone
====================================================

Release run 3's top (fab-19) was cut off by the machine's shutdown, and
its build folder was lost with the machine. Release run 4 is one
``make signoff`` of a clean clone of commit c55eeb3, with an empty build
folder on the replacement machine, started at 05:53 UTC on 2026-12-23.
Nothing in the clone was changed while it ran. Its tile is run tile-15
and its top run fab-20.

Tile (tile-15)
--------------

The tile was built from synthesis in 57 minutes (tile views at 06:50 UTC)
and repeats tile-14 figure for figure: the ECO stage found the same five
slew and capacitance misses and rerouted the same five nets.

.. code-block:: text

   eco slow: setup wns 26.1 ps, tns 0.0 ps, hold wns 12.7 ps, tns 0.0 ps
   eco fast: setup wns 192.7 ps, tns 0.0 ps, hold wns 12.6 ps, tns 0.0 ps
   eco slow   insertion_mean_ps  302.1  insertion_max_ps  330.7  skew_ps  46.8  registers 5076

Its full sign-off run ran on three cores beside the top's flow and passed
in 2,976 s, and so did its own checks:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2022 s
   PASS  electrical   13 of 13 items passed, 2022 s
   PASS  clocks       10 of 10 items passed, 2590 s
   PASS  drc          3 of 3 items passed, 2831 s
   PASS  mutants      2 of 2 items passed, 2976 s
   SIGNOFF PASS bargello_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS SLVT cells 6217 of 31983 (19.4%, at most 32%)
   PASS insertion delay at slow 302.1 ps mean, 330.7 ps latest (tile share 350 ps)
   PASS skew at slow 46.8 ps over 5076 registers (tile share 60 ps)
   PASS skew at typical 41.8 ps over 5076 registers (tile share 60 ps)
   PASS skew at fast 39.1 ps over 5076 registers (tile share 60 ps)
   PASS scan shift: 5108 bits compared on 4 chains
   PASS reset: control outputs known in 200 cycles after 4 cycles of reset

Sign-off's figures: setup +26.1 ps at SS, hold +12.3 ps, static drop
0.365% on VDD, power 79.5 mW, 31,983 placed cells. Its ``--record``
wrote the same ``runs/signoff.csv`` rows as tile-14's.

``signoff run --release`` on tile-15 ran in the release clone, with its
own ``--out``, on three cores beside the top's routing, and passed. Its
``record`` check compared 23 figures with ``runs/signoff.csv``, which
tile-14's and tile-15's runs wrote alike:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 2683 s
   PASS  drc          3 of 3 items passed, 2729 s
   PASS  mutants      2 of 2 items passed, 2873 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS bargello_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The tile's hand-off views (GDS, LEF, netlist, Liberty and SPEF at three
corners, SDC by mode and corner, both budgets) were built with ``make``
in a second clone of c55eeb3 whose build folder held copies of tile-15's
flow and sign-off folders, on three cores. Every hand-off SDC gave
sign-off's worst port slacks:

.. code-block:: text

   PASS bargello_tile func slow: 38 slacks within 1 ps, largest difference 0.05 ps (ingress_out setup)
   PASS bargello_tile func fast: 38 slacks within 1 ps, largest difference 0.03 ps (ingress_in setup)
   PASS bargello_tile shift slow: 38 slacks within 1 ps, largest difference 0.05 ps (ingress_out setup)
   PASS bargello_tile shift fast: 38 slacks within 1 ps, largest difference 0.03 ps (grant setup)

Top (fab-20)
------------

The top was built from synthesis on tile-15's views. Up to its routed
database it repeats fab-18, as the tile repeats tile-14:

.. code-block:: text

   clock balance  slow   insertion_mean_ps  457.7  skew_ps  79.2  registers 3437
   global route   slow   setup_wns_ps  24.4   fast   hold_wns_ps  10.0
   detailed route 13th stubborn tiles iteration: 0 violations

Detailed routing took 96 minutes on 12 threads (07:30 to 09:06 UTC). The
ECO stage then ran with the fixes of commits 5a3ab33, 56db16c and c55eeb3,
and began as fab-19 had:

.. code-block:: text

   eco_start slow: setup wns -11.6 ps, tns -11.6 ps, hold wns 29.5 ps, tns 0.0 ps
   eco_start fast: setup wns 197.5 ps, tns 0.0 ps, hold wns -1.1 ps, tns -1.3 ps
   eco: 8 slew and capacitance misses
   eco: 2 clock drivers with a pin over 50 ps, 15 um or more from their loads
   eco: 762 of 762 buffers matching fanout_split_* resized to BUFx2
   eco: clkbuf_3_4__f_u_spine.u_crossbar_1.select_clk moved 27.2 um to its 8 loads
   eco: clkbuf_3_5__f_u_spine.u_crossbar_1.select_clk moved 35.9 um to its 9 loads
   eco: 1548 nets rerouted
   eco: u_spine.u_matcher.select_input\[20\]$_SDFF_PN0_/SE has no access point, net net9464 rerouted

Seven nets were split, ``repair_design`` on placement estimates found
nothing to repair (38,794 nets looked at), the setup repair changed the
threshold voltage of four cells and the hold repair inserted three buffers.
The stage's own ``set_dont_touch`` of the seven new nets named them
wrongly (``STA-0361``, net ``eco_split_net_0`` not found); it had nothing
to protect, since ``repair_design`` changed no net, but it is a fault of
the stage, listed here. The router's first pass stopped on a pin without
an access point (``DRT-1231``) and the stage rerouted that net too, as it
is written to. The router's second pass began with 23,827 violations in
its first iteration over the die, fell to 9,294 by its 19th iteration and
then held at 9,293 through its 63rd and last. The stage ended at 11:03 UTC
with the router's markers left in the database:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11493.      (1st iteration)
   Viol/Layer          M2     M3     M4     M5     M6
   Short             1496   1085   1278    681    318
   eolKeepOut        1006    802   1386    470    209
   eco slow: setup wns 22.1 ps, tns 0.0 ps, hold wns 28.6 ps, tns 0.0 ps
   eco fast: setup wns 197.6 ps, tns 0.0 ps, hold wns 2.6 ps, tns 0.0 ps
   eco slow   insertion_mean_ps  455.0  insertion_max_ps  498.5  skew_ps  88.9  registers 3437

Timing met on the stage's extraction, but the routing did not converge.
The 9,293 markers of ``eco_drc.rpt`` lie in the spine, between x = 100
and 160 um over the whole height, on many nets (the supply nets 463
times, then ``net8906`` 115 times, ``net11660`` 97 times), and many are
repeated shorts of one pair of nets along one track (``net8906`` and
``net12199`` on M5 at x = 103.73 um, every 0.58 um), the pattern of a
wire left in place beside its replacement. Fab-18's ECO stage rerouted
1,551 nets on the same routed database, and sign-off's routing check
passed on it; its record does not say whether it met a ``DRT-1231``
retry. Fab-20's stage did: the router stopped part way into its first
iteration, and the stage destroyed the wires of the one net named and
ran the router again in the same session, keeping whatever the first
call had left. That is the likely cause, not yet shown by a run. The
fab-10 record met the same pattern of shorts between kept and rerouted
wires (4,010 markers) for another reason, nets whose loads moved, which
the stage has since covered by rerouting every net whose pins changed.
The next ECO run should destroy the wires of every changed net again
before a retry, and the stage should stop when the router ends with
markers rather than pass them on.

The sign-off run started on that database at about 11:05 UTC. Its lines
at the time of this record:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed, 170 s
         fail slew/func/SS: 2 pins over; worst fanout_split_269658/A 0.3245 ns (at most 0.32), fanout_split_1179749/A 0.3208 ns (at most 0.32)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[17]
   PASS  slack        42 of 42 items passed, 171 s
   PASS  gatesim      22 of 22 items passed, 584 s

Setup and hold pass at every corner and mode on sign-off's extraction,
the clock-balance fix holds, and the slew misses of fab-18 (33 pins up
to 837 ps) are down to two pins within 4.5 ps of the limit. The
``port_buffers`` miss is older than the ECO stage: on the placed
database already, ``scan_out[17]`` sits on the net of the flop
``u_spine.u_matcher.snap_partial[8]`` beside ``load_slew8900``, an
``HB1xp67`` that the placement stage's slew repair put in front of the
flop's other loads, and no port buffer is left on it (it stays so on the
tree, global route, routed and ECO databases, as ``load_slew12228``).

The later lines, and the verdict at 11:38 UTC:

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 822 s
   PASS  routing      6 of 6 items passed, 852 s
   PASS  lvs          7 of 7 items passed, 1028 s
   PASS  ir           2 of 2 items passed, 1054 s
   PASS  drc          3 of 3 items passed, 1902 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=367.77 ... setup_slack_ns=0.017617 hold_slack_ns=0.002315 ...
   SIGNOFF FAIL bargello_fab (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every check but ``electrical`` passed, ``clocks`` among them: the clock
move of the ECO stage took away fab-18's clock slew miss (83.6 ps at
TT). Sign-off's ``routing`` check, which runs the router's checker on
sample tiles of the die, its ``lvs`` and its ``drc`` on its own draw of
windows passed, while the flow's own router report holds 9,293 markers;
the markers are a fault of the flow's ECO stage whatever sign-off's
samples read. Setup is +17.6 ps and hold +2.3 ps on sign-off's
extraction, and the top draws 367.8 mW with its tiles. ``--record``
wrote fab-20's figures into the release clone's ``runs/signoff.csv``;
they are not copied into the repository's, since the run failed.

The top's own checks then began (``make fab-checks``):

.. code-block:: text

   PASS SLVT cells 10451 of 34839 (30.0%, at most 32%)
   PASS insertion delay at slow 498.2 ps latest from the corner pin (at most 600 ps)
   PASS skew at slow 88.5 ps across tiles and spine (at most 100 ps)
   PASS insertion delay at fast 314.5 ps latest from the corner pin (at most 600 ps)
   PASS skew at fast 62.4 ps across tiles and spine (at most 100 ps)

Its scan and reset simulations and flat timing had no result when this
record was written.

Not run
-------

- On fab-20: ``signoff run --release``, ``make fab-drc-seeds`` and the
  top's hand-off views, since the top is not signed off.
- A second ECO run. After this record the ECO stage's retry destroys
  the wires of every changed net again, and the stage stops when the
  router's report holds markers (``flow/scripts/router_markers.tcl``; on
  the reports it counted 9,293 for fab-20 and 0 for tile-15, and a
  missing report is an error). No flow run has used either yet, and a
  port buffer for ``scan_out[17]`` is not yet written.

