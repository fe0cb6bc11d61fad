Run tile-08: fixes from the first sign-off, IR drop left open
=============================================================

Run tile-08 rebuilt the tile from synthesis on the RTL of commit 022ce9b,
whose assertions wait for four cycles of reset, with the flow changes that
followed run tile-07. Placement met setup within 3 ps (-2.9 ps WNS,
30,078 cells), and the back end went through as in tile-07.

Changes
-------

- The clock tree stage gives every scan port that meets a flop or logic
  directly a ``BUFx2`` of its own (five ports in this run).
- The global route stage repairs slew and capacitance with 20% margins
  (``Found 78 slew violations``, 90 buffers in 50 nets).
- The ECO stage copies the routed database when it changes nothing, so the
  router's patches reach the final database.
- ``def_stubs.py`` also writes a two-point path that is shorter than its
  wire is wide, such as ``NEW M2 ( 84930 62523 ) ( 84933 * 0 )``, as the
  rectangle it covers. The first version dropped the stub of such a path and
  left a single point, which KLayout does not draw, and sign-off found two
  of them missing from the GDS. Stubs are now dropped only from paths of
  three points or more.

Results
-------

The first global route used 30.1% of the resources with no overflow::

   Total          1196592        360220           30.10%             0 /  0 /  0

Detailed routing needed seven iterations (7,263, 870, 488 and on to 0
markers), and ``check_antennas`` again found nothing. The table compares
the final figures of both runs, all from sign-off except the overflow.

============================  =========  =========
Figure                        tile-07    tile-08
============================  =========  =========
Setup WNS, SS (ps)            +8.4       +16.6
Setup WNS, FF (ps)            +168.0     +162.4
Hold WNS, FF (ps)             +3.9       +4.1
Hold WNS, SS (ps)             +9.2       +10.5
Insertion delay, SS (ps)      311.5      306.0
Register skew, SS (ps)        53.2       56.0
Clock pin slew, TT (ps)       67.7       35.7
Router markers                11,473     0
Placed cells                  31,600     31,304
Cell area (um2)               4,427      4,397
Power (mW)                    79.5       79.3
Static drop, VSS              1.24%      1.24%
============================  =========  =========

The full sign-off run of tile-08, recorded into ``runs/signoff.csv``,
failed three checks::

   SIGNOFF FAIL bargello_tile (not signed off): 24 passed; failed: ir, drc, lvs

``drc`` and ``lvs`` failed only on the two single-point paths above. After
the GDS was streamed again with the corrected ``def_stubs.py``, a partial
run passed both::

   PASS  lvs          7 of 7 items passed, 120 s
   PASS  drc          3 of 3 items passed, 309 s

``ir`` stays open in ``signoff/pending``: the drop is 1.19% on VDD and
1.24% on VSS at the output queue macros, twice the tile's 0.6%. The
register files are fed from their M4 rails through M5 straps of 0.12 um on
a 5.4 um pitch, so straps over the macros must be wider or denser. That
changes the grid, placement and routing, and was not tried.

Own checks
----------

``make tile-checks`` passed on this netlist and database: 19.9% SLVT cells,
51.6% utilization at the outline and 60.4% at the end, insertion delay
306.0 ps and skew 56.0 ps at SS (tile shares 350 ps and 60 ps), a random
pattern through all four chains of 1,269 flops, and all control outputs
known after four cycles of reset. Each check was seen to fail on a bad
input:

- ``check-tile`` on the placed database, which has no clock tree
  (``CHECK_ODB=build/flow/bargello_tile/placed.odb``)::

     FAIL insertion delay at slow 8274.2 ps mean, 9860.1 ps latest (tile share 350 ps)
     check_tile: bargello_tile, 4 failed

- ``tile-scan-sim`` on the synthesized netlist, whose scan outputs are still
  tied low (``TILE_NETLIST=build/flow/bargello_tile/synth.v``)::

     FAIL scan shift: 2512 of 5108 bits wrong

- ``tile-reset-sim`` with no reset applied (``RESET_ARGS=+reset=0``)::

     FAIL cycle 0: ing0_credit[0] is x
     FAIL reset: 23986 unknown output bits

Not checked in this run: the full sign-off was not repeated after the GDS
was streamed again, and the tile views were not read back at the top.
