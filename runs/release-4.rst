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
   PASS scan shift: 27181 bits compared on 20 chains
   PASS reset: control outputs known in 100 cycles after 4 cycles of reset
   PASS VDD static drop of both levels 2.360% (tile 0.365% + top 1.995%), limit 3.0%
   PASS VSS static drop of both levels 2.008% (tile 0.305% + top 1.703%), limit 3.0%

Every own check of the top passed. Flat timing (``make fab-flat``), on
sign-off's netlists and extraction of tile-15 and fab-20, passed in
every run:

.. code-block:: text

   PASS bargello_tile_func_slow: setup +26.1 ps (TNS 0.0), hold +11.3 ps
   PASS bargello_tile_func_fast: setup +192.8 ps (TNS 0.0), hold +11.9 ps
   PASS bargello_tile_shift_slow: setup +2577.4 ps (TNS 0.0), hold +11.3 ps
   PASS bargello_tile_shift_fast: setup +2771.6 ps (TNS 0.0), hold +11.9 ps
   PASS bargello_fab_func_slow: setup +1.7 ps (TNS 0.0), hold +28.2 ps
   PASS bargello_fab_func_fast: setup +161.2 ps (TNS 0.0), hold +2.3 ps
   PASS bargello_fab_shift_slow: setup +2403.6 ps (TNS 0.0), hold +28.2 ps
   PASS bargello_fab_shift_fast: setup +2651.7 ps (TNS 0.0), hold +2.3 ps
   flat_check: 8 runs, 0 failed

The top's flat setup margin at SS is +1.7 ps, against +17.6 ps in its
own sign-off on the tile views, so the top has little margin left
flat. The boundary slack table of this run (worst setup / hold slack in
ps of each tile port group, the tile alone and in each of the four
contexts), as ``make fab-flat`` wrote it:

.. code-block:: text

   =====  ======  ==========  ==============  ==============  ==============  ==============  ==============
   Mode   Corner  Port group  alone           R0              MX              MY              R180
   =====  ======  ==========  ==============  ==============  ==============  ==============  ==============
   func   fast    ingress     271.6 / 25.4    271.7 / 31.8    273.2 / 30.3    264.7 / 38.6    261.8 / 39.4
   func   fast    ing_credit  344.5 / 79.7    352.9 / 114.3   351.0 / 115.6   361.4 / 108.3   361.6 / 107.3
   func   fast    egress      376.3 / 74.6    372.4 / 108.8   370.5 / 109.5   380.3 / 100.1   381.2 / 100.5
   func   fast    egr_credit  388.1 / 28.6    388.5 / 52.6    390.5 / 54.1    381.6 / 62.5    383.0 / 62.2
   func   fast    link_in     246.5 / 12.4    498.9 / 73.1    496.5 / 76.7    485.6 / 78.5    493.3 / 78.8
   func   fast    link_out    634.7 / 64.7    759.7 / 35.2    756.2 / 48.5    763.5 / 29.5    774.4 / 30.3
   func   fast    request     653.6 / 69.2    793.0 / 51.0    789.2 / 49.0    801.1 / 46.1    794.5 / 43.7
   func   fast    grant       519.5 / 25.4    797.2 / 32.7    790.8 / 50.8    783.2 / 38.8    783.1 / 52.3
   func   fast    served      502.2 / 65.2    710.5 / 78.2    697.6 / 61.4    733.1 / 84.3    730.0 / 50.5
   func   fast    rx_start    463.8 / 54.9    758.9 / 102.0   767.3 / 80.5    759.2 / 104.5   756.0 / 87.0
   func   fast    count       343.4 / 46.2    683.6 / 133.1   708.3 / 79.9    650.1 / 133.8   683.7 / 124.4
   func   fast    count_pop   520.2 / 54.8    691.7 / 106.8   687.5 / 65.0    710.6 / 106.8   677.9 / 58.6
   func   fast    release     493.8 / 80.0    772.0 / 93.7    734.8 / 111.5   787.3 / 73.3    761.4 / 91.7
   func   fast    control     336.5 / 33.8    584.6 / 89.4    585.7 / 97.1    627.5 / 134.7   600.9 / 138.3
   func   slow    ingress     77.4 / 57.9     38.1 / 88.5     40.1 / 86.0     29.6 / 94.8     24.1 / 97.3
   func   slow    ing_credit  254.8 / 156.1   224.0 / 215.6   221.7 / 216.9   233.6 / 210.5   235.1 / 207.7
   func   slow    egress      223.9 / 153.9   183.3 / 211.9   180.9 / 212.0   191.9 / 200.2   194.7 / 201.2
   func   slow    egr_credit  238.7 / 76.1    199.0 / 142.7   202.0 / 146.4   191.6 / 154.8   194.3 / 155.6
   func   slow    link_in     65.8 / 40.7     129.4 / 162.4   157.6 / 171.0   112.8 / 163.3   133.9 / 155.0
   func   slow    link_out    470.9 / 135.7   556.7 / 78.4    556.3 / 91.4    562.5 / 64.2    585.7 / 74.4
   func   slow    request     542.8 / 141.2   654.3 / 91.7    640.3 / 92.3    656.0 / 86.7    645.8 / 84.6
   func   slow    grant       372.6 / 63.9    605.4 / 122.2   560.3 / 158.4   583.1 / 127.3   555.5 / 157.0
   func   slow    served      357.2 / 132.5   466.9 / 144.5   457.7 / 111.6   511.7 / 138.4   519.8 / 97.4
   func   slow    rx_start    301.9 / 117.8   546.0 / 230.2   526.3 / 195.1   545.2 / 230.4   511.2 / 200.5
   func   slow    count       182.4 / 103.7   509.1 / 251.2   421.2 / 176.5   318.6 / 258.8   464.6 / 237.6
   func   slow    count_pop   400.5 / 106.8   485.2 / 168.9   484.2 / 116.3   528.4 / 188.2   465.5 / 133.1
   func   slow    release     375.0 / 164.3   613.6 / 186.2   573.1 / 217.8   634.9 / 147.4   613.5 / 184.4
   func   slow    control     190.6 / 80.3    282.1 / 219.1   283.5 / 229.8   381.5 / 282.8   316.7 / 286.1
   shift  fast    ingress     2771.6 / 25.4   2721.7 / 31.8   2723.2 / 30.3   2714.7 / 38.6   2711.8 / 39.4
   shift  fast    ing_credit  2844.5 / 79.7   2802.9 / 114.3  2801.0 / 115.6  2811.4 / 108.3  2811.6 / 107.3
   shift  fast    egress      2826.3 / 74.6   2772.4 / 108.8  2770.5 / 109.5  2780.3 / 100.1  2781.2 / 100.5
   shift  fast    egr_credit  2838.1 / 28.6   2788.5 / 52.6   2790.5 / 54.1   2781.6 / 62.5   2783.0 / 62.2
   shift  fast    link_in     2796.5 / 12.4   4498.9 / 73.1   4496.5 / 76.7   4485.6 / 78.5   4493.3 / 78.8
   shift  fast    link_out    2814.7 / 64.7   4759.7 / 35.2   4756.2 / 48.5   4763.5 / 29.5   4774.4 / 30.3
   shift  fast    request     2853.6 / 69.2   4793.0 / 51.0   4789.2 / 49.0   4801.1 / 46.1   4794.5 / 43.7
   shift  fast    grant       2829.5 / 25.4   4797.2 / 32.7   4790.8 / 50.8   4783.2 / 38.8   4783.1 / 52.3
   shift  fast    served      2832.2 / 65.2   4710.5 / 78.2   4697.6 / 61.4   4733.1 / 84.3   4730.0 / 50.5
   shift  fast    rx_start    2813.8 / 54.9   4758.9 / 102.0  4767.3 / 80.5   4759.2 / 104.5  4756.0 / 87.0
   shift  fast    count       2803.4 / 46.2   4683.6 / 133.1  4708.3 / 79.9   4650.1 / 133.8  4683.7 / 124.4
   shift  fast    count_pop   2840.2 / 54.8   4691.7 / 106.8  4687.5 / 65.0   4710.6 / 106.8  4677.9 / 58.6
   shift  fast    release     2843.8 / 80.0   4772.0 / 93.7   4734.8 / 111.5  4787.3 / 73.3   4761.4 / 91.7
   shift  fast    control     2836.5 / 33.8   4584.6 / 89.4   4585.7 / 97.1   4627.5 / 134.7  4600.9 / 138.3
   shift  slow    ingress     2577.4 / 57.9   2488.1 / 88.5   2490.1 / 86.0   2479.6 / 94.8   2474.1 / 97.3
   shift  slow    ing_credit  2754.8 / 156.1  2674.0 / 215.6  2671.7 / 216.9  2683.6 / 210.5  2685.1 / 207.7
   shift  slow    egress      2673.9 / 153.9  2583.3 / 211.9  2580.9 / 212.0  2591.9 / 200.2  2594.7 / 201.2
   shift  slow    egr_credit  2688.7 / 76.1   2599.0 / 142.7  2602.0 / 146.4  2591.6 / 154.8  2594.3 / 155.6
   shift  slow    link_in     2615.8 / 40.7   4129.4 / 162.4  4157.6 / 171.0  4112.8 / 163.3  4133.9 / 155.0
   shift  slow    link_out    2650.9 / 135.7  4556.7 / 78.4   4556.3 / 91.4   4562.5 / 64.2   4585.7 / 74.4
   shift  slow    request     2742.8 / 141.2  4654.3 / 91.7   4640.3 / 92.3   4656.0 / 86.7   4645.8 / 84.6
   shift  slow    grant       2682.6 / 63.9   4605.4 / 122.2  4560.3 / 158.4  4583.1 / 127.3  4555.5 / 157.0
   shift  slow    served      2687.2 / 132.5  4466.9 / 144.5  4457.7 / 111.6  4511.7 / 138.4  4519.8 / 97.4
   shift  slow    rx_start    2651.9 / 117.8  4546.0 / 230.2  4526.3 / 195.1  4545.2 / 230.4  4511.2 / 200.5
   shift  slow    count       2642.4 / 103.7  4509.1 / 251.2  4421.2 / 176.5  4318.6 / 258.8  4464.6 / 237.6
   shift  slow    count_pop   2720.5 / 106.8  4485.2 / 168.9  4484.2 / 116.3  4528.4 / 188.2  4465.5 / 133.1
   shift  slow    release     2725.0 / 164.3  4613.6 / 186.2  4573.1 / 217.8  4634.9 / 147.4  4613.5 / 184.4
   shift  slow    control     2690.6 / 80.3   4282.1 / 219.1  4283.5 / 229.8  4381.5 / 282.8  4316.7 / 286.1
   =====  ======  ==========  ==============  ==============  ==============  ==============  ==============

``bargello_fab_routed_fab-20.png`` shows fab-20's final GDS, M2 to M7
over the four tiles (``flow/scripts/gds_image.py``).

``make signoff`` ended at 12:09 UTC, after 6 h 16 min, with
``make signoff: failed: signoff-fab``: every other step passed.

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

