Run fab-04: inclusive fences, and a reference without fences
============================================================

Run fab-04 repeated run fab-03 with the quarter fences made inclusive. The
global placer took no notice of the region type. Its log matches run
fab-03's digit for digit up to the second timing-driven pass, where it was
stopped:

.. code-block:: text

   [INFO GPL-0101]    Iter: 1122, overflow: 0.193, keep resizer changes at: 1, HPWL: 374492968
        1120 |   0.3262 |  3.746852e+05 |   -0.46% |  2.04e-06 |

Run fab-05 placed the same netlist with no fence at all, as a reference, on
three threads beside fab-04. Global placement converged at iteration 722,
and the run from synthesis to legal placement took 15 minutes. The fenced
runs had spent over 20 minutes in global placement alone, most of it in
routability passes that ran to their limit. It met the timing target at
placement (-39.7 ps against -50 ps), but the floorplan check failed on it as
expected::

   FAIL station registers beside the tile of their input (1024 found, 28 astray ...)
   FAIL register block at the south end (723 registers, 119 above 49.7 um)
   check_floorplan_fab: 6 failed

The other four failures are the missing fences. Left to itself the placer
keeps most station registers beside their tile but not all, and spreads
the register block north along the spine.

The fenced flow therefore needs the timing-driven passes to keep no buffer,
which ``global_placement -keep_resize_below_overflow 0`` does while still
reweighting the critical nets. Runs fab-06 to fab-08 used it from a
copy of ``global_place.tcl`` outside the repository. The shared script has
since taken ``place_options`` from the level's settings, and
``flow/bargello_fab.tcl`` sets the option there.

==============================  ============  ============
Figure                          fab-04        fab-05
==============================  ============  ============
Spine fences                    4 inclusive   none
Global placement                diverged      converged
WNS at placement                not reached   -39.7 ps
TNS at placement                not reached   -54.6 ps
Hold at placement (ideal)       not reached   +13.4 ps
Floorplan check                 not reached   6 failed
==============================  ============  ============
