Runs tile-16 and fab-21: the top's fixes after release run 4
============================================================

Release run 4's top (fab-20, ``release-4.rst``) failed sign-off on
``electrical`` alone, and its ECO router ended with 9,293 markers. These
runs try the fixes of commits f545277, 34dc382 and c4673e0, restarting
each level from the stage whose inputs changed, in a build folder that
held release run 4's results (commit c55eeb3). The top ran on cores 0 to
11 with 12 threads, the tile on cores 12 to 14 with 8 threads, from
2026-12-23 13:00 UTC.

Causes and fixes
----------------

``scan_out[17]`` without a port buffer. Port buffers are inserted before
the scan chains are stitched, and the tile's tree stage then buffers each
chain port that meets a flop or logic directly. The top's tree stage
(``cts_fab.tcl``) had no such step, so its own four chains' ports kept
whatever the placement stage's slew repair left: for ``scan_out[17]``,
the chain's last flop with an ``HB1xp67`` beside it on the same net. The
step is now a procedure of both levels (``flow/scripts/scan_ports.tcl``).
On release run 4's placed databases it adds ``scan_in[16]`` and
``scan_out[17]`` at the top and the same five buffers as before, in the
same order, at the tile.

Two slew pins over 320 ps. ``fanout_split_269658/A`` sits 133 um from its
driver (a ``BUFx4`` with four multiplexers beside it). It read 317.2 ps on
the routed extraction, under the limit, so the ECO stage left its net, and
324.5 ps on the final one: the Vt recovery after the ECO stage had taken
the four ``OAI22x1`` on the same net from SLVT to LVT, since it looked only
at the slew of a cell's output net. The ECO stage now counts a pin over
304 ps as a miss at the top (``eco_slew_watch`` in
``flow/bargello_fab_eco.tcl``, 5% under sign-off's limit), and the Vt
recovery keeps SLVT on a cell whose input nets carry a pin over its
270 ps, and stops if its swap adds a slew miss on the ECO's extraction.

ECO router markers. In fab-20 the router stopped on a pin without an
access point (``DRT-1231``), and the stage called it again in the same
session. The second call did not read the database again (its log has no
``Reading design`` lines) and began with the first call's 9,293
violations, though the wires of every changed net had been destroyed in
the database; after 63 iterations 9,293 markers were left. A retry now
runs in a fresh session (``flow/scripts/eco_retry.tcl``) from the
database written just before the first call (``eco_guided.odb``), with
the stopped pin's net unrouted, five times at most (``run_eco`` in the
Makefile). The retry session was tried once on the tile's
``eco_guided.odb`` with one routed net unrouted: it routed it to 0
violations and closed the stage (setup +26.1 ps, hold +12.6 ps at FF,
as tile-15).

The stage's ``set_dont_touch`` of split nets now takes the net from a far
load through the timer (``insert_buffer`` renames the net), and the nets
to split are looked up through the timer too: the first ECO run of fab-21
stopped on ``cfg_timeout[5]``, a bus net that the database does not find
by the timer's escaped name.

Tile (tile-16)
--------------

The tile's tree stage (new shared procedure) and ECO stage (new route
procedures) were run again; both wrote databases byte for byte equal to
tile-15's, so the global and detailed routes were not redone, and
``final.odb``, ``final.def``, ``final.v``, the LEF and the three Liberty
views are equal to tile-15's (``cmp``). The GDS differs from tile-15's
only in the date fields of its library and structure headers (978 bytes,
same length). The full sign-off run and the tile's own checks were run
again on cores 12 to 14:

.. code-block:: text

   SIGNOFF PASS bargello_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=79.495 setup_slack_ns=0.02612 hold_slack_ns=0.012291 ...
   PASS skew at slow 46.8 ps over 5076 registers (tile share 60 ps)
   PASS skew at fast 39.1 ps over 5076 registers (tile share 60 ps)
   PASS scan shift: 5108 bits compared on 4 chains
   PASS reset: control outputs known in 200 cycles after 4 cycles of reset

Top (fab-21)
------------

From the tree stage on, with the new port buffers:

.. code-block:: text

   scan_port_buffers: scan_in_16_port_buffer added on scan_in[16]
   scan_port_buffers: scan_out_17_port_buffer added on scan_out[17]
   cts            slow: setup wns -23.9 ps   hold wns 22.2 ps   skew 79.2 ps
   global route   slow: setup wns 14.3 ps    fast: hold wns 10.0 ps   overflow 0
   detailed route slow: setup wns 7.6 ps     fast: hold wns 0.4 ps
                  violations by iteration 21685 6999 6758 1146 445 273 233 197
                  132 36 6 4 4 2 2 2 2 8 2 2 2 0

Detailed routing took 92 minutes (13:17 to 14:49 UTC) and ended with no
violation. The ECO stage then found 53 pins over the 304 ps watch limit,
split 21 nets, and ``repair_design`` on placement estimates inserted 23
buffers on 29 nets; setup repair changed the Vt of five cells and hold
repair found nothing to do. It rerouted 1,598 nets. Its router's
violations by iteration were 18442 2520 1800 642 435 287, and in its
sixth iteration it stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_spine.u_crossbar_2.route\[37\]$_DFF_P_/SI does not have access point
   eco: ... has no access point; net _07051_ is routed again by eco_retry.tcl
   openroad bargello_fab eco_retry 1 (_07051_)

The flop and its 26 neighbours within 1 um are placed exactly as on the
routed database (same masters, sites and orientations in ``routed.odb``
and ``eco_guided.odb``), so the ECO's placement did not take the pin's
access away; the pin was routed in the detailed route stage. The
router's pin access and its rip-up disagree here, as in the OpenROAD
project's issue 6344 (``DRT-1231`` on a pin for which pin access had
found an access point).

The retry session (``eco_retry_1.log``) read ``eco_guided.odb``, destroyed
the wires of ``_07051_`` and routed without stopping. Its violations by
iteration were 18444 2488 1811 705 434 301 260 244 244 224 124 94 82 35
20 20 11 9 5 5 5 2 2 2 2 2 2 0, in 1 h 52 min on 12 threads (16:27 to
18:17 UTC); ``eco_drc.rpt`` holds no marker and the stage closed:

.. code-block:: text

   eco slow: setup wns 21.4 ps, tns 0.0 ps, hold wns 27.9 ps, tns 0.0 ps
   eco fast: setup wns 145.2 ps, tns 0.0 ps, hold wns -0.4 ps, tns -0.4 ps
   eco slow   insertion_mean_ps  460.9  insertion_max_ps  501.8  skew_ps  86.6  registers 3437
   vt_recover: 15977 of 34958 cells SLVT, 15665 candidates with 100.0 ps of slack, 5490 swapped to LVT (share 30.0%)
   vt_recover slow: setup wns 21.4 ps, tns 0.0 ps, hold wns 28.1 ps, tns 0.0 ps

The fresh-session retry therefore works where fab-20's in-session retry
did not. The Vt recovery added no slew miss (it stops if it does). Hold at
FF is -0.4 ps on the stage's own extraction: the stage repairs hold with no
margin before its reroute (``repair_hold_free_scan 0``), and the reroute
of 1,598 nets took 0.8 ps from a path that had +0.4 ps on the routed
database. That is a miss for sign-off's hold check unless sign-off's
extraction reads it differently; the fix to weigh is a hold margin in the
ECO stage's repair. The final stage and the top's sign-off run were
started at 18:25 UTC and had not finished when this record was written;
fab-21 has no sign-off verdict here.

Sign-off's first lines, read at 18:43 UTC (run still going, no verdict):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 702 s
         fail slew/func/SS: 2 pins over; worst fanout_split_41910051/A 0.4914 ns (at most 0.32), fanout_split_2919923/A 0.4068 ns (at most 0.32)
         (the same two pins in every mode and corner)
   PASS  structure, equiv, placement, bench, crossings, grid, corners, coverage, macros, gatesim, power, rtl

``port_buffers`` is not among the failed items, so the chain port fix
holds. The slew watch did not: two station-net far-group buffers read
491 and 407 ps at their inputs, worse than fab-20's two (324.5 and
320.8 ps). Their nets were not looked at in this session; the likely
places are the nets the ECO split or repaired on placement estimates, and
the Vt recovery's swaps, to be read from this run's netlist and
extraction next.
