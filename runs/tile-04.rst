Run tile-04: floorplan check and early sign-off
===============================================

Run tile-04 placed the RTL of a later landing with the same scripts as
tile-03. It met setup at placement within 2 ps, and it was the first run
held to the floorplan and scan targets and to the early sign-off checks.

.. code-block:: text

   place: wns -1.5 ps, tns -1.5 ps, hold 35.2 ps

The limiting path again starts at a granted flow register and now ends in
the sender (``g_ingress[0].take_flow[1]`` to
``g_ingress[0].u_sender.stripe_cells[1]``).

Floorplan check
---------------

``scripts/check_floorplan.tcl`` failed on the pin plan::

   FAIL port streams west by slice, spine ports east ({link_in[128]} {link_in[129]} ...)
   check_floorplan: bargello_tile, 1 failed

The pin region for the links of port 1 began at 45% of the east edge, so its
lowest links sat in port 0's half of the tile. The regions now split at the
middle (2 to 48% and 52 to 85% of the core height). Every other target
passed: 51.6% utilization of synthesized cells and macros against the plan's
52%, a 1 um halo free of rows and cells at all eight macros, each macro's
pins on the side of the logic it connects to, the clock pin at the north end
of the east edge, and four chains of 1,273 flops covering all 5,092 scan
flops.

The check was also run on a copy of the settings with signals up to M7, and
failed as it should::

   FAIL settings: signals up to M7
   check_floorplan: bargello_tile, 2 failed

Early sign-off
--------------

``signoff run --early`` was run on the placed database with a trial
configuration outside the repository. The tile's limits hold only its clock,
so the first attempt failed every port item (``no [[timing.port]] gives
input_ns``). With entries for the tile budgets (ingress 500 ps, egress
450 ps, all other ports 650 ps in ``func``, 2,000 ps in ``shift``,
``BUFx2_ASAP7_75t_R`` and 5 fF) in that configuration, every early check
passed::

   PASS  placement    2 of 2 items passed, 10 s
   PASS  exceptions   3 of 3 items passed, 88 s
   PASS  constrained  19 of 19 items passed, 89 s
   PASS  sdc          20 of 20 items passed, 91 s
   SIGNOFF PARTIAL bargello_tile (not signed off): 5 passed; ...

==================================  =====================
Check                               Result
==================================  =====================
Floorplan and scan targets          1 failed, fixed
Early sign-off, no tile budgets     sdc failed
Early sign-off, with tile budgets   PARTIAL, all passed
CI gate                             passed
==================================  =====================

The fixed pin regions take effect from the next run and were not yet
checked here.
