=============================================
Run record: urgent aged requests in the match
=============================================

The match of the Bargello-FAB specification, section 3, now makes an aged request urgent
once its wait has spanned two starts of the 64-slot cycle of the rotation. An urgent
request has key 17, above every other aged request, and two urgent requests are ordered by
the snapshot that started their waits. Every other tie keeps the rotation. The RTL matcher
holds this state in ``snap_waited``, ``snap_urgent``, ``output_age`` and ``input_age``. The
reference model (Bargello-FAB reference model, section 2), its self-test and the spine's
matcher unit bench were brought to the same rule, and the buffer study was repeated.

1. Cause
========

The rotation gives every aged flow (i, d) one slot of 64 in which it comes first at both
ends, with r = (i - d) mod 8 and q = (d - i) mod 8. A mask that recurs in that slot defeats
it (Bargello-FAB design review, R17). In the model's R17 case eleven flows are aged, flow 3
to 0 is served by the rotation only in slot 43 of 64, and port 0's egress peer withholds
credits in cycles 640 to 679 of every 1,024, which masks output 0 in that slot. With the
rotation alone flow 3 to 0 was matched 4 times in 30,000 cycles and waited up to 438
unmasked slots. A lone cell of flow 3 to 3, whose slot 0 of 64 is masked by port 3's peer,
was never matched and had waited 1,634 unmasked slots when the run ended.

2. First variant
================

The first change ordered every aged tie in the aged and full passes by the start of its
wait, with the lower port number for waits that started together. It bounds both cases,
but it moves the buffer study. At timeout 16 and depth 32 the stall figure at random
spacing with uniform destinations rose from 55 to 69 cycles, which the requirements do not
allow, and the worst stripe wait went from 298 to 299 cycles. The variant was rebuilt from
a copy of the model for this record and its study repeated, since no study of it had been
kept. The lines below are from that copy's check and study.

::

  ok   aged bound, R17 flow 3->0 against a peer masking slot 43: worst 0 slots urgent (0 urgent waits), 4 aged, flow 3->0 0 urgent and 4 aged in 13 stripes
  ok   aged bound, lone cell 3->3 against a peer masking slots 63 and 0: worst 0 slots urgent (0 urgent waits), 3 aged, flow 3->3 0 urgent and 3 aged in 1 stripes
  adopted                  32    0,2,2  16               0 / 29 / 18.0         69 / 32 / 18.6          0 / 27 / 18.1          0 / 31 / 18.5    299     2   716.8

The same variant helps at short timeouts. At timeout 1 and depth 32 the adopted match
stalled for 14,688 cycles at fixed spacing against 227,753, and at timeout 8 the worst
stripe wait fell from 500 to 278 cycles. At timeout 32 every figure was unchanged.

3. Adopted variant
==================

``startWaits()`` derives each flow's wait start and urgency from the snapshot before and
the match computed in between. ``match()`` keys an urgent request 17 in the full pass and
orders two urgent requests by their waits. The new setting ``urgency``, on by default,
turns this off and leaves the rotation alone. The model also reports the urgent wait, which
counts the unmasked slots from the snapshot at which a request becomes urgent to its match.

The study with urgency is byte for byte the same as the study with the rotation alone. A
copy of the model that counts urgent requests saw none over the whole study, so no request
of the study waits long enough to become urgent. The study took 37 to 42 s on three
threads with no model error.

4. Self-test
============

``make -C model/refmodel check`` passes. Three of the four wait-order cases now set urgent
requests, the case of the aged key and the weight is back on the rotation, and two new
cases show that two aged requests that are not urgent follow the
grant and the accept rotations whatever their waits. An urgent request goes ahead of aged
requests that come first in both rotations. In 4,000 random request sets in which urgency
is a prefix of the wait order, the first urgent request is matched in one iteration. Five
urgency cases hold a request of flow 2 to 5 aged from a given snapshot. It turns urgent at
191 from a start at 63 or at 100, and not at 127. A restart by a match computed at 200 and
a clear at 260 remove urgency until 319 and 383. Over the starts 0 to 63 it turns urgent 65
to 128 snapshots after the start.

Every bound case now requires an urgent wait of at most 64 slots and an aged wait of at
most 192 slots. The R17 and lone-cell cases also run with ``urgency`` off and must then
break the bound. The table below gives their waits in unmasked slots.

==========================  ==================  ==================  ==================
Case                        Rotation alone      Wait order for all  Urgency, adopted
==========================  ==================  ==================  ==================
R17 flow 3 to 0, aged       438                 4                   117
R17 flow 3 to 0, urgent     346                 0                   1
R17 flow 3 to 0, stripes    4                   13                  12
Lone cell 3 to 3, aged      1,634, not matched  3                   65
Lone cell 3 to 3, urgent    1,570               0                   1
==========================  ==================  ==================  ==================

A copy of the model with ``urgency`` off by default fails seven cases, the two bound cases
among them.

::

  FAIL aged bound, R17 flow 3->0 against a peer masking slot 43: worst 346 slots urgent (4 urgent waits), 438 aged, flow 3->0 346 urgent and 438 aged in 4 stripes
  FAIL aged bound, lone cell 3->3 against a peer masking slots 63 and 0: worst 1570 slots urgent (1 urgent waits), 1634 aged, flow 3->3 1570 urgent and 1634 aged in 0 stripes
  CHECK FAIL

The stored copy of the old model gives the same 438 and 1,634 slots in its own bound
checks. A copy that makes a request urgent at the first start of the cycle fails all five
urgency cases.

5. Buffer study
===============

The table below compares the three rules for the adopted match (iterations 0, 2, 2) at
timeout 16 over seeds 1 to 5. Each cell gives stall cycles in 4,000,000 port cycles, worst
occupancy and mean occupancy. The wait is the worst stripe wait in cycles, and the aged
wait is in slots.

===============  =====  ===================  ===================  ==================  ===================  ====  ====
Rule             Depth  Fixed, uniform       Random, uniform      Fixed, pattern      Random, pattern      Wait  Aged
===============  =====  ===================  ===================  ==================  ===================  ====  ====
Rotation alone   32     0 / 29 / 18.0        55 / 32 / 18.6       0 / 27 / 18.1       0 / 31 / 18.5        298   2
Wait order       32     0 / 29 / 18.0        69 / 32 / 18.6       0 / 27 / 18.1       0 / 31 / 18.5        299   2
Urgency          32     0 / 29 / 18.0        55 / 32 / 18.6       0 / 27 / 18.1       0 / 31 / 18.5        298   2
Rotation alone   24     8,231 / 24 / 18.0    75,596 / 24 / 18.4   1,452 / 24 / 18.1   42,131 / 24 / 18.4   307   3
Wait order       24     8,228 / 24 / 18.0    73,039 / 24 / 18.3   1,452 / 24 / 18.1   42,131 / 24 / 18.4   299   2
Urgency          24     8,231 / 24 / 18.0    75,596 / 24 / 18.4   1,452 / 24 / 18.1   42,131 / 24 / 18.4   307   3
===============  =====  ===================  ===================  ==================  ===================  ====  ====

6. Spine unit benches
=====================

The matcher bench keeps each flow's wait start and its two urgency bits as the RTL does,
keys urgent requests 17 and orders their ties by wait. Each slot record now begins with the
slot number. The compare checks that the records are consecutive and that rr and accept_rr
follow the slot number, then carries the wait starts and the urgency from record to record
through the model's ``startWaits()`` and replays the match. Three of four epochs of 400
slots hold most flows aged, and most flows stay aged after their match. In three of four
of those, every output is released once a slot except in match slots blocked by a random
pattern that repeats every 8 or every 64 slots, so the flows served in the blocked slots
wait until they turn urgent. The run grew from 4,000 to 8,000 slots. ``sh
tests/unit/spine/run.sh`` passed.

::

  PASS  matcher_tb +seed=1 +dump=build/spine/unit/slots_1.txt  slots 8000, grants 36886 (aged 30188, full 6011, partial 687), masked outputs 24906, urgent requests 1920, urgent ties 257 (130 against the rotation), errors 0
  PASS  match_compare seed 1  records 8000, grants 36886, urgent requests 1920, urgent ties 168, matches changed by urgency 226, mismatches 0

Over the five seeds the compare judged 980 urgent ties (an output or an input with two or
more urgent requests) and 1,347 matches that differ from those of the rotation alone, with
no mismatch. The bench saw 1,297 comparisons between two urgent requests, 657 of them
decided against the rotation. The spine bench passed its three seeds.

With the compare's urgency turned off the script failed on every seed, with 226 to 338
mismatches from record 129 or 130 on (slot 128, the first in which a request can be
urgent), and it passed again once restored. Two copies of the
matcher were built in the spine build folder. With the urgent tie at an output left to the
rotation, the bench reported errors from cycle 2,058 and the compare found 2 mismatches in
the 130 records written before the bench stopped. With urgency at the first start of the
cycle, the bench reported errors from cycle 1,034 and the compare found 1 mismatch.

The tile unit regression passed 16 of 16 runs and the egress unit benches 23 of 23.

7. Not run or unchecked
=======================

The fabric testbench was not run. The model's slot 0 starts at cycle 0 and the RTL's three
cycles before ``fab_ready`` rises, and since urgency depends on n mod 64 the two were not
aligned at fabric level. No bench measures the wait bound on the RTL, only the match of
each slot against the model. The spine bench drives aged requests at random in every cycle
and so sees no urgency. The first variant was rebuilt from its
description, and only the rows of the adopted match were compared.
