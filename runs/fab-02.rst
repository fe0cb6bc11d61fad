Run fab-02: matcher and register fences dropped
===============================================

Run fab-02 added the free lane of run fab-01 to all six spine fences. The
fenced regions converged, but the cells outside every fence did not. After
the second timing-driven pass, which added 275 buffers, the overflow of the
unfenced cells stayed between 0.55 and 0.73 while their wire length grew
sixfold:

.. code-block:: text

   [INFO GPL-0101]    Iter: 740, overflow: 0.194, keep resizer changes at: 1, HPWL: 356690201
   Iteration | Overflow |     HPWL (um) |  HPWL(%) |   Penalty | Group
         776 |   0.0985 |  4.224303e+05 |          |  4.39e-05 | quarter_3
        1040 |   0.5578 |  2.351660e+06 |   -1.10% |  1.13e+00 |

The new buffers are in no fence and were born on the station nets inside
the matcher and register fences. The placer can move them only into the
lane, the gaps between fences and the channels round the tiles, so they
crowded there. The run was stopped at iteration 1,040.

The matcher and the register block need no fence. The quarter fences leave
them a band at the die centre and one at the south end, 60 um wide, and
those bands also take the buffers of the long station nets. Run fab-03 keeps
only the four quarter fences and the lane between them.

Nothing later than global placement was reached, so no figure of this run
enters the table.
