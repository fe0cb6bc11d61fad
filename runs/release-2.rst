Release run 2: slew, far-group buffers and the top's ECO
========================================================

The second release run started from an empty build folder on a new
machine at commit 002bb9a (2026-12-22, 18:01 UTC). It rebuilt the tile
(run tile-12) and the top (run fab-15) from the committed files. The top's
placement stage now splits the station fanout nets whose loads lie in two
groups. Two ECO fixes followed from what the run showed, each committed
before ``make`` redid the stages that read it: the split of a lone far
load (commit 4056d98, before the ECO stage first ran) and the far-group
buffers, clock drivers and Vt recovery of commit 2d1511b, after fab-15's
sign-off. The second of these, on fab-15's routed database, is run fab-16.

Tile (tile-12)
--------------

The tile's flow repeated tile-10 and tile-11 figure for figure (setup
+6.1 ps on the flow's extraction, hold +10.2 ps at FF, no router marker).
Its full sign-off run printed ``SIGNOFF PASS bargello_tile: 28 passed``,
with the lock compared this time, since the build lay inside the project.
``make tile-checks`` failed only the tile's own skew share, as before
(62.9 ps at SS against 60 ps), and passed scan shift and reset.

Station fanout split (fab-15)
-----------------------------

The placement stage moves each station fanout buffer to the median of its
loads. In fab-13 and fab-14 the loads of many such nets lay in two groups
about 100 um apart, one per crossbar, and the median put the buffer in
one group with 100 um of wire to the other. The stage now looks for the
largest gap between the loads along x and y. Where it is 40 um or more,
the buffer goes to the median of the group nearer its own driver and a
second buffer of its master, at the far group's centroid, takes the far
group from its output.

.. code-block:: text

   cts_fab: 985 fanout buffers moved to the median of their loads, 962 of them with a far group
   cts_fab: 962 far groups on buffers of their own, 0 left whole (load not found by name)
   global_route slow: setup wns 13.8 ps, tns 0.0 ps, hold wns 30.6 ps
   global_route fast: setup wns 168.3 ps, tns 0.0 ps, hold wns -1.2 ps
   global route: no overflow, 42,061 cells

The global route's repair inserted 1,135 buffers in 620 nets. On its own
parasitics one pin was left over the slew limit: a far-group buffer's
input at 398 ps, 136 um from its driver, on a net whose guides were
314 um long. The ECO stage then split a net with one far load by putting
its buffer beside that load, which cannot help, so it now puts the buffer
halfway to it (commit 4056d98). Detailed routing took 55 minutes with 12
threads and ended with no marker after 17 passes:

.. code-block:: text

   25558 9451 9591 2232 1184 670 444 322 214 148 119 71 47 18 7 7 0
   routed slow: setup wns 18.9 ps, tns 0.0 ps, hold wns 29.1 ps
   routed fast: setup wns 178.1 ps, tns 0.0 ps, hold wns 1.8 ps

The ECO stage found 18 slew misses on the routed extraction, the same
count as fab-13, now at far-group buffers and their drivers. It split 14
nets, ten of them with a lone far load halfway, and rerouted 28 nets.

Sign-off of fab-15
------------------

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst fanout_split_64110028/A 0.3214 ns (at most 0.32)
   PASS  slack        42 of 42 items passed
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 60.899 ps (at most 60), u_spine.u_crossbar_1.route[21]$_DFF_P_/CLK; 2 of 3437 pins over
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 2.501 % (at most 2.4), 17.5 mV at _27681_ (134.865, 187.38)
   SIGNOFF FAIL bargello_fab (not signed off): 26 passed; failed: ir, clocks; open: electrical

Slew went from 24 pins (fab-14, worst 457 ps) to one pin 1.4 ps over, and
the capacitance miss was gone. Setup (+11.7 ps) and hold (+1.9 ps) passed.
Three misses were new:

- IR drop. The 98 nodes over 14 mV on VSS lie within 3 um of
  (134, 187), beside the north count FIFO macro. Within 6 um of that point
  sign-off's power list puts 1.26 mW on 475 cells, 0.89 mW of it on
  far-group buffers (most ``BUFx6f``, each driving four multiplexers
  nearby), against 0.09 to 0.47 mW in windows of the same size elsewhere
  in the spine. The split put the far groups of many station bits on the
  same few multiplexer columns, each with a copy of its station buffer's
  master.
- Clock slew at TT. One gated leaf of crossbar 1 (``BUFx8``, seven route
  registers 17 to 20 um away and a load cell) read 60.9 ps at TT and
  66.8 ps at SS on sign-off's extraction. Fab-14's tree passed.
- The slew pin. Its driver, a ``BUFx2`` in front of 94 um of wire, had
  been swapped to LVT by the Vt recovery, which judged its candidates on
  placement estimates and looked at slack only.

``make fab-checks`` passed its insertion, skew and SLVT checks on fab-15
(506.2 ps, 92.0 ps at SS, 60.8 ps at FF, SLVT 30.0% of 34,996 cells); its
simulations and flat timing were stopped for the ECO below.

ECO fixes (commit 2d1511b)
--------------------------

- Far-group buffers go down to ``BUFx2`` of the same Vt where the output
  keeps 20 ps of setup slack and the loads stay under 250 ps of slew.
- A clock driver with a register clock pin over 60 ps at SS goes up one
  size (60 ps at TT is about 66 ps at SS on this tree).
- The Vt recovery reads the ECO stage's extraction instead of placement
  estimates, and a cell whose loads are over 270 ps keeps SLVT.

Run fab-16: the revised ECO stage on fab-15's routed database
-------------------------------------------------------------

``make`` redid the ECO stage, its Vt recovery, the final database and the
GDS from fab-15's routed database. The ECO stage resized 760 of 777
far-group buffers to ``BUFx2`` (17 kept their master on slack or slew),
took the crossbar leaf's driver from ``BUFx8`` to ``BUFx12``, split the
same 14 nets as in fab-15 and rerouted 1,537 nets. The router needed 28
passes and 55 minutes for them:

.. code-block:: text

   eco: 760 of 777 buffers matching fanout_split_* resized to BUFx2
   eco: clkbuf_3_2__f_u_spine.u_crossbar_1.select_clk BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L
   eco: 1537 nets rerouted
   router markers by pass: 18796 3813 2887 1261 939 647 503 321 235 171 102 91 68 18 2 ... 1 0
   vt_recover: 15987 of 34996 cells SLVT, 15645 candidates with 100.0 ps of slack, 5489 swapped to LVT (share 30.0%)
   final slow: setup wns 18.9 ps, tns 0.0 ps, hold wns 29.2 ps
   final fast: setup wns 178.3 ps, tns 0.0 ps, hold wns 1.1 ps

The first sign-off run of fab-16 started while the tile's sign-off run of
the same session was still writing its folder. It passed every timing,
electrical, IR and DRC item, but failed ``levels`` (no finished tile run
to judge the tile's GDS) and counted the tiles without their power
(50.3 mW in all against 368 mW), so its IR figure does not stand. It also
asked for the ``bargello_fab:electrical`` pending row to be removed, which
was done (commit f2f5758). The second run, after the tile's had finished,
is the one of record:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 974 s
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS bargello_fab: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================  ===============  ===============  ===============
Figure                        fab-14           fab-15           fab-16
============================  ===============  ===============  ===============
Slew pins over 320 ps (SS)    24 (457 ps)      1 (321.4 ps)     0
Capacitance misses            1                0                0
Clock slew at TT, worst       passed           60.9 ps          passed
VDD / VSS drop (share 2.4%)   1.995 / 1.714%   2.26 / 2.501%    2.04 / 2.16%
Setup at SS (sign-off)        +0.8 ps          +11.7 ps         +11.8 ps
Hold at FF (sign-off)         +1.5 ps          +1.9 ps          +1.1 ps
Power, tiles included         369.3 mW         368.4 mW         368.2 mW
Verdict                       FAIL             FAIL             PASS
============================  ===============  ===============  ===============

Own checks and flat timing of fab-16
------------------------------------

``make fab-checks`` passed every check on fab-16:

.. code-block:: text

   PASS SLVT cells 10498 of 34996 (30.0%, at most 32%)
   PASS insertion delay at slow 506.1 ps latest from the corner pin (at most 600 ps)
   PASS skew at slow 92.0 ps across tiles and spine (at most 100 ps)
   PASS skew at fast 60.5 ps across tiles and spine (at most 100 ps)
   PASS scan shift: 27181 bits compared on 20 chains
   PASS reset: control outputs known in 100 cycles after 4 cycles of reset
   PASS VDD static drop of both levels 2.408% (tile 0.365% + top 2.044%), limit 3.0%
   PASS VSS static drop of both levels 2.470% (tile 0.305% + top 2.164%), limit 3.0%

``make fab-flat`` passed seven of its eight runs. Inside the tiles, and
at every tile port in all four contexts, flat timing passed; the miss is
at the top's own register port:

.. code-block:: text

   PASS bargello_tile_func_slow: setup +11.7 ps (TNS 0.0), hold +15.6 ps
   PASS bargello_tile_func_fast: setup +189.2 ps (TNS 0.0), hold +10.2 ps
   FAIL bargello_fab_func_slow: setup -0.5 ps (TNS -0.5), hold +29.2 ps
   PASS bargello_fab_func_fast: setup +160.7 ps (TNS 0.0), hold +1.1 ps
   flat_check: 8 runs, 1 failed

The failing path runs from ``reg_req`` through a hold buffer
(``HB4xp67``, 158.8 ps) and the port's input buffer (``HB3xp67``,
84.4 ps) to ``u_spine.u_regs.request``. Its input delay of 550 ps counts
from the mean register arrival, which flat timing takes over the tiles'
registers through their own trees (502.4 ps at SS) and the top's own
timing takes through the tile views. Sign-off reads the same path at
+11.8 ps, flat timing at -0.5 ps, so the reference differs by 12.3 ps.
Fab-14 passed flat timing at +3.9 ps on the same definition. The ECO
stage's setup margin was 5 ps, so it left the path alone. The margin is
now 20 ps (commit b2a7533).

The boundary slack table of the second budget on fab-16 follows (func
mode, ps, setup / hold, standalone tile and then the four instances R0,
MX, MY and R180). It agrees with fab-14's in ``release-1.rst`` to within
a few picoseconds except where the spine's placement moved (``count``
and ``control`` at SS). The full table is printed by ``make fab-flat``.

.. code-block:: text

   func   slow    link_in     11.7 / 37.0     43.4 / 143.8    39.9 / 143.5    14.7 / 144.1    27.4 / 138.9
   func   slow    link_out    466.3 / 132.4   539.9 / 75.9    559.2 / 81.8    561.4 / 70.7    564.3 / 82.3
   func   slow    request     541.7 / 135.9   644.1 / 91.1    639.7 / 91.1    648.2 / 88.6    649.4 / 91.7
   func   slow    grant       370.3 / 67.9    596.6 / 123.9   551.5 / 156.7   585.4 / 120.4   570.3 / 161.2
   func   slow    served      390.4 / 130.7   513.2 / 142.5   446.7 / 113.2   522.5 / 138.0   507.4 / 109.8
   func   slow    rx_start    290.5 / 115.6   550.2 / 200.9   561.1 / 207.0   554.1 / 208.2   509.9 / 183.7
   func   slow    count       196.9 / 111.5   454.8 / 238.3   491.7 / 254.5   305.5 / 233.3   352.7 / 222.7
   func   slow    count_pop   412.2 / 102.2   507.9 / 177.9   506.5 / 160.4   540.8 / 163.6   456.6 / 125.1
   func   slow    release     385.2 / 157.8   592.3 / 191.2   554.3 / 212.5   634.4 / 146.5   600.8 / 201.2
   func   slow    control     183.2 / 81.8    242.0 / 213.8   241.7 / 219.2   338.3 / 276.5   263.8 / 280.3
   func   fast    link_out    633.0 / 63.4    754.0 / 37.9    758.0 / 32.1    763.2 / 33.8    764.0 / 36.0
   func   fast    served      517.2 / 64.7    726.0 / 87.0    693.0 / 64.5    742.3 / 84.2    732.9 / 61.2

Hand-off views of tile-12 and fab-16
------------------------------------

``make views`` built GDS, LEF, Liberty at three corners (one corner a
session), netlist, SPEF and the hand-off SDC of both levels, with both
tile budgets and the flat timing reports of fab-16. Every hand-off SDC,
read into OpenSTA with sign-off's netlist and extraction, gave the same
worst port slacks as the constraint set that sign-off reads:

.. code-block:: text

   PASS bargello_tile func slow: 38 slacks within 1 ps, largest difference 0.03 ps (outputs hold)
   PASS bargello_tile shift fast: 38 slacks within 1 ps, largest difference 0.03 ps (ingress_out setup)
   PASS bargello_fab func slow: 22 slacks within 1 ps, largest difference 0.02 ps (register_out hold)
   PASS bargello_fab func fast: 22 slacks within 1 ps, largest difference 0.03 ps (inputs hold)
   PASS bargello_fab shift slow: 23 slacks within 1 ps, largest difference 0.02 ps (register_out hold)
   PASS bargello_fab shift fast: 23 slacks within 1 ps, largest difference 0.03 ps (inputs hold)

The tile's other two SDCs passed in the same way. The views were made with
``make -o`` on both levels' final files, since the ECO's setup margin had
changed in the checkout by then (commit b2a7533) and ``make`` would
otherwise have redone the top's ECO stage first.

Not run
-------

- ``signoff run --release``: the tile's skew share stays open in
  ``signoff/pending``.

Run fab-17: the ECO stage with a 20 ps setup margin
---------------------------------------------------

Fab-16's ECO stage ran again on fab-15's routed database with the setup
margin of commit b2a7533, in a copy of the build folder, so that the views
of fab-16 could be built beside it. Its repair did everything fab-16's
did, and one more swap on the register port's path:

.. code-block:: text

   repair_timing: worst endpoint u_spine.u_regs.request at 11.6 ps; WNS 22.0 ps after one Vt swap
   eco: 1539 nets rerouted
   router markers by pass: 18795 3788 2822 1336 682 509 386 301 ... 5 5 1 1 1 1 1 1 0
   eco slow: setup wns 22.7 ps, tns 0.0 ps, hold wns 29.2 ps
   eco fast: setup wns 181.9 ps, tns 0.0 ps, hold wns 1.7 ps

The router took 65 minutes and 28 passes. The database was then copied
into the project's build folder, whose content stamps it matches at
commit b2a7533, and its sign-off, own checks, flat timing and views were
run there:

.. code-block:: text

   SIGNOFF PASS bargello_fab: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS bargello_fab_func_slow: setup +7.6 ps (TNS 0.0), hold +29.2 ps
   PASS bargello_fab_func_fast: setup +161.3 ps (TNS 0.0), hold +1.7 ps
   PASS bargello_fab_shift_slow: setup +2375.1 ps (TNS 0.0), hold +29.2 ps
   PASS bargello_fab_shift_fast: setup +2595.3 ps (TNS 0.0), hold +1.7 ps

Sign-off read setup +22.3 ps at SS and hold +1.7 ps at FF, and flat timing
now passes in all eight runs, the tiles' four included; the reg_req path
reads +7.6 ps flat. The tile ports' boundary slacks are those of fab-16
to within 1 ps (worst flat setup 15.2 ps at ``link_in`` in the MY
instance, worst flat hold 32.0 ps at FF), and ``fab_flat_timing`` left the
pending list. ``bargello_fab_routed_fab-17.png`` shows fab-17's routed
top.

``make fab-checks`` passed on fab-17:

.. code-block:: text

   PASS SLVT cells 10498 of 34996 (30.0%, at most 32%)
   PASS insertion delay at slow 506.0 ps latest from the corner pin (at most 600 ps)
   PASS skew at slow 92.0 ps across tiles and spine (at most 100 ps)
   PASS skew at fast 60.6 ps across tiles and spine (at most 100 ps)
   PASS scan shift: 27181 bits compared on 20 chains
   PASS reset: control outputs known in 100 cycles after 4 cycles of reset
   PASS VDD static drop of both levels 2.409% (tile 0.365% + top 2.044%), limit 3.0%
   PASS VSS static drop of both levels 2.473% (tile 0.305% + top 2.167%), limit 3.0%

``make views`` rebuilt the top's views on fab-17, and its four hand-off
SDCs again agreed with sign-off's constraints within 0.03 ps.

Further DRC draws
-----------------

Two further draws ran on fab-16 with ``signoff run --only drc --seed N``
on three cores each, one after the other, and both passed:

.. code-block:: text

   seed 1: PASS  drc          3 of 3 items passed, 2191 s
   seed 2: PASS  drc          3 of 3 items passed, 2416 s

``make fab-drc-seeds`` then ran four draws (seeds 1 to 4) on fab-17 side
by side, three cores each, in 40 minutes, and placed every window cut on
the die's grid (``scripts/drc_windows.py``). Every draw passed with no
marker, but the draws overlap, so the five draws together (sign-off's
own and the four seeds) checked 258 distinct windows:

.. code-block:: text

   die grid: 27 columns x 25 rows of 9.792 um x 9.936 um, 675 windows
   draw bargello_fab: drc pass, 0 markers, 135 windows
   draw signoff_drc_s1 ... signoff_drc_s4: drc pass, 0 markers, 135 windows each
   checked in at least one draw: 258 of 675 windows (38.2%)
   never drawn: 417 windows
   PASS drc_windows: 5 draws, no markers

The 417 windows that no draw reached stay unchecked on fab-17; the full
list is written by the target (``build/signoff_drc_windows.txt``).
