==================================================
Run record: accept rotation in the reference model
==================================================

The match of the Bargello-FAB specification, section 3, now turns its accept orders apart
from its grant orders. For the match computed in slot n, output d prefers input (r + d) mod 8
with r = n mod 8, and input i prefers output (q + i) mod 8 with q = (n / 8 rounded down)
mod 8. The RTL matcher already does this with its counters ``rr`` and ``accept_rr``. The
reference model (Bargello-FAB reference model, section 2) and the spine's matcher unit bench
were brought to the same rule, and the buffer study of the run record of the input buffer
study was repeated with it.

1. Cause
========

With one rotation for grants and accepts, a set of three aged flows (i, e), (i, d) and
(j, d) can keep (i, d) unmatched for ever. With flows 0 to 4 and 4 to 6 backlogged and aged,
output 6 puts input 0 ahead of input 4 only for r = 7, 0, 1 and 2, and in exactly those
slots input 0 prefers output 4. Output 6 then takes input 4 in the second iteration, so a
cell of flow 0 to 6 waits as long as the backlogs last. With the two rotations every aged
flow comes first at both ends in the slot with r = (i - d) mod 8 and q = (d - i) mod 8, and
so is matched within 64 slots while its output is not masked.

2. Model change
===============

``match()`` takes the number of the match slot instead of rr and derives both start
points from it. The snapshot passes the slot after the snapshot, so r is unchanged for
every slot. The first specified match, kept for the study, uses the same rotation. The model
now also reports the aged wait, the number of match slots from the first one in which a
flow's request is aged to the one that matches it, counted while its output is not masked
and restarted after a masked slot. A request still waiting at the end counts one slot more
than it has waited.

``make -C model/refmodel check`` gained two match cases and ten fabric cases, listed in the
Bargello-FAB reference model, section 5. The fabric cases are nine aged triples (flow 0 to 6
against 0 to 4 and 4 to 6 at timeouts 1 to 4, and five triples of other offsets) and the
seven flows 0 to 4, 1 to 3, 1 to 4, 3 to 4, 4 to 3, 5 to 4 and 6 to 3 at timeout 16, each fed
at 1.25 times its share of an all-aged match. A copy of the model with the accept start set
back to r was built in the model's build folder and fails 12 of the new cases.

::

  new rule
  ok   accept order turns every eight slots
  ok   aged flow wins its slot of 64: 0 of 3200 request sets missed
  ok   aged bound, 0->4 0->6 4->6 at timeout 1: worst 48 slots, flow 0->6 48 slots in 12 stripes
  ok   aged bound, 2->2 2->3 1->3 at timeout 2: worst 63 slots, flow 2->3 63 slots in 13 stripes
  ok   aged bound, seven flows into outputs 3 and 4 at timeout 16: worst 64 slots, flow 1->4 64 slots in 70 stripes
  CHECK PASS
  accept start set back to r
  FAIL accept order turns every eight slots
  FAIL aged flow wins its slot of 64: 978 of 3200 request sets missed
  FAIL aged bound, 0->4 0->6 4->6 at timeout 1: worst 1684 slots, flow 0->6 1684 slots in 1 stripes
  FAIL aged bound, 2->2 2->3 1->3 at timeout 2: worst 1683 slots, flow 2->3 1683 slots in 1 stripes
  FAIL aged bound, seven flows into outputs 3 and 4 at timeout 16: worst 95 slots, flow 1->4 95 slots in 60 stripes
  CHECK FAIL

The worst aged wait of the nine triples with the new rule is 24 to 63 slots, and that of the
seven flows is exactly 64. With the old rule each triple's flow (i, d) is matched once as the
egress credits are released at cycle 800 and at most once more in the 30,000 cycles, after an
aged wait of 1,047 to 1,684 slots. In the seven-flow case the old rule still matches flow 1
to 4, 60 times in 60,000 cycles against 70, but lets it wait up to 95 slots. The inputs in
that case fill and stall, since every flow is fed faster than the outputs serve it.

3. Buffer study
===============

``make -C model/refmodel r1`` ran in 28 s on four threads with no model error. The copy with
the old rule repeats every figure of the run record of the input buffer study exactly,
including the 20-seed runs of its section 8.1. The table below compares the adopted match
(iterations 0, 2, 2) at timeout 16 over seeds 1 to 5. Each cell gives stall cycles in
4,000,000 port cycles, worst occupancy and mean occupancy. The wait is the worst stripe wait
in cycles, and the aged wait is in slots.

========  =====  ===================  ===================  ==================  ===================  ====  =====
Rotation  Depth  Fixed, uniform       Random, uniform      Fixed, pattern      Random, pattern      Wait  Aged
========  =====  ===================  ===================  ==================  ===================  ====  =====
Old       32     0 / 28 / 18.0        63 / 32 / 18.5       0 / 26 / 18.1       11 / 32 / 18.5       299   2
New       32     0 / 29 / 18.0        55 / 32 / 18.6       0 / 27 / 18.1       0 / 31 / 18.5        298   2
Old       24     7,950 / 24 / 17.9    72,183 / 24 / 18.3   1,377 / 24 / 18.1   40,729 / 24 / 18.4   297   2
New       24     8,231 / 24 / 18.0    75,596 / 24 / 18.4   1,452 / 24 / 18.1   42,131 / 24 / 18.4   307   3
========  =====  ===================  ===================  ==================  ===================  ====  =====

The throughput at fixed uniform spacing is 716.8 Gb/s with both rules, with a mean stripe of
3.36 cells. Ingress does not stall at fixed spacing at depth 32, and depth 24 still stalls in
every setting, so the depth stays 32.

The timeout figures that set ``TIMEOUT_RESET`` are listed below for depth 32. The 20-seed
runs are ``fabmodel run --timeout T --workload W --seed N`` for seeds 1 to 20.

=========================================================  ==========  ==========
Figure                                                     Old         New
=========================================================  ==========  ==========
Stall cycles at timeout 8, fixed uniform                   6           29
Worst stripe wait, timeout 16                              299         298
Worst stripe wait, timeout 32                              538         538
Stall cycles at timeout 32, random uniform, 5 seeds        56          66
Stall cycles, random uniform, 20 seeds, timeout 16 / 32    328 / 197   281 / 242
Stall cycles, random pattern, 20 seeds, timeout 16 / 32    17 / 17     2 / 2
Worst occupancy, fixed spacing, 20 seeds, timeout 16 / 32  29 / 29     29 / 30
=========================================================  ==========  ==========

The timeout stays 16. Every timeout of 8 or less still stalls at fixed spacing, 16 and 32
both give no stall there, and 32 raises the worst stripe wait from 298 to 538 cycles. Over 20
seeds 32 still gives fewer random uniform stalls than 16, but not over 5.

The first specified match moves as well, at timeout 16 and depth 32 from 203, 7,611, 0 and
2,423 stall cycles to 223, 7,360, 0 and 2,390, with a worst wait of 312 cycles against 315.
It still stalls at fixed spacing at every timeout. The aged trickle, the count arrival case
and the stripe latency (29 to 44 cycles, 41 to 56 with the partial pass off) give the same
figures as before. The pressure aging variant, whose aged requests crowd every input, had an
aged wait of 72 slots with the old rule and has 48 with the new one.

4. Spine unit benches
=====================

The matcher bench keeps its own ``accept_rr``, steps it when rr wraps, orders its accepts
from it and writes it into every slot record after rr. The compare forms the slot number
8 accept_rr + rr and replays the record through the model's match. ``sh
tests/unit/spine/run.sh`` passed.

::

  PASS  matcher_tb +seed=1 +dump=build/spine/unit/slots_1.txt  slots 4000, grants 17508 (aged 8983, full 6262, partial 2263), masked outputs 10546, errors 0
  PASS  match_compare seed 1  records 4000, grants 17508, mismatches 0
  PASS  spine_tb +seed=1  grants 3404, slots 648, link words checked 103520

The five seeds gave 16,278 to 19,450 grants and no mismatch. With the compare's q raised by
one, every seed failed (first mismatch at record 3 to 22). The unchanged compare built
against the copy with the old rule finds 507 to 765 mismatches in each seed's 4,000 records.
Before the change the bench and the compare failed, seen on seeds 4 and 5. The tile unit
regression passed 16 of 16 runs and the egress unit benches 23 of 23, on the RTL in which the
tile's timeout register loads on the slot boundary and the spine's reset synchronizer has
three stages.

5. Not run or unchecked
=======================

The fabric testbench was not run, and the model's slot numbering was not aligned with the
RTL's slot 0 at fabric level. The matcher bench counts rr and accept_rr itself from the
reset release and sees the matcher's counters only through its grants. The seven-flow case does not reproduce a flow that is never matched
with the old rule, only a wait beyond the bound. The specification's figures that quote the
study were not changed here.
