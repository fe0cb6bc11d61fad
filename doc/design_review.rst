===============================
Bargello-FAB design review
===============================

The plan was reviewed before design work by reviewers who had no part in it and had only
the requirements and the plan. A second review of the plan found three more cases (R10 to
R12). After the design, one set of aged flows was found to starve under the match rule
(R13). The revised match rule, reset synchronizer and timeout sampling were then reviewed
in the same way, which found R14 to R18. Each row below gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it. Runs named ``test=...`` are runs of the top-level
testbench.

1. Findings
===========

The findings are listed below in the order they were raised.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With full stripes only, a 32-cell input buffer at the 90% workload is full on 6 to
       40% of cycles. At 24 cells a repeating destination pattern 0 to 7 fills the buffer
       with three-cell partial stripes and nothing is requested until the timeout.
     - serious
     - A partial pass serves partial stripes on pairs left idle. Cell slots are freed at the
       last read and the snapshot sits as late as the grant budget allows. The reference
       model still showed stalls with three separate passes, so aged requests were folded
       into the full pass as its highest key and the partial pass keyed by cell count. Depth
       32, timeout 16. Random arrival spacing still stalls rarely in the model (open).
     - Reference model study at depths 24 and 32 (Bargello-FAB reference model).
       ``test=workload`` prints ``ingress_stall_cycles``. ``test=pattern`` runs the
       repeating pattern.
   * - R2
     - An aged flow holds cells in planes 0 and 1. A third cell appended between grant and
       send joins plane 2 under the old pointer, and after the pointer reset the next two
       cells take planes 0 and 1, so the egress order breaks.
     - serious
     - The stripe is captured and the pointer reset in the grant cycle. A cell's plane is
       chosen in the cycle of its append, and an append in the take cycle joins after it.
     - ``test=race`` sweeps the third cell's arrival over every offset around the grant.
       Murphi pipeline model.
   * - R3
     - The fabric is reset in mid-traffic while its peers are not. The downstream never
       resends egress credits, the upstream keeps stale credits, and credit pulses just
       after reset are lost.
     - serious
     - Output ``fab_ready``. Peers hold their credits at zero while it is low, the fabric
       returns ingress credits after it rises and counts egress credits from then on.
     - ``test=reset``: reset in mid-traffic with the peers not reset, a transfer on every
       port and a register access in the first cycle after reset, a credit on each of the
       first four cycles.
   * - R4
     - A steady trickle of aged partial stripes to one output beats another input's full
       stripes in every slot, so that input's buffer fills and its port stalls for good.
       A timeout of 0 makes every stripe aged.
     - serious
     - Every head stripe, full or partial, ages by its oldest cell. Aged requests are served
       in round-robin order. ``TIMEOUT`` holds 1 to 255, and a write of 0 stores 1.
     - ``test=trickle`` at timeouts 0, 1 and 255 with a bound on every cell's wait.
       Reference model trickle case.
   * - R5
     - Stripe A (one cell) and B (four cells) to one output in consecutive slots. Popping
       at the end of A brings B's count too late, and two outputs share one macro port, so
       one uses a stale count and drops cells.
     - serious
     - Pop when the count is taken at the start of a stripe. The spine keeps each output's
       next two counts in registers, and a skid buffer takes two reports that meet at one
       write port.
     - ``test=count`` with counts 1 then 4 and 4 then 1 to outputs 2 and 3. RTL
       assertion on the count's arrival against the end of plane 0's cell.
   * - R6
     - A 40 um spine gives 1,458 tracks on M5 and M7, about 920 after straps and layer
       adjustment, for 1,024 station outputs.
     - serious
     - Spine about 60 um wide, die about 246 um x 240 um.
     - Top global route with the overflow on M5 and M7 at the spine's midline.
   * - R7
     - Single source points on M9 drop about 3.5% and pad-sized areas about 2.2%, above a
       top share of 2.0%.
     - serious
     - Split 0.6% tile and 2.4% top. Pad-sized source areas on M9 at 50 um or less per
       rail, with a dense M8 and M9 mesh.
     - ``signoff`` IR check at both levels with the real source pattern.
   * - R8
     - Hold buffers and scan hold repair add about 20% after synthesis, and the depth moves
       the count by only about 1,500 cells, so it cannot steer the size.
     - minor
     - The depth is set by function. The placed count after hold repair is compared with
       98,000 and the estimate corrected if it is off.
     - Placed cell counts in the runs table.
   * - R9
     - 100 um x 110 um holds 5,060 um2 at 46%, not 52%.
     - minor
     - First outline about 88 um x 110 um, fixed from the synthesized area at RTL freeze.
     - Utilization from the project's floorplan check at each placement.
   * - R10
     - An output's four stripe slots are full and its egress has no credit. The reassembler
       starts stripe A on one credit and pops its count, the spine sees three in flight and
       matches stripe E, and E is written into A's slot while A's last cells are unread.
     - serious
     - The stripe slot is released by ``slot_release`` after the stripe's last read, and
       the in-flight count runs from grant to release. Match to release is about 45 cycles,
       which four slots cover at full rate.
     - ``test=backpressure`` withholds egress credits with four stripes queued. RTL
       assertion that no write reaches a stripe slot being read. Murphi message model.
   * - R11
     - Port delays have no stated clock reference while insertion delay is 600 ps. Measured
       from the clock pin, 600 + 400 ps leaves nothing for the egress path, and a peer
       clocked from the tap beside the pin can be captured a cycle early.
     - serious
     - Port budgets count from the mean clock arrival at the port registers, and the
       integration notes require the neighbouring registers to see the same latency within
       the skew limit.
     - Sign-off timing with ``at_mean_arrival`` and the port skew check.
   * - R12
     - Tiles cannot tell when ``fab_ready`` rises. A tile that starts returning its 32
       credits in the first cycle after reset loses the ones sent before ``fab_ready``
       rises, and counts egress credits the plan says are ignored.
     - serious
     - Tile input ``ready_early`` from the spine, registered in the tile on the same edge
       as ``fab_ready``. Credits are returned and counted only while that register is high.
     - ``test=reset`` checks exactly 32 ingress credits per port after ``fab_ready`` and
       counts credits in its first four cycles.
   * - R13
     - Three aged flows (i, e), (i, d) and (j, d) with one rotation for grants and accepts.
       With flows 0 to 4 and 4 to 6 backlogged, output 6 puts input 0 ahead of input 4
       only for r = 7, 0, 1 and 2, and in exactly those slots input 0 prefers output 4, so
       flow 0 to 6 is never matched while the backlogs last. 640 of the 3,136 such triples
       starve one flow.
     - serious
     - Accept orders rotate every eight slots apart from the grant orders, so every aged
       request comes first at both ends in one slot of every 64 (section 3).
     - ``test=trickle`` runs eight aged triples at timeouts 1 to 4 and two oversubscribed
       sets at timeout 16 against a wait bound from the 64-slot rule. ``test=match``
       checks the order of both rotations. Reference model self-test.
   * - R14
     - A pulse of ``rst_n`` that clears the reset synchronizer less than a setup time
       before an edge. The spine's registers miss it at that edge while the first stage
       already counts the edge, so with three stages the spine runs from the edge at which
       the tiles' reset first acts and registers their reports from before the reset.
     - serious
     - Four synchronizer stages (section 6). The interface states the clear pin's minimum
       pulse width as the shortest reset.
     - An edge-timing model of the reset chain (three stages 40 hazardous cases, four
       none). ``test=reset`` applies unsampled pulses at all 16 phases and pulses with
       ``clk`` stopped, but a zero-delay simulation cannot place a pulse inside a setup
       window, and no gate-level run with delays was made.
   * - R15
     - ``rst_n`` falls within the reset path's delay before an edge. ``fab_ready`` then
       falls one edge later than "the first rising edge after ``rst_n`` falls", and the
       tiles' credit and egress outputs follow.
     - minor
     - Interface section 3 says such a fall is taken at the next edge, which then counts
       as the first rising edge after it.
     - No run, a statement of the interface.
   * - R16
     - The specification gave two stages of the reset synchronizer as the only flip-flops
       that are not scan flops.
     - minor
     - Four, in the specification and the integration notes.
     - The top's floorplan and scan check counts the scan flops on the chains.
   * - R17
     - Eleven aged flows with flow 3 to 0 served only in slot 43 of every 64, and port 0's
       peer withholding egress credits in cycles 640 to 679 of every 1,024. Output 0 is
       masked in slots 41 to 43 of each 64, and flow 3 to 0 is never matched while port 0
       keeps 96% of its throughput. Any mask that recurs in an aged flow's one slot of 64
       does the same.
     - serious
     - An aged request whose wait spans two starts of the 64-slot cycle becomes urgent,
       above every aged request, and urgent requests are ordered by the start of their
       wait at every output and input (section 3). An aged head stripe is then matched
       within 128 slots and 64 further slots in which its output is not masked, whatever
       slots are masked. Ordering every aged tie by wait also bounds the wait, but raised
       the reference model's stall figure at random spacing from 55 to 69 cycles.
     - ``test=aging`` sends lone cells of flows 3 to 3 and 1 to 7 behind outputs that their
       peers mask in two slots of every 64, and fails on a cell that misses the bound or
       on an output not masked as built. On the matcher without urgency the cell of 3 to
       3 misses the bound. The reference model's self-test runs this row's case and the
       lone cell (without urgency 438 and 1,634 slots, never matched). The spine unit
       bench compares urgent ties with the model.
   * - R18
     - A ``TIMEOUT`` write requested in phase 14 or 15 of a slot: sections 6, 7.2 and 8 of
       the interface read differently on whether the next slot uses the new value, and
       "has not changed" is unclear for a cell appended to an aged partial head.
     - minor
     - Section 8 points to section 6, section 7.2 gives the sampling cycle (phase 15 of
       the slot before) and says "has not been taken since".
     - ``test=registers`` raises and lowers ``TIMEOUT`` in every cycle from 20 before to 2
       after a slot start. A cell appended to an aged partial head is not a run of its
       own.
