Run tile-01: first tile placement and the CI gate
=================================================

The first run of the tile through the team's flow, on the RTL as it stood
when ``bargello_tile`` first elaborated. Each stage was started by hand from
``flow/scripts``, ahead of the make targets.

Synthesis
---------

``read_slang`` stopped in ``memory_map`` on the receiver's deserializer
slices, which slang had turned into one memory written from sixteen gated
clocks::

   Not mapping memory \slice_q in module \tile_receiver$bargello_tile.g_egress[1].u_receiver
   (write clock 1 is incompatible with other clocks).
   ERROR: Assert `port.en == State::S1' failed in /.in/yosys/kernel/mem.cc:492.

Storage is in the register file macros, so synthesis now reads the RTL with
``--no-implicit-memories`` and every register array becomes flops. The cell
count per module at this first synthesis is given below.

========================  =========  =======  ========
Module                    Instances  Cells    um2
========================  =========  =======  ========
``tile_voq``              2          15,597   1,828.6
``tile_receiver``         2          3,160    483.7
``tile_sender``           2          2,946    570.3
``tile_ingress``          2          1,402    193.3
``tile_reassembler``      2          1,192    158.2
``tile_striper``          2          302      37.1
``clock_gate``            44         44       11.5
``bargello_tile`` (own)   1          103      14.2
Total, flat               1          24,762   3,297.3
========================  =========  =======  ========

Placement
---------

The outline came out at 93.3 x 116.1 um (51.6% of the core for synthesized
cells and macros). 5,259 flops were swapped for SDFH and stitched into four
chains. Global placement took 7 min 48 s.

.. code-block:: text

   place: wns 1.5 ps, tns 0.0 ps, hold -7.0 ps
   [INFO GPL-1005] Routability final weighted congestion: 1.1801

The limiting path starts at the granted flow register of input 1 and ends at
a head pointer of its VOQ linked lists (``g_ingress[1].take_flow[1]`` to
``g_ingress[1].u_voq.head[139]``), 24 cells deep and 938 ps long.

CI gate
-------

The first run of ``ci_checks.tcl`` on the placed database failed twice.

.. code-block:: text

   unconnected supply: place1828/VDD
   FAIL every supply pin on its net (1790 open)
   Warning: There are 5267 unclocked register/latch pins.
   FAIL func: check_setup finds no unconstrained endpoint, unclocked register or loop

The supply failure was real: buffers that timing-driven global placement
adds are not on the supply nets until ``global_connect`` runs again, which
the global and detailed placement stages now do. The ``check_setup`` failure
came from the check itself: ``with_output_to_variable`` runs its body in its
own scope, where the mode variable did not exist, so no SDC was read. The
mode now goes in by value, and the gate passes on later runs.

==========================  ==========  ==========
Item                        tile-01     tile-03
==========================  ==========  ==========
Open supply pins            1,790       0
``check_setup`` findings    17,127      0
SDC warnings, func / shift  0 / 0       0 / 0
==========================  ==========  ==========

Not checked in this run: port buffers (added from tile-02), congestion by
global routing, and the early sign-off run.
