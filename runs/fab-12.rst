Run fab-12: the top on the second budget, routed to the end
===========================================================

Run fab-12 is run fab-11 (flow of commit 2bc1686 and later, routed tile of
run tile-10 on the second budget) started again from global placement,
since fab-11's placement had been made on the tile views written with an
ideal clock. The flow did not change between the two runs' stages from
global placement on; the Makefile now lists the tile views among the
placement stages' inputs, so the rerun started there by itself. The
router was left to finish every pass (fab-11's was stopped by hand).

Placement, tree and global route
--------------------------------

.. code-block:: text

   global_place   wns -321.6 ps  hold +40.5 ps (ideal clock)   37,600 cells
   detail_place   wns   -4.8 ps  hold +40.6 ps (ideal clock)   38,347 cells
   cts_fab: 985 fanout buffers moved to the median of their loads
   cts_fab: step 0, mean arrival tiles 442.2, free 411.0, gated 463.4 ps
   cts_fab: step 2, mean arrival tiles 467.6, free 456.4, gated 459.7 ps
   cts slow    spine mean 455.0   tiles mean 466.8 to 467.3   insertion 508.2   skew 92.0
   cts fast    spine mean 278.9   tiles mean 282.6 to 283.1   insertion 305.5   skew 55.8
   global_route slow: setup wns 12.2 ps, tns 0.0 ps, hold wns 28.7 ps
   global_route fast: setup wns 71.8 ps, tns 0.0 ps, hold wns  3.2 ps (0.84 derate on the tile views)
   global route: 1,329 slew misses, 2,174 buffers in 1,106 nets; no overflow; 42,121 cells

The spine's mean register latency now sits 12 ps before the tiles' at SS
and 4 ps before at FF (fab-11: 9.5 ps and 8.6 ps after), both within the
15 ps that the specification's clocking section aims at. The spine's own
spread (416 to 490 ps at SS) sets the skew of 92 ps after the tree, against
75 ps in fab-11.

Detailed routing
----------------

The router started at 07:21 with 12 threads. Its marker counts after each
of the first three passes were those below, beside fab-11's.

.. code-block:: text

   pass        0        1        2
   fab-11  26,741    9,644    9,671
   fab-12  29,281   11,939   11,689

The machine that held the run was replaced during pass 3, so fab-12's
routing, its ECO stage and its sign-off were lost with its build folder.
Nothing after global route was measured. The flow was not changed, and the
release run of ``make signoff`` (``release-1.rst``) builds the same top
again from a clean checkout.

Not run
-------

The ECO stage, the final database, the sign-off run, ``make fab-checks``
and ``make fab-flat`` did not run on fab-12.
