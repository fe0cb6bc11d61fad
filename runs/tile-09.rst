Run tile-09: power grid for the tile's drop share
=================================================

Run tile-09 rebuilt the tile from the floorplan on the RTL of commit
022ce9b with a denser power grid, so that the static drop falls within the
tile's 0.6% share, and with 5 ps more hold margin in the flow.

Diagnosis
---------

Sign-off of tile-08 reported 1.19% on VDD and 1.24% on VSS, worst at the
output queue register files; the cells themselves reached 0.72%. The grid
had M5 and M6 straps at a 5.4 um pitch, and each M5-M6 crossing, a via of
two cuts, carried the current of a 5.4 um x 5.4 um square of cells. The
register files' current (64 mW of the tile's 79 mW) enters the grid only
through the M5 straps above their M4 rails, one or two per net over each
macro.

The flow's own analysis (``analyze_power_grid`` on the tile-08 database,
with the grid rebuilt in a scratch session and the same activity for every
variant) compared three grids before the run. It reads lower than sign-off
(6.4 mV against 8.71 mV on the tile-08 grid), so only the ratios were used:

=======================================  ==========  ==================
Grid                                     Worst drop  Worst instance
=======================================  ==========  ==================
M5, M6 at 5.4 um (tile-08)               6.40 mV     output queue macro
M5, M6 at 2.7 um                         3.07 mV     output queue macro
M5, M6 at 2.16 um                        2.78 mV     output queue macro
M5, M6 at 2.7 um, M5 over macros 1.35    2.28 mV     cells by the macros
=======================================  ==========  ==================

Scaled by the ratio to sign-off's tile-08 figure, 2.7 um alone would have
left the macros at about 0.58%, too close to the share. The run takes the
last grid: M5 and M6 at 2.7 um over the core and M5 straps at 1.35 um in
the register files' own grid (``pdn_macro_straps``), joined to M6.

Changes
-------

- ``flow/bargello_tile.tcl``: strap pitch 2.7 um on M5 and M6; macro grid
  with M5 straps at 1.35 um and an M5-M6 connection.
- ``flow/scripts/pdn.tcl``: a level may give its macros straps of their own.
- ``flow/bargello_tile_backend.tcl``: hold margin 15 ps (was 10), since hold
  inside a block read 4 to 6 ps worse in flat timing than alone on this
  kit.

Results
-------

The placement met setup with 59.8 ps to spare at global placement, the
first global route used 31.6% of the resources with no overflow, detailed
routing ended with no marker, and the ECO stage had nothing to repair.
The table gives sign-off's figures (the first full run of tile-09), except
the router and overflow lines.

============================  =========  =========
Figure                        tile-08    tile-09
============================  =========  =========
Setup WNS, SS (ps)            +16.6      +3.2
Hold WNS, FF (ps)             +4.1       +8.6
Hold WNS, SS (ps)             +10.5      +11.9
Insertion delay, SS (ps)      306.0      295.2
Register skew, SS (ps)        56.0       56.7
Placed cells                  31,304     31,997
Utilization at the end        60.4%      61.1%
Power (mW)                    79.3       79.5
Static drop, VDD              1.19%      0.454%
Static drop, VSS              1.24%      0.305%
Router markers                0          0
============================  =========  =========

The first full sign-off run failed only on the two pending rows of the old
drop, which had nothing left to cover::

   FAIL  ir           2 of 4 items passed, 1339 s
     drop/VDD  0.454 % (at most 0.6), 3.18 mV at clkbuf_4_9_0_clk_regs (38.772, 72.63)
     drop/VSS  0.30543 % (at most 0.6), 2.14 mV at g_egress[0].u_queue_low.u_macro (34.15, 30.144)
   SIGNOFF FAIL bargello_tile (not signed off): 27 passed; failed: ir

The rows were removed from ``signoff/pending`` and the full run repeated
with ``--record``; its verdict is in ``runs/signoff.csv`` and the README.

The denser grid cost setup: the slow corner's worst path kept 3.2 ps,
against 16.6 ps in tile-08, from 600 more hold buffers and the straps'
tracks. The tile's flow reported the same 3.2 ps as sign-off.

Own checks
----------

``make tile-checks`` passed on the tile-09 database and netlist: 19.5%
SLVT cells, 51.6% utilization at the outline, insertion delay 295.2 ps mean
and 332.4 ps latest at SS, skew 56.7 ps (tile shares 350 ps and 60 ps), a
random pattern through all four chains of 1,269 flops, and all control
outputs known after four cycles of reset. These checks were seen to fail
on bad inputs in run tile-08 (``tile-08.rst``) and are unchanged.

The picture ``bargello_tile_routed_tile-09.png`` shows the routed tile
with the denser straps over the eight register files.
