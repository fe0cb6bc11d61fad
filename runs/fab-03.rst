Run fab-03: exclusive quarter fences and timing-driven buffers
==============================================================

Run fab-03 kept only the four quarter fences of the spine and the lane
between them, on a fresh synthesis of the spine (the matcher had changed).
Global placement again ran well until the second timing-driven pass, which
added 485 buffers, and then lost the cells outside the fences:

.. code-block:: text

   [INFO GPL-0108] Timing-driven: repair_design, gpl delta gcells: 485 (+1.64%)
        1120 |   0.3262 |  3.746852e+05 |   -0.46% |  2.04e-06 |
        1130 |   0.2710 |  4.156810e+05 |  +10.94% |  3.00e-06 |
        1300 |   0.6497 |  5.717974e+06 |  +11.44% |  1.01e-03 |
        1410 |   0.6111 |  5.413367e+06 |   +7.41% |  4.55e-02 |

In runs fab-02 and fab-03 the first pass removed about 975 cells and the
second added buffers, and in both the unfenced cells diverged after the
second. Run fab-01 converged, but its placement log was overwritten by the
next run, so the size of its second pass is not known. The buffers are born on nets of fenced cells, often
inside a fence. An exclusive fence is blocked ground for every cell outside
its group, so the placer drives each new buffer out of it while the buffer's
nets pull it back, and the penalty grew from 2e-06 to 4.6e-02 without the
overflow falling. The matcher and the register block, unfenced in this run,
were pulled apart with them. The run was stopped at iteration 1,410.

Run fab-04 makes the quarter fences inclusive. Their own cells must still
stay inside, but other cells may be placed there, so a buffer born inside a
fence can stay where it is.

==============================  ===========  ===========  ===========
Figure                          fab-01       fab-02       fab-03
==============================  ===========  ===========  ===========
Spine fences                    6, no lane   6, lane      4, lane
Second timing-driven pass       not kept     +275         +485
Global placement                converged    diverged     diverged
==============================  ===========  ===========  ===========
