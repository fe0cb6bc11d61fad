Run tile-07: first routed tile and first full sign-off
======================================================

Run tile-07 repeated tile-06 with the clock tree built without the
double-spacing rule, and went on to detailed routing, the final database,
the GDS and the tile views. It was then signed off in full.

Clock routing
-------------

Without the rule the gated trunks stayed in the pin channels, and timing on
the global route came close to the placement estimate.

=================================  =========  =========
Global route, slow corner          tile-06    tile-07
=================================  =========  =========
Setup WNS before repair (ps)       -152.1     -28.7
Setup WNS after repair (ps)        -112.4     +11.2
Hold WNS fast after repair (ps)    -52.4      +6.3
Register skew (ps)                 184.8      51.6
Latest register (ps)               508.8      369.3
=================================  =========  =========

Neither the first global route nor the incremental reroutes after repair
left any overflow.

Detailed routing on 8 threads ended clean after five iterations (7,376,
815, then 1 and 0 markers), and ``check_antennas`` found nothing. The ECO
stage found no violation and kept the routed database.

Sign-off
--------

The flow's own extracted timing and sign-off's agreed within 7 ps.

===========================  ==============  ==============
Figure                       Flow (final)    Sign-off
===========================  ==============  ==============
Setup WNS, SS / FF (ps)      +15.2 / +170.5  +8.4 / +168.0
Hold WNS, SS / FF (ps)       +5.1 / +1.7     +9.2 / +3.9
Insertion delay, SS (ps)     311.5           311.5
Register skew, SS (ps)       53.2            53.2
===========================  ==============  ==============

Sign-off failed eight checks::

   SIGNOFF FAIL bargello_tile (not signed off): 20 passed; failed: gatesim, routing, ir, drc, lvs, clocks, electrical, record

The causes found, and what follows from them:

- ``routing`` (11,473 markers, mostly Min_Area and Corner_Spacing) and the
  ``drc`` rules ``V1.M2.EN.2``, ``M2.S.6``, ``M3.S.6`` and ``V1.S.3``: the
  ECO stage wrote its database after extraction, which drops the router's
  patches (``note: no wire has a patch``). The ECO stage now copies the
  routed database when it changes nothing.
- ``lvs`` and ``drc`` ``gds/wires``: eight M2 wires of the database were
  short in the GDS. The router ends some wires with a stub of 3 nm and no
  extension, ``( 9120 * ) ( 9117 * 0 )``, and KLayout's DEF reader joins it
  to the segment before it and ends the path without that segment's
  extension (``Warning: Joining path ... short-edged begin or end
  segments``). ``def_stubs.py`` now drops such stubs, which lie inside the
  previous point's extension, from the DEF that is streamed (12 in this
  run).
- ``electrical``: 79 pins at 328.6 ps against the 320 ps slew limit at SS,
  and ``scan_in[0]``, ``scan_in[2]`` and ``scan_out[0]`` with no port
  buffer. The global route stage now repairs with 20% slew and capacitance
  margins, and the clock tree stage buffers every scan port that meets a
  flop or logic directly, since the ports had no loads when the placement
  stage buffered the ports.
- ``clocks``: two receiver flops of port 0 see a 67.7 ps clock slew at TT
  (limit 60 ps), on a leaf net in the pin channel of port 0. Not fixed here.
- ``ir``: 1.19% drop on VDD and 1.24% on VSS, at the output queue
  macros, against the tile's 0.6%. The grid is unchanged, so this stays.
- ``gatesim``: every run stopped at the first clock edge on a spine count
  FIFO assertion, from random starts and from all ones, on the synthesized
  netlist as well. The RTL commit that makes assertions wait for four cycles
  of reset came during the run.
- ``record``: ``runs/signoff.csv`` has no tile row yet.

The tile's own checks (``make tile-checks``) passed on this database and
netlist. Shift-mode timing was judged by sign-off alone, and the views were
not read back at the top.
