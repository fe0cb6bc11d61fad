Run tile-02: scan enable left free in timing repair
===================================================

Global routing of the tile-02 placement showed the scan enable as one net
from its port buffer to every scan flop::

   [WARNING GRT-0281] Net net1681 has a large fanout of 5264 terminals.

Both modes hold ``scan_en`` constant by case analysis, and ``repair_design``
leaves constant nets alone, so the net got no buffer tree. The first fix
removed the case analysis for the whole detailed placement stage. Timing then
included every path from the ``scan_en`` port, with its 650 ps external
budget, through the new tree to the SE pins of all scan flops at 1 GHz:

.. code-block:: text

   place: wns -48.6 ps, tns -59228.5 ps, hold 32.6 ps

These paths do not exist in either sign-off mode (``scan_en`` is 0 in
``func`` and 1 in ``shift``), so repair spent its effort on them. The stage
now frees ``scan_en`` and ``test_mode`` only while ``repair_design`` builds
the buffer trees, and holds them at 0 again for ``repair_timing`` and the
report.

===================  ===========  ==========
Figure               tile-02      tile-03
===================  ===========  ==========
WNS                  -48.6 ps     +5.5 ps
TNS                  -59,228 ps   0 ps
Hold (ideal clock)   32.6 ps      35.4 ps
Placed cells         30,047       30,360
Area with macros     6,048 um2    6,067 um2
===================  ===========  ==========

Global routing of the tile-02 placement (M2 to M6, 0.25 adjustment) had no
overflow, 28.8% of the resources in use and 242,534 um of wire::

   Total          1159451        334269           28.83%             0 /  0 /  0

The RTL changed between the two runs (``tile_voq.sv``), so the gain is not
from the fix alone. Shift-mode timing was not reported in either run.
