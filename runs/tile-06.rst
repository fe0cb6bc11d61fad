Run tile-06: first clock tree, global route stopped at its gate
===============================================================

Run tile-06 took the tile-05 placement through the new ``cts`` and
``global_route`` stages. Detailed routing was not started, because the
global route stage refuses to go on with slow-corner setup below -20 ps.

Register file clocks
--------------------

The eight register files have 16 clock pins (``rclk``, ``wclk``) on the
clock port, each loading 25 fF. They are taken off before the tree is built.
A trial on a copy of the placement hung each pin on its nearest ungated leaf
net. The macros were then clocked about 100 ps after the receiver flops that
write them, so every write data pin missed the macros' 50 ps hold time::

   g_egress[1].u_queue_high.u_macro/wdata_in[30]   -61.4   slack (VIOLATED)
   [INFO RSZ-0032] Inserted 3218 hold buffers.

Each macro now gets a ``BUFx12`` of its own beside its clock pins, fed from
the tree three buffers above the flops of its nearest ungated leaf. The
figures below are after the tree and before timing repair, at placement
parasitics.

=============================  ===========  ===========
Figure                         Leaf hookup  Own buffer
=============================  ===========  ===========
Hold WNS, slow / fast (ps)     -58 / -63    -34 / -30
Hold TNS, fast (ps)            -23,977      -6,937
Register skew, slow (ps)       67           48
Hold buffers after repair      3,218        2,628
=============================  ===========  ===========

After repair the ``cts`` stage met setup by 14.5 ps at the slow corner and
hold by 19.6 ps (slow) and 8.2 ps (fast), with 34,272 cells. Of the hold
buffers, about 1,600 sit on scan shift paths into SI, which are timed with
``scan_en`` free, and 225 on macro inputs.

Global route
------------

The first global route had no overflow, but timing on its parasitics was
far from the placement estimate::

   global_route_first slow: setup wns -152.1 ps, tns -1393.0 ps
   global_route slow: setup wns -112.4 ps, tns -10496.4 ps, hold wns 10.5 ps
   global_route slow   insertion_min_ps  324.0  insertion_mean_ps  349.5  insertion_max_ps  508.8  skew_ps 184.8
   Error: global_route.tcl, 66 global_route: slow setup WNS -112.4 ps is below -20 ps, detailed routing not started

The late registers were the receiver deserializers of port 0, whose clock
gates and flops stand in the pin channel between the two output queue
macros. Their gated trunks carried the tree builder's double-spacing rule,
and the router took them out of the crowded channel and round the macros
along the south edge of the die::

   clkbuf_2_2__f_g_egress[0].u_receiver.g_plane[3].g_slice[2].slice_clk/Y (BUFx12_ASAP7_75t_L)  184.4  534.5

The incremental reroutes after repair left 28 gcells in that channel with
a vertical overflow of 48 tracks::

   violation type: Vertical congestion
   comment: capacity:21 usage:24 overflow:3
   bbox = (27.3600, 25.6500) - (27.9300, 26.2200) on Layer -

Hold repair on these late captures put two or three ``HB4xp67`` delay cells
on ``link_in`` inputs, which cost up to 250 ps of setup at the slow corner
once the incremental reroute had moved the trunks again. The tree is now
built with ``-apply_ndr none``, and the global route stage repairs setup
once more after hold. Hold repair also no longer counts paths from
``scan_en``, which both modes hold constant. The result is run tile-07.
