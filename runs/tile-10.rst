Run tile-10: the tile on its second budget
==========================================

Run tile-10 rebuilt the tile from synthesis on the RTL of commit 022ce9b
with the second port budget (``budget-2.rst``) and a setup margin of 20 ps
in its flow (10 before). Everything else is tile-09's. Its views feed the
top's run fab-11.

Flow
----

Placement met setup with 59.3 ps to spare, detailed routing ended with no
marker after 17 minutes (8 threads), and the ECO stage had nothing to
repair:

.. code-block:: text

   global_route slow: setup wns 24.3 ps, tns 0.0 ps, hold wns 21.7 ps, tns 0.0 ps
   routed slow: setup wns 6.1 ps, tns 0.0 ps, hold wns 19.5 ps, tns 0.0 ps
   routed fast: setup wns 189.8 ps, tns 0.0 ps, hold wns 10.2 ps, tns 0.0 ps
   eco: nothing to repair, routed database kept

The worst setup path is internal, from ``g_ingress[1].take_flow[0]`` into
the VOQ head registers, as in tile-09; the 20 ps margin held at global
route and routing took 18 ps of it.

The figures now also give ``port_ps``, the clock's arrival at the loads of
the clock port, which is the delay of the SDC's driving cell. The top
takes the tile's insertion from its pin as insertion less ``port_ps``:

.. code-block:: text

   final slow   insertion_mean_ps  300.1  skew_ps 62.9  registers 5076  port_ps  72.7
   final fast   insertion_mean_ps  171.4  skew_ps 34.5  registers 5076  port_ps  41.1

Views
-----

The first views of this run were written with an ideal clock. The port
budgets had left ``func.sdc`` for ``budget_second.sdc``, and the views
read only ``func.sdc``, whose call of ``at_mean_arrival`` had until then
propagated the clock as a side effect. Clock-to-output arcs came out
140 ps short at SS, and the top's first clock tree on them saw 176 ns of
hold violations at the stations (``cts_built slow: hold wns -159.7 ps``)
before it was stopped. ``views.tcl`` now sets the clock propagated; the
arc of ``link_out[0]`` at SS into the smallest load reads 376.7 ps
(tile-09: 396.6 ps).

Sign-off
--------

The full ``signoff run`` of tile-10 printed

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2957 s
   PASS  ir           2 of 2 items passed, 5069 s
   PASS  drc          3 of 3 items passed, 5236 s
   SIGNOFF PASS bargello_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and a run with ``--record`` of the checks that give the main figures wrote
them to ``signoff.csv``. The table compares sign-off's figures.

============================  =========  =========
Figure                        tile-09    tile-10
============================  =========  =========
Setup WNS, SS (ps)            +3.2       +10.7
Hold WNS, FF (ps)             +8.6       +10.2
Static drop VDD / VSS         0.454% /   0.365% /
                              0.305%     0.305%
Power (mW)                    79.5       79.5
Placed cells                  31,997     31,761
Cell area (um2)               4,470      4,447
Signal wire (um)              212,061    210,636
Router markers                0          0
============================  =========  =========

Standalone on the second budget, with sign-off's extraction (``make
fab-flat``'s tile runs), the spine-edge groups keep setup slacks of 11.7
(``link_in``) to 541.7 ps (``req_*``) at SS, func mode: the tile now uses
the time that the top leaves it, and the boundary table of ``fab-11.rst``
shows the flat figures.

``make tile-checks`` passed the scan shift (5,108 bits on four chains of
1,269), the four-state reset simulation, the SLVT share (19.6%) and the
insertion delay, and failed one item of the tile's own clock budget:

.. code-block:: text

   FAIL skew at slow 62.9 ps over 5076 registers (tile share 60 ps)

The tile's share of the 100 ps skew is 60 ps, so that the top keeps 40 ps
for balancing the tile pins against the spine. The tile's tree settings
are tile-09's, whose skew was 56.7 ps. The miss is listed in
``signoff/pending`` (``tile_skew_share``); the skew across tiles and spine
is judged at the top. The picture ``bargello_tile_routed_tile-10.png``
shows M2 to M6 (M6 on top).
