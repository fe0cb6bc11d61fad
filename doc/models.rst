=============================
Bargello-FAB protocol models
=============================

Cells of one flow leave Bargello-FAB in the order they arrived only if striping, the take
of partial stripes with its pointer reset, the count FIFOs and the reassembler agree on
every stripe. Two Murphi models check this agreement before the RTL that implements it is
trusted. The message model follows each stripe through the fabric as a chain of messages
and lets them interleave freely. The pipeline model steps the tile and spine registers
around the grant one clock at a time. Both are in ``model/murphi`` and are checked with
Rumur (Debian package ``rumur``). ``make model`` builds and runs them.

1. Message model
================

``bargello_messages.m`` holds the ingress tiles, the spine and the egress tiles of two
inputs and two outputs. Each input has four cell slots and per-plane lists for each
output. Each output has two stripe slots, a count FIFO and a reassembler with one egress
credit. A rule is one message or one step of a unit, and any enabled rule may fire next.

1.1 Messages
------------

The rules and the messages they stand for are listed below.

=================  =================================================================
Rule               Event
=================  =================================================================
``arrive``         A cell is appended to the list of plane ``pointer`` of its flow
``match``          The spine grants any matching of the flows that hold cells, on
                   outputs with fewer than two stripes in flight
``take``           The input takes min(4, n) cells from planes 0 upward, resets the
                   pointer when it takes fewer than four, and reports the count
``served``         The spine pushes the reported count into the output's count FIFO
``send``           The sender reads the stripe onto the plane links and frees its
                   cell slots
``land``           The receiver writes the stripe into its next stripe slot
``start``          The reassembler takes and pops the head count
``read``           One cell leaves on one egress credit; after the last one the
                   stripe slot is released
``egress credit``  The downstream peer returns a credit
=================  =================================================================

A message that the receiving state does not expect stops the run with an error. Examples
are a grant for an empty flow, a report from an input that was not granted, a stripe
written into a stripe slot that is still in use, a pop of an empty count FIFO and a read
of a plane that holds no cell.

1.2 Properties
--------------

The invariants and the checks made in the rules are listed below.

========================  ============================================================
Property                  Check
========================  ============================================================
Cell slot ownership       Every used cell slot is held by exactly one list entry or
                          sender entry, and a free one by none
Stripe slot ownership     The slots from the read pointer onward are in use, all
                          others are free, and only the slot being read is READING
In-flight count           The spine's count equals the grants, senders, link stripes
                          and stripe slots of the output
One count per stripe      Each stripe past its report has exactly one count queued
Data and order            Every cell read is the next sequence number of its flow
Exactly once              When the fabric is empty, every flow delivered all it sent
Own count                 The count taken at ``start`` equals the stripe's cells
No deadlock               Some rule can fire in every state unless the fabric is
                          empty with all cells sent (``--deadlock-detection stuck``)
Drains                    From every state a state with the fabric empty is
                          reachable (``liveness``)
========================  ============================================================

2. Pipeline model
=================

``bargello_pipeline.m`` has one rule, ``clock``, for one rising edge. Its parameters are
the inputs of that cycle: a cell append per flow and an egress credit returned per
output. Flow 0 runs from input 0 to output 0 and flow 1 from input 1 to output 1, and the
two outputs share one count FIFO macro as the two outputs of a tile do. The model holds
the slot phase, the list tables (head, tail and next per plane), striping pointers,
request and snapshot registers, the grant register, the captured and sending stripes,
``served``, the spine's in-flight counts, the count FIFO with its two registers per
output, the macro, its shared read port, its write port and skid buffer, the ``cnt_pop``
and ``slot_release`` registers, the tile's count register, the stripe slots and the
reassembler at word level.

2.1 Cycle schedule
------------------

The events are placed at the phases below, numbered from phase 0 of the grant slot S, so
that phases 16 and up fall in slot S + 1.

==================================================  ==========================
Event                                               Phase
==================================================  ==========================
Snapshot of the request registers                   15 of slot S - 1
Grant at the tile port, in-flight count raised      10
Take, pointer reset and same-cycle append           11
``served`` at the port                              12
Count pushed by the spine                           13
Count at the FIFO output, when it bypasses          14
``rx_start``, stripe slot claimed                   16
Cell slots of the stripe returned together          27
Plane p word w written at the receiver              21 + p + 4w
``stripe_arrived`` (plane 0 word 3 written)         33
Stripe counted as arrived by the reassembler        34
First read of the stripe, at the earliest           35
==================================================  ==========================

The RTL frees each cell slot of a stripe as the sender reads the cell's last word, plane
p's in phase 26 + p (plane 3's in phase 29). The model returns all of them in phase 27,
so it frees planes 2 and 3 up to two cycles earlier than the RTL. A stripe that reused
one of those slots inside that window would pass in the model. The model does not rule
this out, and the testbench's slot checks cover it only as far as its runs reach.

A read of plane p word w comes at phase 35 + 4p + w at the earliest, at least five cycles
after its write, so the model marks a stripe readable from phase 34 and does not track the
later words.

2.2 Count path
--------------

The reassembler decides a pop one cycle before its ``cnt_pop`` pulse. With the pulse at
the port in cycle c, the pop reaches the spine's pop register in c + 1 and the FIFO
output in c + 2, so the tile's count register holds the next head in c + 3. The tile
ignores its count register in cycles c to c + 2. A stripe of one cell takes four cycles
from the decision, so the next stripe can start in c + 3, the first cycle in which its
count is in the register. The model asserts that a stripe that has arrived and holds a
credit never waits for its count.

A count pushed by the spine goes straight into the count registers only when the macro
holds none of that output's counts and no macro read is pending, because it would
otherwise pass older counts. Any other push is written into the macro. When both outputs
write the macro in one cycle, the second count waits one cycle in the skid buffer. A
macro read refills the registers when they hold fewer than two counts, and output 0 wins
the read port when both need it.

2.3 Properties
--------------

The pipeline model checks cell slot ownership through the next table, stripe slot
ownership, the in-flight limit, order and exactly-once delivery as in section 1.2. It
further asserts that the count used at each start carries the first cell of that same
stripe and equals its cells, and that no stripe waits for its count. The clock always has
a next state, so the model does not check deadlock.

3. Model sizes
==============

Each model is cut to the smallest size at which requests collide. The sizes are given
below against the design.

==========================  ===========  ========================  ======================
Item                        Design       Message model             Pipeline model
==========================  ===========  ========================  ======================
Inputs, outputs             8, 8         2, 2                      2, 2 (one pair)
Flows                       64           3                         2
Cells per flow              open         5, 2, 1                   4 and 2 (load 0),
                                                                   3 and 3 (load 1)
Cell slots per input        32           4                         4
Stripe slots per output     4            2                         3
Macro words per output      32           none                      2
Egress credits held         up to 255    1                         1
==========================  ===========  ========================  ======================

The pipeline model runs at two loads because one load of 4 and 3 cells, which covers both,
took 512 s on 23.3 million states. Load 0
reaches a full stripe after a partial one. Load 1 queues three stripes at each output,
which is the least that fills both count registers of both outputs and sends two counts
to the macro in one cycle.

4. Decisions
============

The following points were settled while writing the models. The specification takes
them as stated here.

1. The message model lets the spine choose any matching of the flows that hold cells.
   Ordering must hold whatever the matcher picks, so its priorities, weights and ages
   are left out. The pipeline model grants every request, as the matcher does when the
   two flows share neither an input nor an output.
2. A slot's match follows the previous slot's takes, reports and sends, and a stripe
   leaves its input only after its report. Both follow from the slot schedule (report in
   phase 12, first word in phase 16, next snapshot in phase 15).
3. A take of four cells leaves the striping pointer alone. Because every stripe starts in
   plane 0, four cells taken from planes 0 to 3 leave the flow aligned.
4. The request registers must show the result of a take in phase 11 by the snapshot in
   phase 15. A take later than phase 14 lets the snapshot see cells that are already
   granted, and the next grant finds the flow empty.
5. A cell slot is returned when the sender reads the cell's last beat. The RTL returns
   plane p's in phase 26 + p, and the pipeline model returns a stripe's cell slots
   together in phase 27.
6. The count FIFO bypass into the registers is allowed only with no count of that output
   in the macro and no macro read pending.
7. The tile ignores its count register in the cycle of its ``cnt_pop`` pulse and the two
   cycles after it. A one-cell stripe then leaves no slack between the next head and the
   next start.
8. The reassembler frees a stripe slot locally at the stripe's last read. The spine
   registers ``slot_release`` and lowers the in-flight count one cycle later.
9. The egress peer holds its credits at reset and returns them in any cycle, so the
   tile's credit count starts at zero.

5. Fault variants
=================

Each model has a constant ``FAULT`` that selects one faulty variant. ``make model`` runs
every variant and requires it to fail with its own error. The variants, the error each
gives and its counterexample are listed below.

===========================  ===================================  ===========================
Variant                      Error                                Counterexample
===========================  ===================================  ===========================
Message 1, release at pop    Stripe written into a stripe slot    Input 0 sends two one-cell
(``slot_release`` merged     still in use                         stripes to output 0. The
into ``cnt_pop``)                                                 first starts but is not
                                                                  yet read, the spine counts
                                                                  one in flight and grants
                                                                  input 1, whose stripe
                                                                  lands in the first slot
                                                                  (20 steps)
Message 2, no pointer reset  Stripe misses a cell below its       One cell is taken alone,
                             count                                the next joins plane 1,
                                                                  and the next take finds
                                                                  plane 0 empty (9 steps)
Message 3, spine pushes its  Count used is not the stripe's own   The snapshot sees one
snapshot count                                                    cell, a second arrives
                                                                  before the take, the input
                                                                  sends two and the FIFO
                                                                  holds 1 (9 steps)
Message 4, egress credits    Deadlock                             Output 0 reads one cell,
lost                                                              its credit never returns,
                                                                  and every stripe and input
                                                                  stalls (21 steps)
Pipeline 1, capture in       Flow holds cells but none in plane   Flow 1 holds one cell, is
phase 14 (count fixed at                                          granted, and a second
the grant)                                                        cell is appended in
                                                                  phase 13 into plane 1. The
                                                                  capture resets the pointer,
                                                                  and the next take finds
                                                                  plane 0 empty (45 cycles)
Pipeline 2, pop at the end   Count used is not the stripe's own   Flow 1 sends two one-cell
of a stripe, count                                                stripes in consecutive
register trusted                                                  slots. The first waits for
                                                                  a credit and is popped at
                                                                  its last read, and the
                                                                  second starts in the next
                                                                  cycle on the first one's
                                                                  count (68 cycles)
Pipeline 3, no skid buffer   Count not in the tile when its       Both flows send three
                             stripe can start                     one-cell stripes in the
                                                                  same slots while credits
                                                                  are held. The third counts
                                                                  of both outputs meet at the
                                                                  macro write port, the one
                                                                  for output 1 is lost, and
                                                                  its third stripe finds no
                                                                  count (about 85 cycles)
===========================  ===================================  ===========================

With the capture moved to phase 15 instead of 14, the same variant fails earlier with a
grant for an empty flow, as decision 4 says. Message variant 4 is a fault of the peer
rather than of the design. It is kept to show that the deadlock check fires.

6. Results
==========

The runs of ``make model`` on the correct models are listed below (Rumur 2025.02.02, four
threads, verifier compiled with ``cc -std=c11 -O2 -mcx16``).

=============================  ===========  =============  ========  =========
Run                            States       Rules fired    Time      Verdict
=============================  ===========  =============  ========  =========
``messages``                   1,481,491    5,058,550      96 s      No error
``pipeline_load0``             5,087,423    17,890,865     97 s      No error
``pipeline_load1``             6,437,590    22,860,793     130 s     No error
=============================  ===========  =============  ========  =========

The message model's time includes its liveness pass. The fault variants run with one
thread, which gives the shortest trace, except pipeline variant 3, which takes four. The
whole target takes about 12 minutes.

The correct protocol showed no error at either level. The models found the following
points, which are now part of the decisions in section 4. A take after phase 14 breaks
the next snapshot. The count FIFO's bypass must wait for the macro to drain. A one-cell
stripe leaves no slack on the count path. The skid buffer is reached only when both
outputs of a pair hold three queued stripes, that is, only under an egress credit stall.

7. Limits
=========

The models leave out the following, which the testbench covers:

- the matcher's passes, weights, ages and timeout, and more than two ports;
- the ingress beats and credit loop, reset and ``fab_ready``, and the register port;
- cell contents other than a sequence number per flow;
- in the pipeline model, two inputs sending to one output (the message model covers it),
  the beat-level reads of the sender, the word-level writes of the receiver (section
  2.1), and deadlock;
- in the pipeline model, appends at the port's rate, since an append may come in any
  cycle and so more often than ingress allows;
- more than one egress credit, more than two or three stripe slots, and more than two
  counts in the macro per output.

Rumur's liveness pass did not finish within ten minutes on an earlier version of the
pipeline model with 4.6 million states, so deadlock is checked in the message model
alone.
