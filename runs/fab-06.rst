Run fab-06: fences with no buffer kept by the placer
====================================================

Run fab-06 placed the floorplan of run fab-04 (four quarter fences, the lane
between them) with ``-keep_resize_below_overflow 0`` on the global placement,
from a copy of ``global_place.tcl`` outside the repository. The timing-driven
passes reweighted the critical nets but kept no buffer, and placement
converged at iteration 1,658 with every fence in place:

.. code-block:: text

   [INFO GPL-0101]    Iter: 1572, overflow: 0.194, keep resizer changes at: 0, HPWL: 341297783
        1658 |   0.0983 |  3.377802e+05 |

Without the placer's buffers the long wires were bare at global placement
(-588.8 ps), and repair in the placement stage added 774 buffers in 249
nets. Two cells then found no legal site::

   [INFO DPL-0035]  u_spine.popped_count\[8\]$_DFF_P_
   [INFO DPL-0035]  u_spine.popped_count\[10\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

Both are flops of ``fab_spine`` itself, in no fence, which the placer had put
against the tile edge, for example ``popped_count[10]`` at (101.3, 54.4) um.
The strip between the tile's halo and the quarter fence is 1.16 um wide and
was full, and the lane lies 28 um away, beyond the legalizer's 27 um. The
quarter fences now stop 2.16 um short of the tile edges, so a free strip
runs along both sides of the spine too.

Timing repair had ended at -92.7 ps, on ``scan_in[0..3]`` into ``u_tile_3``
and the other far tiles:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -174.014 |   -14847.5 |     -647.5 |      9 | u_tile_3/scan_in[0]
    final |       0 |      51 |        0 |      0 |     0 |    +0.0% |  -92.721 |   -14383.0 |     -183.0 |      3 | u_tile_3/scan_in[0]

Such a path starts at the south-west corner with the top's budget of 500 ps
and ends at the head of a scan chain inside the tile, whose own budget for
``scan_in`` is 650 ps on the far side of the die. In the functional mode
``scan_en`` is held at 0, so the SI pins at the chain heads are deselected
and the path carries no data. The top's ``func.sdc`` now gives ``scan_in*``
a setup false path with that reason, and keeps their hold checks. Shift
mode times them at 200 MHz.
