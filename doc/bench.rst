===============================
Bargello-FAB testbench
===============================

The testbench ``bargello_tb`` drives all eight ports of ``bargello_fab`` and judges the
fabric from its ports alone. The same bench serves both sign-off levels. At the tile level it
runs on the top's RTL with ``dut.u_tile_0`` named as the tile under test, so every copy of the
tile is exercised. Its sources are ``tb/bargello_tb_pkg.sv`` (peer models, scoreboard and
match model) and ``tb/bargello_tb.sv`` (the fabric, the cycle process and the runs).

1. Structure
============

Every input is driven and every output sampled at the falling edge of ``clk``, so the fabric
sees each input for a whole cycle and the bench reads settled outputs in RTL and in
zero-delay netlists alike. The units of the bench are listed below.

======================  =====================================================================
Unit                    Function
======================  =====================================================================
Ingress peer (8)        Sends queued cells on credits, holds its count at zero while
                        ``fab_ready`` is low, and checks that no more than 32 credits are
                        returned beyond the cells it has sent
Egress peer (8)         Checks the stream rules, returns credits from a pool after a delay,
                        and can keep every return until the run gives credits back
Scoreboard              Checks that every cell leaves exactly once, intact, at the port in
                        its header and in order within its flow
Match model             Replays the match of the specification for requests that stand in
                        one snapshot and predicts the order at every output, and gives the
                        stripes that each flow of a set receives in 64 slots while every
                        flow stays backlogged and aged. Urgent aged requests are ordered
                        by the start of their wait
Register driver         Issues requests, checks that ``reg_ack`` comes exactly two cycles
                        later and that ``reg_rdata`` is zero in every other cycle
======================  =====================================================================

Every run ends by returning all held credits and draining the fabric. It then checks that
each input holds exactly 32 ingress credits, that ``CELLS_IN`` and ``CELLS_OUT`` equal the
cells accepted and delivered since the last reset, and prints ``FIGURE cycles``. A watchdog
stops a run that exceeds its cycle limit.

The bench times ``rst_n`` against the rising edges of ``clk``, which it counts also while
the clock is held low. After every fall of ``rst_n``, ``fab_ready`` must be low from the
first rising edge and must rise at most 12 rising edges after ``rst_n`` rises. The peers
accept ``egrP_valid`` and ``ingP_credit`` with ``fab_ready`` low only in the first two
cycles after that first edge (Bargello-FAB interface, section 3). The clock can be held
low and restarts on its own grid.

The directed runs place cells on the slot grid. The first cycle with ``fab_ready`` high is
phase 3 of slot 0, and a cell whose first beat is at the port in cycle c is appended to its
flow in cycle c + 5 (Bargello-FAB reference model, section 1). A take of input i is seen
from the ports as a step of ``CELLS_IN[i]`` by its ``served_count``. The bench polls that
register every few cycles, which resolves every take because two takes of one input are a
slot apart.

2. Runs
=======

The runs are listed below in the order of the configuration. Each run also makes the
checks of section 1.

.. list-table::
   :header-rows: 1
   :widths: 12 32 38 18

   * - Run
     - Stimulus
     - Checks
     - Figures
   * - ``workload``
     - Uniform random destinations at 90% of line rate on every port for 12,000 cycles
     - Order and integrity, no cell lost
     - ``throughput_gbps``, ``ingress_stall_cycles``
   * - ``latency``
     - One full stripe into an empty fabric at each of the 16 slot phases
     - Delivery within 150 cycles
     - ``stripe_latency_cycles``, ``stripe_last_cell_cycles``
   * - ``reset``
     - Power-up with ``clk`` held low (section 2.3). Four egress credits in the first four
       cycles after power-up with five cells queued per output. Traffic, then a reset in
       mid-traffic with the peers running and pushing junk, a register read and four
       credits in the first cycles after ``fab_ready`` rises, then traffic again. Then a
       one-cycle pulse of ``rst_n`` at each of the 16 slot phases, with traffic on every
       port before and after it. Then a pulse between two rising edges at each slot phase
       and eight pulses with ``clk`` stopped, each followed by a credit hold
     - Exactly four cells per output on the four credits, both times. ``fab_ready`` timing,
       ``TIMEOUT`` back to 16, ``SLOTS`` restarted, nothing driven or counted while down.
       Every cell after a pulse intact. After power-up and each later pulse, every register
       at its reset value before any cell, and credits and counters exact after the drain
     - ``ready_rise_edges``
   * - ``race``
     - Take trials: a flow holds one cell when it is matched and a second cell is appended
       in each phase from 8 to 18 of the grant slot, two lanes. Then eight lanes of two
       cells and three more after a gap of 0 to 39 cycles, over every slot phase, idle and
       with aged stripes. Then partial trials on every input and output: one input sends
       one cell and another two cells to the same output, all appended in the slot before
       the match, the single cell in phases 12 to 15
     - ``CELLS_IN`` steps of 2, 2 for an append by phase 10 and 1, 1, 2 from phase 11.
       ``MATCH`` counters rise once per take. Cells of one stripe leave in consecutive
       cycles. Order per flow. The pair leaves before the single cell
     - none
   * - ``count``
     - Short and full stripes to outputs 2 and 3 in both orders over slot phases and
       spacings. Then, with egress credits held: a one-cell and a four-cell stripe to
       output 2 in consecutive slots, both orders, and three and four one-cell stripes to
       outputs 2 and 3 in the same slots, released one credit per cycle
     - Takes of 1 and 4. Stripe order at output 2. Every cell of the held stripes leaves
       in consecutive cycles, so no stripe waits for its count
     - none
   * - ``trickle``
     - Seven inputs trickle single cells to output 3 while input 1 streams full stripes to
       it, at ``TIMEOUT`` 0, 1 and 255. Then the aged triples and sets of section 2.4
     - Every cell's wait below 16 x (timeout + 69) cycles, no input stalled for longer.
       In the triples and sets, every cell's wait in its flow below 16 x (timeout + 72)
       cycles
     - ``r4_wait_cycles_timeout0``, ``r4_wait_cycles_timeout1``,
       ``r4_wait_cycles_timeout255``
   * - ``backpressure``
     - Six full stripes per output on one to four credits, then one credit at a time.
       Random credit delays, 255 credits in advance on output 6. Release trial: four
       two-cell stripes fill output 0's stripe slots with no credit, input 1 waits with a
       fifth, and one credit starts the first stripe
     - Cells delivered equal the credits. Input 1 is not granted while the first stripe
       is stalled after one cell, and is granted within four slots of its last cell. Stripe
       order at output 0
     - none
   * - ``pattern``
     - Repeating destinations 0 to 7, staggered and aligned over the inputs
     - Order per flow
     - ``r1_stall_cycles``
   * - ``registers``
     - Every register, unmapped and read-only addresses, writes of ``TIMEOUT`` during
       traffic, with noise on idle bus and stream lines. Then 44 trials of a ``TIMEOUT``
       write around a slot start (section 2.2)
     - Reset values, stored values, ``SLOTS`` rate, ``MATCH`` counters against stripes
       seen at egress, ``CELLS_IN`` never falling. The slot in which the lone cell of each
       timeout trial is taken, and ``MATCH_AGED`` one higher
     - none
   * - ``match``
     - 48 snapshot trials with every output masked and then released in one slot: ties,
       few inputs, deep flows, random weights and partial stripes, aged and reloaded flows.
       Then 64 accept trials, each with one input holding a full stripe for every output,
       released at the start of an accept group, and 16 urgent trials with one aged cell
       in every flow (section 2.1)
     - Order at every output equals the match model for one first slot number modulo 64
       that keeps its offset from ``SLOTS`` (section 2.1), and the ``MATCH`` counters agree.
       In the accept trials, the order in which the outputs start their stripes. Every
       urgent tie of two inputs at an output and of two outputs at an input decided both
       ways by the wait order
     - none
   * - ``aging``
     - Flows held past the maximum age and past the stamp range, reuse of cell slots, and
       partial stripes that only their age can serve at ``TIMEOUT`` 128 and 255. Then two
       lone aged cells behind an output that its egress peer masks in two slots of every
       64 (section 2.5)
     - Order as in ``match``. Each aged stripe leaves between timeout and timeout + 8
       slots, ``MATCH_AGED`` rises by 12. Each lone cell leaves within the bound of
       section 2.5, and the output is granted in every slot but the two masked ones
     - none
   * - ``reuse``
     - Every output masked while each input fills its 32 cell slots in a fixed order, held
       for 260 slots at ``TIMEOUT`` 255. Two steps each free cell slot 19 and then 2 on
       every input and send a fifth cell to a held stripe's flow, which takes that slot.
       Then the aging trials at ``TIMEOUT`` 128 for every output, each with the input of
       its number and the next three as the late inputs
     - Each step raises ``MATCH_AGED`` by 16 and ``MATCH_PARTIAL`` by 8 and
       ``MATCH_FULL`` not at all, so the fifth cells are matched as young. Aging checks as
       in ``aging``
     - none
   * - All
     - Peers obey ``fab_ready`` and the credit rules
     - Section 1
     - ``cycles``

2.1 Match order
---------------

The match model follows the Bargello-FAB specification, section 3. In the match of slot n,
output d prefers input (r + d) mod 8 and input i prefers output (q + i) mod 8, with
r = n mod 8 and q = (n / 8 rounded down) mod 8, so the orders of a slot repeat every 64
slots. Each trial of ``match`` is fitted with the number of its first slot modulo 64, and
all 48 trials of the run must fit with one offset from the ``SLOTS`` read that precedes
their release. The offset found is one slot.

The order at each output cannot show the accept order, because it is decided between
stripes bound for different outputs. The accept trials of ``match`` check it across the
outputs. In each trial one input holds one full stripe for every output and no other input
holds cells, so all eight outputs grant it with equal keys and its accept order alone picks
one stripe in each slot. The release is held until the first slot is a multiple of 8, found
from the offset above, so the eight takes share one value of q and the stripes must start
at the outputs (q + i) mod 8, (q + i + 1) mod 8 and so on, 16 cycles apart. The trials cover
every input in every accept group, 64 trials in about 50,000 cycles. The model records each
tie that the accept order decides, and the run fails unless every input has preferred each
output over each other output at least once, so every pair is decided in both directions.

The model follows the aged order of the Bargello-FAB specification, section 3. A wait
starts with the first snapshot that sees the flow aged and again with the snapshot that
ends each slot in which the flow is matched, while it stays aged. The request turns urgent
(key 17) with the second snapshot of its wait that ends a slot 63 modulo 64. Urgent
requests are ordered by the start of their wait, then by the lower input number at an
output and the lower output number at an input, and every other tie follows the rotation.
In ``match``, ``aging`` and ``reuse`` the aged flows of a trial age during the hold, each in
the slot in which its first cell reaches the timeout. The model takes the first wait of
each flow from the slot of that cell's append and counts the slots 63 modulo 64 up to the
release, whose first slot it places nearest to the slot of the release. The accept trials
record only the ties that the rotation decides.

The urgent trials at the end of ``match`` judge the wait order at ``TIMEOUT`` 2. In each
trial every flow holds one cell. One input leads and sends its eight cells one slot apart
in a chosen order of its outputs. The other inputs send theirs in the next eight slots,
placed by a Latin square, so no two waits at one output or at one input start in the same
slot. The outputs stay masked until the model finds every flow urgent with each wait
counted as if it had started two slots late, which keeps the release clear of a slot of
doubt in the offset from ``SLOTS``. Every output then grants the lead input while it holds
a cell there, so the lead accepts its outputs in the order of their waits, and the other
inputs meet in urgent ties at the outputs. Each input leads twice, the second time with
the reverse order. The order at every output is checked as in the other trials. The model
records every urgent tie that the wait order decides, with the two waits started in
different slots and the winner matched in that iteration. The run fails unless every
output has preferred each input over each other input, and every input each output over
each other output, at least once. A trial lasts about 128 slots, because a wait turns
urgent only at the second slot 63 modulo 64 after it starts.

2.2 Timeout changes
-------------------

A write of ``TIMEOUT`` requested in cycle c takes effect at the edge that ends cycle c + 1,
and the new value applies from the first slot that starts after that edge, which is the
first slot that starts in cycle c + 3 or later. A head stripe that is already aged stays
aged (Bargello-FAB interface, sections 6 and 8).

The trials of ``registers`` use output 7. Input 2 sends it one cell every four cycles,
appended in phases 3, 7, 11 and 15, so every snapshot holds a full stripe of that flow and
output 7 is matched to input 2 in every slot. Input 5 sends a lone cell whose last beat is
in phase 3 of slot k, so its head stripe is j slots old at the start of slot k + j and can
win output 7 only as aged. The bench finds the first slot a in which the age reaches the
timeout that applies in that slot. The cell must be taken in slot a + 1, which the bench
sees as the step of ``CELLS_IN[5]``, and ``MATCH_AGED`` must rise by one. The table below
gives the expected slots of the two sweeps, with S the first cycle of the slot named.

=================  ===============  =============================  ==============
Sweep              Slot of S        Request cycle c                Cell taken in
=================  ===============  =============================  ==============
4 to 8 (raise)     k + 4            S - 20 to S - 3                k + 9
                                    S - 2 to S + 2                 k + 5
8 to 4 (lower)     k + 6            S - 18 to S - 3                k + 7
                                    S - 2 to S + 2                 k + 8
=================  ===============  =============================  ==============

2.3 Reset
---------

A low pulse of ``rst_n`` of any length is a full reset, also one that no rising edge of
``clk`` samples and one applied while ``clk`` is stopped (Bargello-FAB interface, section
3). The ``reset`` run powers up with ``clk`` held low. ``rst_n`` is low for three cycles'
time, high for two, low for 0.5 ns and high again two cycles' time before the first edge.
Later in the run the pulses below follow traffic that is stopped at the ingress ports just
before them, with ``TIMEOUT`` written to 5.

==================  ==================================================  ==============
Pulse               Timing                                              Traffic before
==================  ==================================================  ==============
Between two edges   ``rst_n`` falls 3% to 46.5% of a cycle after the    20% load
                    rising edge of each slot phase 0 to 15 and rises
                    19.5% to 93% of a cycle later, before the next
                    edge
``clk`` stopped     ``clk`` stops low after each odd phase, 1 to 15.    90% load
                    Two cycles' time later ``rst_n`` is low for 0.5,
                    0.8, 1.5, 3, 5, 9, 14 or 20 ns, and ``clk``
                    restarts two cycles' time after it rises
==================  ==================================================  ==============

After power-up and after each of these pulses, the bench reads all 22 registers before any
cell is sent. ``ID`` and ``TIMEOUT`` must hold their reset values, a read of ``SLOTS``
requested in slot n must return n + 1, and every other counter must read zero. After each
pulse every output then keeps its egress credits through 1,200 cycles of traffic at 20%
load, which leaves it at four stripes in flight, and the fabric is drained. Every cell must
arrive once, intact and in order, no cell from before the pulse may leave, each input must
hold 32 ingress credits, and ``CELLS_IN`` and ``CELLS_OUT`` must equal the cells since the
pulse. The run prints the largest number of rising edges from the rise of ``rst_n`` to the
rise of ``fab_ready`` as ``ready_rise_edges``.

In the RTL runs every register starts at zero, which leaves the tiles idle, so the
power-up with ``clk`` held low can fail only from the random and all-ones starts of
gate-level simulation.

2.4 Aged waits
--------------

The rotation puts an aged request of flow (i, d) first at output d and at input i in one
slot of every 64, so it is matched within 64 slots of becoming aged while output d is not
masked and no urgent request at d or i comes ahead of it. The bound of the Bargello-FAB
specification, section 3, for every aged request is longer (128 slots and 64 further
unmasked slots). The aged trials of ``trickle`` hold each cell to the tighter bound of the
rotation, which they meet, and turn it into a bound on the wait of each cell in its flow. The wait runs from
the latest of the cell's last ingress beat, the first egress beat of the cell before it in
its flow, and four slots after the last output of the trial gets its credits back, to the
cell's first egress beat. At ``TIMEOUT`` T it must not exceed 16 x (T + 72) cycles, which
the table below derives.

==============================================================  ===============
Step                                                            Cycles
==============================================================  ===============
Append of the cell and aging of its head stripe, T + 1 slots    16 x (T + 1)
Match within 64 slots of becoming aged                          1,024
Match slot to first egress beat into an empty output            38
Three stripes ahead at the output                               48
Place of the cell in its stripe                                 12
Total, within 16 x (T + 72)                                     16 x T + 1,138
==============================================================  ===============

The 38 cycles are the steps of the latency table from the snapshot on (Bargello-FAB
specification, section 4). The bound from the cell before it in its flow holds because the next head
stripe is rebuilt before the snapshot of the slot in which the stripe ahead is taken. The
four slots after a credit hold let the four held stripes of an output leave, so that it is
no longer masked.

The first trials use triples of flows (i, e), (i, d) and (j, d). Outputs e and d hold no
credit for 1,200 cycles while input i streams to e and input j to d, one cell every four
cycles, so each stream builds a backlog of about 30 cells. Ten slots into the hold, once
both outputs are masked, input i sends one cell to d. Output e gets its credits back at
the end of the hold and d two slots later, because while e is masked input i receives d's
grant alone and the lone cell would leave at once. The streams go on for 1,600 cycles. A
single rotation for grants and accepts never serves flow (i, d) of these triples, and the
eight triples cover the offsets d - i of 1, 2, 3, 5, 6 and 7, which are all the offsets at
which a triple starves under that rotation. They run two at a time on ports of their own,
as listed below.

============  ====================================================
``TIMEOUT``   Flows (i, e), (i, d), (j, d) of the two triples
============  ====================================================
1             0>4, 0>6, 4>6 and 2>1, 2>5, 1>5
2             0>6, 0>2, 4>2 and 1>3, 1>4, 7>4
3             2>1, 2>3, 7>3 and 1>6, 1>0, 0>0
4             4>1, 4>3, 2>3 and 0>4, 0>5, 7>5
============  ====================================================

Two sets of flows then share oversubscribed outputs at ``TIMEOUT`` 16. For each flow the
match model gives the stripes it receives in 64 slots while every flow of the set is
backlogged and aged, and the flow is fed at 1.25 times that rate, so that no input carries
more than 1.95 cells a slot. The outputs of the set hold no credit for 1,200 cycles, the
output of the last flow listed gets its credits two slots after the others, and the feed
goes on for 2,400 cycles. A single rotation never serves the last flow of either set.

=============================================  ===========================
Flows                                          Stripes in 64 slots
=============================================  ===========================
0>4, 1>3, 3>4, 4>3, 5>4, 6>3, 1>4              24, 23, 23, 25, 16, 16, 1
0>1, 1>2, 2>1, 3>2, 4>1, 6>2, 7>1, 7>2         9, 23, 16, 16, 16, 24, 23, 1
=============================================  ===========================

2.5 Aged flow behind a masked output
------------------------------------

An egress peer that withholds credits in step with the 64 slots of the rotation can mask
an output in the one slot in which a rotation alone would serve a given aged flow. The
last two trials of ``aging`` build this case at ``TIMEOUT`` 1. The flows listed below stay
backlogged, each fed at 1.25 times the stripes that the match model gives it in 64 slots,
so every head stripe is aged and no input carries more than 79% of its port. After 3,000
cycles the lone input sends one cell to the hot output. The hot output's peer holds three
credits outstanding and returns none in the 40 cycles from the start of every pause slot,
so the output has four stripes in flight at the snapshots of the next two slots and is
masked in them. With the rotation alone, the lone flow comes first at its output and at
its input only in the second masked slot, and its cell never leaves.

================================  ==========  ===========  ============  =============
Backlogged flows                  Lone flow   Pause slot   Masked slots  Cell period
================================  ==========  ===========  ============  =============
1>2, 2>3, 3>2, 5>2, 7>3           3>3         61           63, 0         6.4, 8.5,
                                                                         12.8, 12.8, 5.1
0>7, 1>6, 2>7, 6>6, 7>7           1>7         47           49, 50        25.6, 8.5,
                                                                         12.8, 5.1, 5.1
================================  ==========  ===========  ============  =============

The slot numbers are modulo 64 and the cell periods are in cycles. The wait of the lone
flow starts with the snapshot of slot a, the slot after the append of its cell. The
request is urgent from the snapshot of slot u, the second slot after a that is 63 modulo
64, and the match of slot m at the latest takes it, where slots u + 1 to m hold 64 slots in
which the output is not masked. The first egress beat must follow within the bound below,
counted from the start of slot m.

==============================================================  ===========
Step                                                            Cycles
==============================================================  ===========
Start of the match slot to first egress beat into an empty      37
output
Three stripes ahead in flight                                   48
One pause of the credits                                        40
Total after the start of slot m                                 125
==============================================================  ===========

Each trial feeds its flows until one rotation of 64 slots after the cell has passed, or
until two slots after the bound while the cell still waits. The trial fails on a cell that
has not left by then or that left after the bound. The bench also polls ``CELLS_IN`` of the
inputs that feed the hot output, whose only other traffic is the lone input's full stripes
to another output, and requires a take for the hot output in each of the 64 slots after
the cell is sent, except in the two masked slots, which must have none. The hot output
carries about 96.5% of its line rate in that rotation.

3. Review findings and model counterexamples
============================================

The table below gives the run that covers each finding of the design review (Bargello-FAB
design review) and each counterexample of the protocol models (Bargello-FAB protocol
models, section 5). Findings on the physical design are judged by sign-off, not by the
testbench.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Case
     - Run
     - Stimulus and check
   * - R1
     - ``workload``, ``pattern``
     - Stall cycles at 90% load and with the repeating pattern
   * - R2
     - ``race``
     - Take trials over phases 8 to 18, and the eight-lane sweep of the third cell over
       every offset around the grant
   * - R3
     - ``reset``
     - Reset in mid-traffic with the peers running, credits in the first four cycles
   * - R4
     - ``trickle``
     - Bound on every cell's wait at ``TIMEOUT`` 0, 1 and 255
   * - R5
     - ``count``
     - Held one-cell and four-cell stripes in both orders, and counts of outputs 2 and 3
       that meet at one write port
   * - R6, R7, R8, R9, R11
     - none
     - Global route, IR drop, cell count, floorplan and port timing at sign-off
   * - R10
     - ``backpressure``
     - Release trial, and six stripes per output on one to four credits
   * - R12
     - ``reset``
     - Exactly 32 ingress credits per port after each rise of ``fab_ready``, egress
       credits of the first four cycles counted
   * - Message 1, release at pop
     - ``backpressure``
     - Release trial. ``CELLS_IN[1]`` must not step while the first stripe is stalled
       after one cell, and the cells of all five stripes leave intact in grant order
   * - Message 2, no pointer reset
     - ``race``
     - Take trials with the second cell appended in phases 11 to 18. The first take
       serves 1, the second cell leaves alone as the next stripe, the third and fourth as
       a stripe of 2
   * - Message 3, snapshot count
     - ``race``, ``count``
     - Take trials with the second cell appended in phases 8 to 10, after the snapshot
       saw one cell. The take serves 2 and both cells leave in consecutive cycles. In the
       four-then-one count trial the snapshot sees three cells and the take four
   * - Message 4, egress credits lost
     - ``reset``
     - Credits in the first four cycles after power-up and after a reset, five cells
       queued per output. Exactly four leave, and the rest drain once credits return
   * - Pipeline 1, late capture
     - ``race``
     - Take trials with the second cell appended in phases 11 to 13. It must lead the
       next stripe, and the next match must not grant the emptied flow (``MATCH``
       counters against takes)
   * - Pipeline 2, pop at stripe end
     - ``count``
     - One-cell then four-cell stripe and the reverse, credits held, then one per cycle.
       The five cells leave in 20 consecutive cycles in stripe order
   * - Pipeline 3, no skid buffer
     - ``count``
     - Three and four one-cell stripes to outputs 2 and 3 from inputs 0 and 1 in the same
       slots, credits held, then given on both outputs in the same cycles. Each output's
       cells leave in consecutive cycles

4. Directed runs against faulty RTL
===================================

Each counterexample's fault was put into a copy of the RTL outside the repository, built
with assertions off as the mutant check builds it, and the run that covers it was repeated.
The first failing check is given below. Where an older part of the run failed first, the
directed part was also run first in a second copy of the bench. The late capture of
pipeline variant 1 moves the sender's schedule with it and was not injected.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Fault
     - Run
     - First failing check
   * - In-flight count lowered at ``cnt_pop`` (message 1)
     - ``backpressure``
     - Cycle 540, a cell of input 3 out of order at output 0. Release trial first: cycle
       426, input 1 took its stripe while the first stripe was stalled
   * - No pointer reset on a partial take (message 2)
     - ``race``
     - Cycle 118, take trial at phase 8, 35 ingress credits returned for 2 cells
   * - Snapshot count pushed (message 3)
     - ``race``
     - Cycle 194, take trial at phase 8, cell 2 of the flow lost at output 5
   * - Egress credit of the first ready cycle dropped (message 4)
     - ``reset``
     - Cycle 1331, three cells on the four credits after power-up
   * - Pop at the end of a stripe (pipeline 2)
     - ``count``
     - Cycle 118, unknown cell at output 2. Count trials first: cycle 366, output 2 sent
       one cell of the four-cell stripe
   * - No skid buffer (pipeline 3)
     - ``count``
     - Cycle 9550, output 3 sent two of its three one-cell stripes

With the second cell sent one cycle earlier than the trial intends, the take trial at phase
11 fails on its served counts (``CELLS_IN[0]`` stepped by 2, 2 against 1, 1, 2), so that check
resolves a single cycle of the take's timing.

The RTL of commit 8afae90 predates three repairs: the tile loaded ``TIMEOUT`` one cycle
after the slot boundary, the accept orders turned with the grant orders, and the spine's
reset synchronizer had two stages. That RTL was built from a copy outside the repository,
with the design's assertions and without them, and each of the three faults was also put
alone into a copy of the current RTL. The runs of section 2 that check the repairs fail as
given below, and every other run passes on all of these copies.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Fault
     - Run
     - Failing checks
   * - ``TIMEOUT`` loaded one cycle late
     - ``registers``
     - Cycle 7006, ``TIMEOUT`` 4 to 8 requested 17 cycles before the start of slot k + 4,
       lone cell taken in slot k + 5, expected k + 9. The raise fails for every request
       from S - 17 to S - 3, the lowering for S - 18 and S - 2
   * - One rotation for grants and accepts
     - ``trickle``
     - Cycle 14866, the cell of flow 2>5 waited 1,643 cycles against 1,168 at
       ``TIMEOUT`` 1. The lone cell of every triple waits 1,643 cycles, flow 1>4 of the
       first set 1,979 and flow 7>2 of the second 2,706 against 1,408
   * - One rotation for grants and accepts
     - ``match``
     - Cycle 3589, trial of a few inputs, the order at output 1 fits no first slot
   * - Two synchronizer stages, assertions on
     - ``reset``
     - Cycle 18520, pulse between two edges at phase 1, the count FIFO's assertion "pop of
       an empty count FIFO". With the pulses between edges left out, the same assertion
       at cycle 16746 after the first pulse with ``clk`` stopped
   * - Two synchronizer stages, assertions off
     - ``reset``
     - Cycle 27324, pulse between two edges at phase 5, an unknown cell at output 1. Phases
       5, 6, 9, 10, 13 and 14 fail, phase 10 with ``CELLS_IN`` reading 1 before any cell,
       and every pulse with ``clk`` stopped fails with cells lost or out of order
   * - Two synchronizer stages, random start
     - ``reset``
     - Cycle 52 or 53, power-up with ``clk`` held low, a ``CELLS_IN`` counter reads 4
       before any cell, from six of eight random starts and from all ones

5. Unit benches and surviving mutants
=====================================

Two unit benches of the tile run in the tile's sign-off as extra benches, for coverage and
mutants. The ingress bench (``tests/unit/tile/tile_ingress_tb.sv``) is cycle-exact against a
model of the input buffer, its queues and the sender. The egress reset bench
(``tests/unit/tile/tile_egress_reset_tb.sv``) resets the tile at every offset of 1 to 31
cycles after a stripe's ``rx_start``, for resets of 1 to 3 cycles, and after each reset
checks every egress cell, the count FIFO pops, the slot releases and the credits.

The runs below were added for mutants that survived the tile's sign-off run tile-09. Each
was seen to fail on the mutated design.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Run
     - First failing check on the mutant
   * - ``stamp_expired`` comparator of a cell slot (``tile_voq.sv``)
     - ``+test=expire``
     - Cycle 10100, flow 1.2 aged with no expired stamp
   * - Link written from a stale plane-3 tail (``tile_voq.sv``, ``next_cell``)
     - ``+test=relink``
     - Cycle 5800, wrong ``link_out`` word of input 0
   * - Receiver's ``delay_active`` not reset (``tile_receiver.sv``)
     - egress reset bench
     - Cycle 521, wrong cell at output 0 after a reset during a stripe

Two survivors have no test. A fault on the sender's held ``stripe_cells`` bit 5 flips the
bit every cycle, but every plane 1 read falls an even number of cycles after the load, so
no input shows it. A ``candidate_valid_next`` forced high in ``tile_ingress.sv`` matters
only when a cell starts while all 32 cell slots are taken, which the credit rules forbid.
The ``+test=expire`` run covers the comparators of cell slots 8 to 31, not 0 to 7.

At a release only the main bench counts. The release check of release run 5 left four survivors of
the main bench in the tile's draw, mutants 10, 17, 28 and 90, besides mutants 14 and 106,
which are the two faults above without a test. The top's draw left mutants 16 and 94. The
checks below answer five of the six. Each was seen to fail on the mutant bench built from
that draw's netlist and run with ``+signoff_mutant`` set to the mutant's number, and each
passes on the design as it is.

.. list-table::
   :header-rows: 1
   :widths: 10 34 10 46

   * - Mutant
     - Fault
     - Run
     - First failing check on the mutant
   * - Tile 10
     - ``append_slot`` bit 1 inverted in the ``stamp_expired`` comparator of cell slot 19
       of port 1 (``tile_voq.sv``, line 210)
     - ``reuse``
     - Cycle 5113, reuse of cell slot 19, ``MATCH`` counters rose by 20 aged, 0 full,
       4 partial, expected 16, 0, 8
   * - Tile 28
     - Bit 1 of the pointer after an append stuck at 1 in ``req_partial`` of the flow from
       port 1 to output 6 (``tile_voq.sv``, line 313)
     - ``race``
     - Cycle 22634, partial trial with the single cell of input 3 appended in phase 14
       and two cells of input 7, output 6, the single cell left first
   * - Tile 90
     - ``delay_active`` of the receiver of output 0 not reset (``tile_receiver.sv``,
       line 76)
     - ``reset``
     - Cycle 15207, output 0 sent a corrupted or lost cell of input 3 after a pulse of
       ``rst_n``
   * - Top 16
     - ``append_slot`` bit 1 stuck at 0 in the ``stamp_expired`` comparator of cell slot 2
       of port 1 (``tile_voq.sv``, line 210, ``u_tile_0``)
     - ``reuse``
     - Cycle 5641, reuse of cell slot 2, ``MATCH`` counters rose by 17 aged, 0 full,
       7 partial, expected 16, 0, 8
   * - Top 94
     - Bit 0 of the age of the flow from port 3 to output 3 stuck at 1 in every cycle
       without a clear or reload (``tile_voq.sv``, line 285, ``u_tile_1``)
     - ``reuse``
     - Cycle 31961, aging at ``TIMEOUT`` 128, stripe A of input 3 to output 3 left after
       1080 cycles, outside 2048 to 2176

The tile's mutant bench builds every copy of the tile from the mutated netlist, so the
failures of mutants 28 and 90 also name ports of the other tiles.

The ``reuse`` run answers the two ``stamp_expired`` comparators. A comparator that fails to
match leaves the expiry mark of its slot on a new cell, and the mark shows only when that
cell is the plane 0 cell of a head stripe rebuilt after a take. The ``aging`` run marks every
slot, but its later traffic never puts such a cell in slot 2 or 19. In ``reuse`` the lowest
free slot goes to the next cell, so the fill order places a one-cell hole flow in each of
the two slots, next to a held full stripe. Releasing the hole's output frees the slot, and
the fifth cell of the stripe's flow takes it. The step for slot 19 comes first because the
inverted comparator of mutant 10 also matches an append to slot 17, which would clear the
mark. The aging trials at the end include the flow from every input to the output of its
own number, against full stripes. Mutant 94's age counts two per slot, so its stripe A left after half
the timeout.

The partial trials of ``race`` answer mutant 28. For the one cycle after the first cell of
a flow is appended, the mutant reports a partial request of 3 instead of 1, and only a
snapshot in that cycle sees it. A cell appended in phase 14 shows in phase 15, when the
snapshot is taken, so the single cell's key of 3 beat the pair's key of 2.

The pulses of ``reset`` answer mutant 90. A pulse of one cycle on ``rst_n`` holds the tiles
in reset for two cycles, while the receiver's delay line has four stages. With the mutant,
stages of the stripe in flight outlive the reset and act on the output queue after it. The
earlier reset of the run lasts 16 cycles, which empties the delay line on its own.

Mutant 17 of the tile's draw cannot be caught by any legal input. It writes the link of cell
slot 20 of port 0 in cycles without an append instead of in the append cycle. The input
buffer sets ``append_slot`` and the tail lookup for a cell two cycles before its append, and
appends are at least four cycles apart, so the idle cycles before an append already write
the right link. Writes in other idle cycles reach only the tail of a list, whose link is
never read, because a take reads the link of a head and rebuilds the age only from a list
of two or more cells. A trial that appended the fifth cell of a flow in phase 10, one cycle
before the take of its first stripe, with the stripe starting in each of cell slots 0 to 27
of every input, passed on the mutant and was not kept. The ingress unit bench catches the
mutant in its ``relink`` run, because it compares every link word the tile writes, but that
bench does not count at a release.

Both levels then went through the sign-off checks from ``lock`` to ``mutants`` with the run
list above, and every check passed. The table below gives the mutant results. A release counts the main bench
alone, which at the tile level leaves mutants 14, 17 and 106.

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 30

   * - Level
     - All draw
     - Control draw
     - Survivors
   * - Tile
     - 29 of 30 caught, 28 by the main bench
     - 19 of 20 caught
     - 14 (all), 106 (control). Mutant 17 fell to the ingress unit bench
   * - Top
     - 30 of 30 caught, one more proved equivalent
     - 20 of 20 caught
     - none

A later draw of the top left mutants 6 and 25, both in the accept order of the matcher
(``spine_matcher.sv``, line 65). The per-output order of ``match`` missed them, and the
accept trials of section 2.1 answer both. Each fault was put into a copy of the matcher's
RTL and the ``match`` run was repeated. The first failing check is given below.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Fault
     - First failing check on the mutant
   * - Top 6
     - ``(start <= b)`` stuck at 0 in the accept rotation of input 1 between outputs 3
       and 6, so input 1 always prefers output 3
     - Cycle 42919, accept trial of input 1 from slot 24, output 6 started its stripe
       after outputs 7 to 3, expected after output 5
   * - Top 25
     - Accept rotation of input 6 between outputs 2 and 4 stuck at 1, so input 6 always
       prefers output 2
     - Cycle 60471, accept trial of input 6 from slot 40, output 4 started its stripe
       last, expected after output 3
