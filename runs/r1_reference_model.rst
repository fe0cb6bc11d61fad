============================================
Run record: input buffer study (finding R1)
============================================

The study sets the age timeout's reset value, the match iteration counts and the ingress
depth from the reference model described in the Bargello-FAB reference model document. It
answers finding R1 and the fourth hazard of the Bargello-FAB Architecture Plan, section 10,
together with the directed cases of findings R4 and R5. Sections 2 to 7 cover the match as
first specified, with separate aged, full and partial passes. Section 8 covers the match that
was adopted in its place. The study is run with ``make -C model/refmodel r1`` in about 86 s on
four threads. Every run ended with no model error, so flow order, exactly-once delivery,
stripe contents and stripe slot reuse held throughout.

1. Runs
=======

Each setting was run for 100,000 cycles with seeds 1 to 5 under four workloads at 90% of line
rate, one cell every 5 cycles per port on average. The workloads are listed below.

==================  =======================================================================
Workload            Arrivals and destinations
==================  =======================================================================
Fixed, uniform      One cell every 5 cycles, random phase per port, uniform destinations
Random, uniform     Bernoulli arrivals with p = 0.2 per cycle into the peer's queue, the port
                    starting at most one cell every 4 cycles, uniform destinations
Fixed, pattern      Fixed spacing, destinations 0 to 7 repeating, port i starting at i
Random, pattern     Random spacing, repeating destinations
==================  =======================================================================

2. Timeout and iteration sweep
==============================

The tables below give, for the match as first specified, the stall cycles summed over 5 seeds and
8 ports (4,000,000 port cycles) and the worst occupancy over all inputs, with the worst
stripe wait in cycles. The first table is at depth 32.

==========  =======  ===============  ===============  ===============  ===============  ======
Iterations  Timeout  Fixed, uniform   Random, uniform  Fixed, pattern   Random, pattern  Wait  
==========  =======  ===============  ===============  ===============  ===============  ======
1, 2, 1           1    199,108 /  32    329,542 /  32          0 /  26          0 /  30    1053
1, 2, 1           2    205,342 /  32    346,633 /  32          0 /  24          0 /  29    1065
1, 2, 1           4     54,506 /  32    158,278 /  32          0 /  28      1,398 /  32     743
1, 2, 1           8      1,397 /  32     37,197 /  32          0 /  20      3,873 /  32     445
1, 2, 1          16        203 /  32      7,611 /  32          0 /  20      2,423 /  32     315
1, 2, 1          32        265 /  32      5,986 /  32          0 /  20      2,267 /  32     539
1, 3, 0           1    260,326 /  32    380,619 /  32          0 /  27          0 /  28     971
1, 3, 0           2    388,765 /  32    487,327 /  32          0 /  26          0 /  30    1033
1, 3, 0           4    592,572 /  32    640,524 /  32          0 /  29      3,542 /  32     917
1, 3, 0           8    247,876 /  32    367,588 /  32    202,693 /  32    150,889 /  32     613
1, 3, 0          16    120,233 /  32    208,183 /  32    226,666 /  32    534,542 /  32     337
1, 3, 0          32    114,468 /  32    191,601 /  32    240,096 /  32    557,223 /  32     539
0, 3, 1           1        189 /  32      5,795 /  32          0 /  20      1,925 /  32     785
0, 3, 1           2        189 /  32      5,795 /  32          0 /  20      1,925 /  32     785
0, 3, 1           4        189 /  32      5,795 /  32          0 /  20      1,925 /  32     785
0, 3, 1           8        189 /  32      5,795 /  32          0 /  20      1,925 /  32     785
0, 3, 1          16        189 /  32      5,795 /  32          0 /  20      1,925 /  32     785
0, 3, 1          32        189 /  32      5,795 /  32          0 /  20      1,925 /  32     785
2, 1, 1           1    251,902 /  32    377,018 /  32          0 /  28          0 /  28     981
2, 1, 1           2    294,029 /  32    401,458 /  32          0 /  23          0 /  30     985
2, 1, 1           4     65,440 /  32    185,341 /  32          0 /  28      1,770 /  32     912
2, 1, 1           8      2,463 /  32     47,745 /  32          0 /  20      4,396 /  32     485
2, 1, 1          16     86,035 /  32    219,333 /  32          0 /  20    105,781 /  32     386
2, 1, 1          32    490,880 /  32    597,986 /  32          0 /  20    227,037 /  32     561
1, 1, 2           1    210,665 /  32    333,252 /  32          0 /  26          0 /  28    1029
1, 1, 2           2    218,024 /  32    334,922 /  32          0 /  23          0 /  31     953
1, 1, 2           4     45,282 /  32    155,825 /  32          0 /  28        902 /  32     821
1, 1, 2           8        183 /  32     22,178 /  32          0 /  20        314 /  32     445
1, 1, 2          16      1,561 /  32     50,040 /  32          0 /  20      8,904 /  32     348
1, 1, 2          32      9,838 /  32    123,996 /  32          0 /  20     10,608 /  32     549
==========  =======  ===============  ===============  ===============  ===============  ======

The second table is at depth 24.

==========  =======  ===============  ===============  ===============  ===============  ======
Iterations  Timeout  Fixed, uniform   Random, uniform  Fixed, pattern   Random, pattern  Wait  
==========  =======  ===============  ===============  ===============  ===============  ======
1, 2, 1           1    965,473 /  24    962,805 /  24        143 /  24        669 /  24     833
1, 2, 1           2    956,853 /  24    950,006 /  24          1 /  24      1,942 /  24     893
1, 2, 1           4    865,209 /  24    860,877 /  24        385 /  24     90,061 /  24     757
1, 2, 1           8    648,226 /  24    695,523 /  24          0 /  20    360,538 /  24     389
1, 2, 1          16    391,699 /  24    474,515 /  24          0 /  20    355,703 /  24     310
1, 2, 1          32    389,729 /  24    467,171 /  24          0 /  20    359,402 /  24     538
1, 3, 0           1  1,037,252 /  24  1,038,580 /  24        812 /  24        156 /  24     873
1, 3, 0           2  1,118,199 /  24  1,117,369 /  24        763 /  24      1,380 /  24     921
1, 3, 0           4  1,158,248 /  24  1,158,421 /  24      2,449 /  24    142,446 /  24     761
1, 3, 0           8  1,152,771 /  24  1,149,317 /  24  1,129,106 /  24  1,121,796 /  24     473
1, 3, 0          16  1,196,518 /  24  1,194,364 /  24  1,285,778 /  24  1,327,510 /  24     437
1, 3, 0          32  1,218,203 /  24  1,220,038 /  24  1,291,825 /  24  1,344,380 /  24     693
0, 3, 1           1    373,559 /  24    465,950 /  24          0 /  20    357,811 /  24     753
0, 3, 1           2    373,559 /  24    465,950 /  24          0 /  20    357,811 /  24     753
0, 3, 1           4    373,559 /  24    465,950 /  24          0 /  20    357,811 /  24     753
0, 3, 1           8    373,559 /  24    465,950 /  24          0 /  20    357,811 /  24     753
0, 3, 1          16    373,559 /  24    465,950 /  24          0 /  20    357,811 /  24     753
0, 3, 1          32    373,559 /  24    465,950 /  24          0 /  20    357,811 /  24     753
2, 1, 1           1  1,001,208 /  24    994,467 /  24        303 /  24        399 /  24     849
2, 1, 1           2    974,776 /  24    968,399 /  24          0 /  23      2,328 /  24     793
2, 1, 1           4    863,482 /  24    861,667 /  24        275 /  24     86,314 /  24     961
2, 1, 1           8    770,622 /  24    760,740 /  24          0 /  20    369,344 /  24     369
2, 1, 1          16    872,561 /  24    870,805 /  24          0 /  20    747,242 /  24     329
2, 1, 1          32    895,208 /  24    890,470 /  24          0 /  20    762,300 /  24     537
1, 1, 2           1    964,655 /  24    963,387 /  24        143 /  24        358 /  24     849
1, 1, 2           2    945,555 /  24    942,503 /  24          0 /  23      1,199 /  24     741
1, 1, 2           4    841,968 /  24    832,120 /  24        541 /  24     84,127 /  24     839
1, 1, 2           8    345,086 /  24    489,095 /  24          0 /  20    150,948 /  24     405
1, 1, 2          16    367,265 /  24    494,731 /  24          0 /  20    225,365 /  24     313
1, 1, 2          32    441,423 /  24    545,592 /  24          0 /  20    226,449 /  24     539
==========  =======  ===============  ===============  ===============  ===============  ======

3. Values for the first match
=============================

The values below were chosen for the match as first specified. Section 8 replaces the three
iteration counts.

=================  =====  ===================================================================
Parameter          Value  Reason
=================  =====  ===================================================================
``TIMEOUT_RESET``  16     Fewest stalls with an aged pass. Below 8 the aged pass serves
                          partial stripes too small and too early. Above 16 nothing improves
                          and the worst wait grows from 315 to 539 cycles.
``ITER_AGED``      1      Needed to bound the wait of a partial stripe (section 5). The set
                          (0, 3, 1) has no aged pass and is not eligible.
``ITER_FULL``      2      (1, 2, 1) is the best set over all four workloads at timeout 16.
``ITER_PARTIAL``   1      (1, 3, 0) without a partial pass stalls on the pattern workloads.
``INGRESS_DEPTH``  32     Depth 24 stalls in every setting, at least 345,086 cycles.
=================  =====  ===================================================================

4. Stalls at depth 32
=====================

With these values the input buffer still fills. The 203 stall cycles at fixed spacing are
spread over the seeds, and with random spacing there are 7,611. The mean occupancy is 21.6
cells. Most of it is partial stripes, because a flow receives one cell every 40 cycles and
needs 160 cycles to fill a stripe, while each input must send a stripe in about nine of every
ten slots (3.55 cells per stripe against 3.2 cells arriving per slot). A stripe served early
as a partial one costs a later slot, so the buffer cannot simply be drained of partial
stripes. The requirement that ingress never stalls is therefore not met by the match as
specified, and it stays open.

The attempts below were run at timeout 16 under the same workloads and seeds. Each cell gives
stall cycles, worst occupancy and mean occupancy. The first row is the setting before any
change.

=======================  =====  =======  ===================  ===================  =================  ===================  ====
Match                    Depth  Iter.    Fixed, uniform       Random, uniform      Fixed, pattern     Random, pattern      Wait
=======================  =====  =======  ===================  ===================  =================  ===================  ====
As specified             32     1, 2, 1  203 / 32 / 21.6      7,611 / 32 / 22.1    0 / 20 / 16.9      2,423 / 32 / 21.7    315
Pressure aging at 28     32     1, 2, 1  459,096 / 32 / 27.9  595,935 / 32 / 29.5  0 / 20 / 16.9      350,139 / 32 / 27.4  1225
Partial key = count      32     1, 2, 1  32 / 32 / 20.3       1,879 / 32 / 20.7    0 / 30 / 19.6      320 / 32 / 20.5      315
Aged in full pass        32     0, 2, 2  0 / 31 / 19.6        797 / 32 / 20.1      0 / 20 / 16.9      60 / 32 / 19.8       307
Aged in full, count key  32     0, 2, 2  0 / 28 / 18.0        63 / 32 / 18.5       0 / 26 / 18.1      11 / 32 / 18.5       299
Same, crowded at 24      32     0, 2, 2  0 / 29 / 18.0        6 / 32 / 18.6        0 / 26 / 18.1      0 / 31 / 18.5        299
Aged in full pass        24     0, 2, 2  72,878 / 24 / 19.6   195,104 / 24 / 19.7  0 / 20 / 16.9      132,546 / 24 / 19.5  309
Same, crowded at 24      24     0, 2, 2  8,776 / 24 / 18.0    72,382 / 24 / 18.3   1,377 / 24 / 18.1  40,008 / 24 / 18.4   299
=======================  =====  =======  ===================  ===================  =================  ===================  ====

The attempts were these.

Pressure aging marks every flow of an input with 28 or more cells as aged. It failed badly,
because the aged pass then serves small partial stripes, which costs slots and fills the
buffer further.

Keying the partial pass by the flow's cell count sends 3-cell partial stripes before 1-cell
ones. It cut the stalls about fivefold. It needs ``req_partial`` as a 2-bit count per flow,
a change of the tile's ports.

Folding the aged requests into the full pass gives them a key above every weight, so every
output still grants an aged request first and ties still follow the rr order. The aged pass's
iteration then goes to the partial pass. This needs no port change and removes every stall at
fixed spacing, with one cell of margin (worst occupancy 31). With the count key as well the
worst occupancy at fixed spacing is 28.

Raising the keys of an input holding 24 or more cells needs one more bit per input from the
tile. With the two changes above it leaves 6 stall cycles with random spacing. This variant
was not adopted and has since been removed from the model, so ``make r1`` no longer produces
its two rows.

Random spacing stalls in every attempt. Its bursts can run at one cell every 4 cycles for
long stretches, which no input can drain with one stripe per slot once destinations spread.
A later snapshot was not tried, because the match already uses the 10 cycles from the
snapshot to the grant register. Cell slots are already freed at their last read. Depth 24
stalls under every attempt, so a smaller depth is not possible.

The change of match (aged requests in the full pass, iterations 0, 2, 2) and the 2-bit
partial count were proposed for the specification and adopted (section 8).

5. Aged trickle (finding R4)
============================

Inputs 0 and 2 to 7 each sent one cell to output 3 every 7 slots, one input per slot, and
input 1 sent one cell every 5, 8, 16 or 32 cycles to output 3, for 100,000 cycles at depth 32
with iterations (1, 2, 1). The rows below give port 1's stall cycles and the worst wait of
any stripe in cycles. Section 8.2 repeats the case with the adopted match.

=======  ====================  ===================  ====================  ====================
Timeout  Gap 5                 Gap 8                Gap 16                Gap 32
=======  ====================  ===================  ====================  ====================
0 (1)    74,840 stalls, 777    74,688 stalls, 777   0 stalls, 342         0 stalls, 150
1        74,840 stalls, 777    74,688 stalls, 777   0 stalls, 342         0 stalls, 150
16       33,065 stalls, 278    0 stalls, 278        0 stalls, 278         0 stalls, 118
255      21,889 stalls, 2,854  0 stalls, 358        0 stalls, 358         0 stalls, 118
=======  ====================  ===================  ====================  ====================

Every wait is bounded, so no input is starved. At a gap of 5 cycles output 3 is offered 0.26
cells per cycle against 0.25, and port 1 stalls at every timeout. At timeouts 0 and 1 every
trickle cell is served alone and aged, which spends output 3's slots on 1-cell stripes, so
port 1 stalls already at a gap of 8. At 16 it does not.

6. Count arrival (finding R5)
=============================

Output 2 received a 1-cell then a 4-cell stripe and output 3 a 4-cell then a 1-cell stripe
in slots 11 and 12. The report lines are below, first with egress credits free and then with
them held until cycle 400 so that the stripes leave back to back. The margin is the decision
cycle minus the cycle in which the count reached the tile register.

::

  egress credits free
    output input count grant slot count in reg     decision  first read margin  plane 0 margin
    2      0     1     11         191              210       211        19      23
    3      1     4     11         192              210       211        18      22
    2      4     4     12         214              226       227        12      16
    3      5     1     12         214              226       227        12      16
  egress credits held until cycle 400 (stripes back to back)
    2      0     1     11         191              399       400        208     212
    3      1     4     11         192              399       400        207     211
    2      4     4     12         403              403       404        0       4
    3      5     1     12         403              415       416        12      16
    count stall cycles 0, errors 0

No count was late. The 4-cell stripe after a 1-cell stripe took its count in the very cycle it
reached the tile register, so that case has no slack.

7. Stripe latency
=================

One full stripe was sent into an empty fabric with its last ingress beat at each of the 16
phases. The worst latency to the first egress beat of the stripe is 44 cycles against the
specification's 68. It is lower than the plan's 57 because the stripe's first cell is
requested as a partial stripe and the take collects the later cells. With the partial pass
off the model gives 41 to 56 cycles, one cycle under the plan's budget, since it passes the
read data straight into the egress register.

::

  FIGURE stripe_latency_cycles 44
  worst with full stripes only: 56

8. Adopted match
================

The match as first specified stalls ingress at depth 32 (203 stall cycles at fixed spacing,
7,611 with random spacing) because the buffer holds too many partial stripes. The separate
aged pass spends one of the four iterations, and the single partial iteration picks among
partial stripes by the rr order alone, so a 1-cell stripe often takes an idle pair that a
3-cell stripe could have used.

The adopted match has two passes. The first pass (``ITER_FULL`` = 2 iterations) takes aged
requests and full stripes together. An aged request has the key ``KEY_AGED`` = 16, above every
weight, and any other request has its weight as key. Aged requests therefore still outrank
full stripes, and among themselves they tie and are served in the rr order. The second pass
(``ITER_PARTIAL`` = 2 iterations) takes partial stripes keyed by their cell count, which
``req_partial`` now carries as 2 bits per flow. ``ITER_AGED`` is 0. The model now uses this
match by default, and the first match stays available for the study (``--match first``).
With key 16 the model gives exactly the figures it gave with key 64 in the variant
"aged in full, count key" of section 4, as expected since the order of the keys is the same.

The before-and-after table below is at timeout 16 over the same workloads and seeds. Each
cell gives stall cycles, worst occupancy and mean occupancy.

========================  =====  ===================  ===================  ==================  ===================  ====
Match                     Depth  Fixed, uniform       Random, uniform      Fixed, pattern      Random, pattern      Wait
========================  =====  ===================  ===================  ==================  ===================  ====
First, 1, 2, 1            32     203 / 32 / 21.6      7,611 / 32 / 22.1    0 / 20 / 16.9       2,423 / 32 / 21.7    315
Adopted, 0, 2, 2          32     0 / 28 / 18.0        63 / 32 / 18.5       0 / 26 / 18.1       11 / 32 / 18.5       299
First, 1, 2, 1            24     391,699 / 24 / 21.3  474,515 / 24 / 21.3  0 / 20 / 16.9       355,703 / 24 / 20.9  310
Adopted, 0, 2, 2          24     7,950 / 24 / 17.9    72,183 / 24 / 18.3   1,377 / 24 / 18.1   40,729 / 24 / 18.4   297
========================  =====  ===================  ===================  ==================  ===================  ====

The mean stripe at fixed uniform spacing falls from 3.55 to 3.36 cells, so each input now
sends a stripe in about 95 of every 100 slots instead of 90, and the mean occupancy falls by
3.6 cells. The throughput is 716.8 Gb/s in both cases.

8.1 Timeout sweep
-----------------

The adopted match was swept over the timeout at both depths. The table below gives stall
cycles and worst occupancy, with the worst stripe wait in cycles.

=====  =======  ===================  ===================  ================  =================  =====
Depth  Timeout  Fixed, uniform       Random, uniform      Fixed, pattern    Random, pattern    Wait
=====  =======  ===================  ===================  ================  =================  =====
32     1        264,986 / 32         380,353 / 32         0 / 28            0 / 28             1,009
32     2        315,871 / 32         437,779 / 32         0 / 23            1 / 32             957
32     4        134,554 / 32         266,571 / 32         0 / 28            2,261 / 32         1,129
32     8        6 / 32               9,120 / 32           0 / 28            5 / 32             385
32     16       0 / 28               63 / 32              0 / 26            11 / 32            299
32     32       0 / 29               56 / 32              0 / 26            11 / 32            538
24     1        1,005,365 / 24       1,011,965 / 24       312 / 24          338 / 24           885
24     2        996,258 / 24         994,378 / 24         0 / 23            1,914 / 24         849
24     4        881,051 / 24         876,218 / 24         877 / 24          81,209 / 24        803
24     8        123,781 / 24         292,505 / 24         1,392 / 24        47,386 / 24        385
24     16       7,950 / 24           72,183 / 24          1,377 / 24        40,729 / 24        297
24     32       7,728 / 24           67,270 / 24          1,377 / 24        40,729 / 24        537
=====  =======  ===================  ===================  ================  =================  =====

Below a timeout of 8 the aged requests are small partial stripes, which take slots from full
stripes, just as with the first match. Depth 24 stalls at every timeout, so the depth stays 32.

Timeouts 16 and 32 differ only under random uniform spacing. Because 5 seeds give few
stalls, both were also run with seeds 1 to 20 (``fabmodel run --timeout T --workload W
--seed N``). Random uniform spacing gave 328 stall cycles at 16 and 197 at 32, random pattern
spacing 17 at both, and fixed spacing none at either, with a worst occupancy of 29 at both.

8.2 Aged trickle
----------------

The trickle of section 5 was repeated with the adopted match. Each cell below gives port 1's
stall cycles and the worst wait of any stripe in cycles.

=======  ====================  ==================  ==================  ==================
Timeout  Gap 5                 Gap 8               Gap 16              Gap 32
=======  ====================  ==================  ==================  ==================
0 (1)    74,840 stalls, 777    74,696 stalls, 777  0 stalls, 342       0 stalls, 150
1        74,840 stalls, 777    74,696 stalls, 777  0 stalls, 342       0 stalls, 150
16       33,016 stalls, 278    0 stalls, 246       0 stalls, 150       0 stalls, 150
32       24,273 stalls, 534    0 stalls, 246       0 stalls, 150       0 stalls, 150
255      21,872 stalls, 2,710  0 stalls, 246       0 stalls, 150       0 stalls, 150
=======  ====================  ==================  ==================  ==================

Every wait stays bounded. At timeouts 0 and 1 port 1 still stalls at a gap of 8, as with the
first match. At timeout 16 the worst waits at gaps 8 and 16 are shorter than with the first
match (246 and 150 cycles against 278).

8.3 Counts and latency
----------------------

The count case of section 6 gives the same report lines, with margins of 0 and 12 cycles and
no count stall. The stripe latency over the 16 phases is 29 to 44 cycles, and 41 to 56 with
the partial pass off, the same as with the first match. The last cell of the stripe leaves
at most 56 cycles after its last ingress beat.

::

  FIGURE stripe_latency_cycles 44
  worst with full stripes only: 56
  worst with the first match: 44
  model errors over the study: 0

8.4 Timeout reset value
-----------------------

``TIMEOUT_RESET`` stays at 16. The sweep gives no stall at fixed spacing from a timeout of
16 upward, and every timeout of 8 or less stalls. A timeout of 32 removes some stalls under
random uniform spacing (197 against 328 cycles over 20 seeds) but does not remove them, and it
raises the worst stripe wait from 299 to 538 cycles and the trickle wait at a gap of 5 from
278 to 534 cycles.

8.5 Remaining stalls
--------------------

With the adopted match at timeout 16 and depth 32, ingress never stalls at fixed spacing, and
the worst occupancy there is 28 cells over seeds 1 to 5 (29 over seeds 1 to 20). With random spacing the buffer still fills. The figures are 63 stall
cycles with uniform destinations and 11 with the repeating pattern, in 4,000,000 port cycles
(328 and 17 in 16,000,000 port cycles over 20 seeds). Random spacing allows long bursts at
one cell every 4 cycles, faster than one stripe per slot can drain once the destinations
spread. The stall goal is met for fixed
spacing and stays open for random spacing with these figures.

9. Not run or unchecked
=======================

The model's timing inside the tile (sender reads, receiver writes, count path) is assumed,
not taken from RTL, so the figures must be confirmed by the testbench's workload run. Reset,
the register port, a timeout written in traffic, and egress credit gaps inside a stripe were
not exercised. The model's match has not been compared cycle by cycle with the RTL matcher.
The removed crowded-input variant cannot be rerun.
