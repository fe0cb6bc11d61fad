=============================
Bargello-FAB reference model
=============================

The reference model is a cycle-level C++17 model of the queueing behaviour of the whole
fabric: eight ingress ports with their credit loops, the striping and the input buffers, the
spine's snapshot, match and in-flight count, the four planes, the count FIFOs and the eight
reassemblers. It moves cell identities, never cell data. It is built and run from
``model/refmodel`` with ``make build``, ``make check`` (a short self-test) and ``make r1``
(the buffer study, recorded in the run records of the input buffer study, of the accept
rotation and of urgent aged requests). Outputs go to ``build/refmodel``. One run of 100,000
cycles takes about 0.25 s, and the whole study about 37 s on three threads.

1. Timing
=========

The model steps one clock cycle at a time. Events at the ports of the tile follow the slot
schedule of the Bargello-FAB interface, section 7.1, exactly. Events inside a tile follow the
assumptions given here, which place them where the memory timing and the plan's latency budget
put them. The table below gives every modelled event of a stripe matched in slot S, with the
cycle counted from phase 0 of slot S.

==================================================  ==============  ================================
Event                                               Cycle           Origin
==================================================  ==============  ================================
Requests sampled by the snapshot                    15 of S - 1     Interface, section 7.1
In-flight count sampled for the output mask         15 of S - 1     Same cycle as the snapshot
``grant_valid`` at the tile, in-flight count + 1    10              Interface, section 7.1
Stripe take and pointer reset                       11              Interface, section 7.2
``served_count`` at the tile                        12              Interface, section 7.1
Count at the ``cnt_count`` port (even output)       14              Assumed, see section 4
Count at the ``cnt_count`` port (odd output)        14 or 15        One cycle later when both push
Sender reads plane p word k                         14 + p + 4k     Assumed, see section 3
Cell slot of plane p freed                          26 + p          Read of its word 3
First write into the output's stripe slot           21              Assumed, checked against release
Stripe ready for the reassembler                    34              Assumed, see section 4
First read of the reassembler                       35 or later     Cycle after the decision
First egress beat at the port                       first read + 2  Registered read and egress data
``slot_release`` at the tile                        last read + 1   Interface, section 7.3
==================================================  ==============  ================================

The ingress side is modelled as follows. A cell whose first beat is at the port in cycle c
takes a cell slot in cycle c + 1. Its last beat is in cycle c + 3, and it is appended to its
flow in cycle c + 5, the cycle in which its plane is chosen. The request outputs show it from
cycle c + 6, which is the three cycles of input register, buffer write and list update in the
Bargello-FAB Architecture Plan, section 5. A cell appended in the take cycle joins the flow
after the take.

A freed cell slot returns a credit pulse two cycles later at the earliest, at most one pulse
per cycle in the order freed. The peer counts a pulse in cycle c and may start a cell in
cycle c + 1. After reset the fabric returns ``INGRESS_DEPTH`` credits, one per cycle from
cycle 1, and traffic starts at cycle 48.

2. Match
========

The match is that of the Bargello-FAB specification, section 3, kept exactly. It is
computed from the snapshot of ``req_aged``, ``req_weight`` and ``req_partial`` with outputs
masked when four stripes are in flight. The match slot n is the slot after the snapshot,
and the model's slot 0 starts at cycle 0. Each iteration is one grant and one accept.
Output d grants the highest key with ties in the order (r + d) mod 8 onward, where
r = n mod 8, and input i accepts the highest key with ties in the order (q + i) mod 8
onward, where q = (n / 8 rounded down) mod 8. Ties between two urgent requests go by their
waits instead, as described below. The RTL holds r and q in its counters ``rr`` and
``accept_rr``. Inputs and outputs matched in an earlier iteration take no further part.
The two passes are listed below in the order they run.

=================  ==========  ================================  ===================================
Pass               Iterations  Eligible request                  Key
=================  ==========  ================================  ===================================
Aged and full      2           Aged, or weight above 0           17 when urgent, ``KEY_AGED`` (16)
                                                                 when aged, else the weight
Partial            2           Partial count above 0             Partial count (1 to 3)
=================  ==========  ================================  ===================================

An aged request therefore outranks every full stripe (weights are at most 15), and an
urgent request outranks every other aged request. Aged requests that are not urgent tie
among themselves, so they are served in the rotating order whatever their weight and wait.
``ITER_AGED`` is 0. A match on an aged or urgent request is counted as aged, as
``MATCH_AGED`` counts it, and the other matches of the first pass as full.

The wait of flow (i, d) starts with the first snapshot in which its aged request is set.
While the request stays set, the wait starts again with the snapshot that ends every slot
whose match matched the flow, in any pass. The snapshot taken in phase 15 of slot n is
snapshot n, and those with n mod 64 = 63 start the 64-slot cycle of the rotation. A request
becomes urgent at the second such snapshot within its wait, not counting the snapshot that
starts the wait, which is 65 to 128 snapshots after the start. It stays urgent until its
aged request clears or its wait starts again. Of two urgent requests, the one whose wait
started with the earlier snapshot comes first. Waits that started with the same snapshot
go to the lower input number at an output and to the lower output number at an input.
``startWaits()`` derives the wait start and the urgency of every flow from the snapshot
before and the match computed in between, and ``match()`` reads them from ``Requests``.

In the slot with r = (i - d) mod 8 and q = (d - i) mod 8 an aged request of flow (i, d)
comes first at output d and at input i. An egress peer that masks output d in that slot of
every 64 keeps the flow waiting for as long as it does so (Bargello-FAB design review,
R17), and urgency bounds the wait in that case. Among the urgent requests at unmasked
outputs, the first in the order of their waits is matched in the first iteration. When a
flow becomes urgent, at most 63 urgent flows are ahead of it, and each of them that is
matched starts its wait again behind it. An aged head stripe is therefore matched within
64 slots in which its output is not masked, counted from the snapshot at which it becomes
urgent, and so within 128 slots and 64 further unmasked slots of the start of its wait.
The model reports both waits (section 5). No request of the buffer study waits long enough
to become urgent.

A flow holding n cells requests with weight min(15, n / 4), with partial count n when n is
1 to 3 and 0 otherwise, and aged when the age of its head stripe is at least the timeout.
The age is the number of slot starts after the append of the flow's oldest cell, capped at
255. A written timeout of 0 is stored as 1.

The match as first specified stays in the model for the buffer study. It has three passes
(aged, full and partial) of 1, 2 and 1 iterations, with key 0 in the partial pass and in the
aged pass, and the same rotation. Urgent requests still come first in its aged pass, in the
order of their waits. The settings below select it or other variants.

==================================  ===========================================================
Setting                             Effect
==================================  ===========================================================
``useFirstSpecifiedMatch()``        Match as first specified (``fabmodel run --match first``)
``agedInFull``                      Aged requests in the full pass with key 16 (on by default)
``partialByCount``                  Partial pass keyed by the cell count (on by default)
``urgency``                         Urgent requests keyed above aged ones and ordered by their
                                    waits (on by default). Off leaves every aged tie to the
                                    rotation, as before design review R17.
``pressure``                        An input holding at least this many cells requests every
                                    flow as aged (off by default)
==================================  ===========================================================

3. Input buffer and sender
==========================

Each input holds ``INGRESS_DEPTH`` cell slots and one list per plane and destination, with one
striping pointer per destination. At the take the input removes min(4, n) cells, one from the
head of each of planes 0 to min(4, n) - 1. When it takes fewer than four it resets the pointer
to plane 0 in the same cycle.

The sender reads the 16 words of a stripe in the 16 cycles from phase 14, word k of plane p
in cycle 14 + p + 4k, so that chunk 4k of plane p leaves ``link_out`` in phase 16 + p + 4k.
The cell slot of plane p is therefore freed at phase 26 + p, when its last word is read.

4. Output side
==============

Each output keeps its stripes in grant order in four stripe slots used in turn. The stripe is
written from cycle 21, word w of plane p in cycle 21 + p + 4w. Chunk 15 of plane 0 is at the
tile port in cycle 32, so plane 0's last word is written in cycle 33, with the receiver's
``stripe_arrived`` pulse, and the reassembler can start the stripe from cycle 34.

The count of a stripe is at the ``cnt_count`` port from cycle 14 of its match slot, and one
cycle later for the odd output of a pair when both outputs push in the same cycle. After a
pop in cycle c the next count is at the port from cycle c + 2 at the earliest. The tile sees a
port value one cycle later in its input register.

The reassembler decides to start the next stripe in cycle D when the stripe has arrived
(D at least cycle 34 of its match slot), the previous stripe's last read is in D or earlier,
the count is in the tile's register in D, and an egress credit is held. It reads one word per
cycle from D + 1, pulses ``cnt_pop`` in D + 1 and ``slot_release`` in the cycle after the last
read. The spine's in-flight count drops in the cycle after it sees ``slot_release``. Egress
credits are unlimited, held back until a given cycle, or withheld in a fixed window of
every period (``egressHold``). A period of 1,024 cycles masks an output in the same slots
of every 64.

5. Checks and results
=====================

Every run checks the invariants below and reports a violation with its cycle.

* The cells of every flow leave in the order they arrived, each exactly once, and the cells
  started equal the cells delivered plus the cells still inside at the end.
* Every stripe holds consecutive cells of its flow, plane p holding the p-th cell, and every
  flow with cells has a plane 0 head.
* No grant goes to an empty flow, and no cell arrives without a free cell slot.
* No output has more than four stripes in flight, and no stripe slot is written before the
  stripe in it has been released.
* No word is read before it is written.

The ``check`` target runs fixed cases of the adopted match and of the first one, a
20,000-cycle workload, the latency at all 16 phases, and three injected faults that each
checker must catch: a pointer reset four cycles late, a lost cell, and a missing output
mask. The match cases fail on an aged key of 15, on an aged key raised by the weight, on a
partial key of 0, on aged ties that are not urgent going by the wait, and on urgent ties
going by the rotation.

The rotation is checked by the cases below. The first two fail when the accept orders turn
with r instead of q, and the third fails with ``urgency`` off.

=====================================  ======================================================
Case                                   Pass condition
=====================================  ======================================================
Accept order                           Flows (0, 4), (0, 6) and (4, 6) of weight 2 match 0
                                       to 4 in slot 2 and 0 to 6 in slot 50
Own slot                               A full stripe of weight 15 is matched in its own slot
                                       of 64 in 50 random sets of other full stripes for
                                       each of the 64 flows
First urgent wait                      In 4,000 random request sets with a quarter of the
                                       outputs masked and the aged requests urgent up to a
                                       random wait start, the first urgent request in the
                                       order of the waits is matched in one iteration
=====================================  ======================================================

Urgency is checked on a request of flow (2, 5) held aged through ``startWaits()``, with the
cases below. Each fails when a request turns urgent at the first start of the 64-slot cycle.

=====================================  ======================================================
Case                                   Pass condition
=====================================  ======================================================
Wait from snapshot 63                  Urgent first at snapshot 191, not 127
Wait from snapshot 100                 Urgent first at snapshot 191, not 127
Restart by a match                     A match computed at snapshot 200 clears urgency at
                                       201, and the request is urgent again at 319
Request cleared                        A clear at snapshot 260 clears urgency, and the
                                       request set again from 261 is urgent again at 383
Every wait start                       Urgent 65 to 128 snapshots after a start at each of
                                       the snapshots 0 to 63
=====================================  ======================================================

The wait bound is checked by the fabric cases below.

=====================================  ======================================================
Case                                   Setting
=====================================  ======================================================
Aged triples                           Flows (i, e) and (j, d) at one cell every 4 cycles
                                       with a backlog, (i, d) one cell every 2,400 cycles,
                                       egress credits held for 800 cycles, 30,000 cycles,
                                       nine settings of i, e, d, j and a timeout of 1 to 4
Seven flows                            Flows 0 to 4, 1 to 3, 1 to 4, 3 to 4, 4 to 3, 5 to 4
                                       and 6 to 3 at 1.25 times their share of an all-aged
                                       match, timeout 16, 60,000 cycles
R17 flow 3 to 0                        Eleven flows with flow 3 to 0 served by the rotation
                                       only in slot 43 of 64, port 0's egress peer holding
                                       credits in cycles 640 to 679 of every 1,024, timeout
                                       1, 30,000 cycles
Lone cell 3 to 3                       Flows 1 to 2, 2 to 3, 3 to 2, 5 to 2 and 7 to 3 at
                                       1.25 times their all-aged share and one cell of flow
                                       3 to 3 at cycle 3,000, whose slot 0 of 64 is masked
                                       by port 3's peer holding credits in cycles 976 to
                                       1,015 of every 1,024, timeout 1, 30,000 cycles
=====================================  ======================================================

Each case passes when the model reports no error, the urgent wait never exceeds 64 slots,
the aged wait never exceeds 192 slots and the flow (i, d), 1 to 4, 3 to 0 or 3 to 3, is
matched at least once. The last two cases also fail unless the output is masked in the
slots named. They are run again with ``urgency`` off and must then break the bound, so
that the cases are seen to need the urgency.

Each run reports the figures listed in the table below.

=============================  ==============================================================
Figure                         Definition
=============================  ==============================================================
Stall cycles                   Cycles in which a port has a cell waiting and idle, but no credit
Occupancy, mean and worst      Cell slots in use per input, sampled every cycle
Throughput                     Payload (56 bytes per cell) leaving all eight ports per ns,
                               from cycle 5,000 on
Stripe wait                    Cycles from the append of a stripe's oldest cell to its take
Aged wait                      Match slots in which the output is not masked, from the
                               snapshot that starts the flow's wait to the match. A request
                               still waiting at the end counts one slot more.
Urgent wait                    The same, from the snapshot at which the request becomes urgent
Stripe latency                 Last ingress beat of a full stripe to the first egress beat of
                               the stripe that carries its last cell, empty fabric
Count margin                   Decision cycle minus the cycle the count reached the tile register
=============================  ==============================================================

6. Expectations for the testbench
=================================

The testbench checks the RTL against the figures of the model at the settings of
``fab_pkg``: ``TIMEOUT`` 16, iterations (0, 2, 2) with the adopted match, and depth 32. The
figures are listed below. The workload figures are sums and maxima over seeds 1 to 5 of
100,000 cycles each, as ``make r1`` runs them.

=================================================  ===============  ==========================
Case                                               Model            Specification
=================================================  ===============  ==========================
Stripe latency, worst over the 16 phases           44 cycles        68 cycles
Same, best over the 16 phases                      29 cycles
Last cell of the stripe, worst                     56 cycles
Stripe latency with the partial pass off           41 to 56 cycles  Plan budget 57
Ingress stall cycles, fixed spacing                0                0
Worst occupancy, fixed spacing                     29 cells         32 cells
Ingress stall cycles, random spacing, uniform      55               0
Ingress stall cycles, random spacing, pattern      0                0
Aged wait, worst over the four workloads           2 slots          192 slots
Urgent requests over the four workloads            0                Urgent wait 64 slots
Throughput at the 90% workload                     716.8 Gb/s       Offered load
Count margin, 1-cell stripe then 4-cell stripe     0 cycles         No late count
Count margin, stripes not back to back             12 cycles
=================================================  ===============  ==========================

With the partial pass on, a flow's first cell is requested as a partial stripe, and the take
12 cycles after the snapshot collects the cells appended since then. A full stripe sent back
to back at one cell every four cycles is therefore never split, and the worst wait for a
snapshot falls away. The testbench must still allow for the full 56 cycles, because the
latency depends on the partial pass finding the output idle.

The model still stalls under random spacing, so a testbench run with random spacing cannot
expect zero stall cycles. The stall goal stays open for that case.

The model's aged trickle (seven inputs sending one cell to output 3 every 7 slots, input 1
one cell every 8 cycles to output 3) gives no stall at timeouts 16 and 255 and a worst wait
of 246 cycles. At timeouts 0 and 1 input 1 stalls and the worst wait is 777 cycles.

The count of a stripe that follows a 1-cell stripe back to back reaches the tile register in
the very cycle of the decision. Any extra cycle on the count path between the spine and the
tile therefore costs one idle egress cycle for each such pair, and the testbench's assertion
on the count's arrival has no slack in that case.

7. Limits of the model
======================

The model leaves out the following, so none of it is checked by it.

* Cell data, headers other than the destination, and plane words on the links.
* Reset in mid-traffic, ``fab_ready`` and ``ready_early``, the register port and its
  counters, and a timeout written while traffic flows.
* Scan and clock gating.
* RAM port conflicts inside a tile. The input buffer's write and read ports are taken to be
  free whenever the schedule needs them.
* The count FIFO macro and its two registers ahead of it. The model applies the port rule
  (next count two cycles after a pop, one cycle later for the odd output on a shared push)
  and does not model the macro's read port.
* Egress credit stalls between the cells of one stripe. Credits are unlimited, held back
  until a fixed cycle, or withheld in a fixed window of every period.
* The peer's own delays beyond one cycle from a credit pulse to the first beat of a cell.
