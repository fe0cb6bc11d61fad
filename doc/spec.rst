===============================
Bargello-FAB specification
===============================

1. Design
=========

Bargello-FAB is the cell switch fabric of an 8x100GbE aggregation switch. It takes eight
ingress cell streams of 128 bits from the ingress packet buffers and delivers every cell to
one of eight egress streams, in order within each flow. It is an in-order-queuing parallel
packet switch in the sense of "A Parallel Packet Switch Achieving In-Order Cell Delivery
with Combined-Input-and-Output Queuing Switches" (Dai, Su and Sun, Journal of Software,
2008), sections 2 and 3, with eight ports, four switch planes and no speedup.

The fabric is built from four identical hardened tiles and a spine. A tile serves two
ports. It holds each port's input buffer with its virtual output queues, the stripe
sender, the plane receivers, the output queue and the reassembler. The spine holds the four
plane crossbars, the matcher, the count FIFOs and the register port. The design runs on one
clock, ``clk``, at 1.0 GHz in ASAP7 and is signed off at two levels, ``bargello_tile`` and
``bargello_fab``.

The ports, registers and the cycle timing seen at the tile ports are given in the
interface document (Bargello-FAB interface, sections 1 to 8). This document gives the
function, the organization and the physical plan.

2. Cells, flows and striping
============================

A cell is 64 bytes and moves as four 128-bit beats. Beat 0 carries the 8-byte header,
whose bits [2:0] give the destination port. The other 56 bytes are payload, so a port that
takes one cell every four cycles carries 112 Gb/s of payload at 1.0 GHz, 12% above line
rate. A flow is the pair of ingress and egress port.

Each input stripes a flow's cells round-robin over planes 0 to 3 and keeps one striping
pointer per output. Four consecutive cells of a flow form a stripe with one cell in each
plane. A stripe with fewer cells is partial. A cell's plane is chosen in the cycle in which
it is appended to its list. When a partial stripe is sent, the input takes every cell of
the flow and resets the flow's pointer to plane 0 in the same cycle, so every stripe starts
in plane 0 and its oldest cell is the plane 0 cell.

The cells stay in the input buffer. Each input keeps 32 linked lists, one for each plane
and output, with a head, a tail and a next pointer per cell slot. For a flow of n cells the
plane 0 list holds the most cells and the plane 3 list n/4 (rounded down), which is the
flow's count of full stripes.

3. Match
========

Time is divided into slots of 16 cycles. In every slot the matcher computes one matching
of inputs to outputs from a snapshot of the request registers, and in the next slot every
matched input sends one stripe, one cell per plane, over all four crossbars. A plane link
is 32 bits wide, so a cell crosses its plane in exactly one slot.

Each input reports three requests for each of its eight flows.

============  ========================================================================
Request       Meaning
============  ========================================================================
weight        Full stripes of the flow, saturating at 15
aged          The flow holds cells and its head stripe is at least the timeout old
partial       Cells of the flow when it holds one to three, else zero
============  ========================================================================

The age of a head stripe is the number of slot starts since its oldest cell was appended,
up to 255. The timeout is the register ``TIMEOUT``, 1 to 255 slots.

An output with four stripes in flight (granted and not yet released by the reassembler) is
masked from the match. The match then has three priority levels in two passes, each an
iterative longest-queue-first match over the inputs and outputs that are still free.

1. Aged and full pass. Aged requests with the key 16, or 17 once urgent (below), and
   full-stripe requests keyed by their weight. Aged requests therefore outrank full
   stripes.
2. Partial pass. Partial requests keyed by their cell count, on inputs and outputs that the
   first pass left free. It costs no slot that could carry a full stripe.

In one iteration every free output grants the eligible request with the highest key, and
every input that received grants accepts the one with the highest key. Ties between two
urgent requests are broken by their waits, and all other ties in a rotating order. Let n be
the number of the slot in which the match is computed (slot 0 starts three cycles before
``fab_ready`` rises), r = n mod 8 and q = (n / 8 rounded down) mod 8. Output d prefers
input (r + d) mod 8, then the next, and input i prefers output (q + i) mod 8, then the
next. The grant orders thus turn every slot and the accept orders every eight slots, and
every pair of orders recurs once in 64 slots. A pair matched in one iteration stays matched
for the rest of the slot.

The rotation gives every aged request of flow (i, d) one slot of every 64 in which output
d prefers input i and input i prefers output d (r = (i - d) mod 8 and q = (d - i) mod 8).
An egress peer that withholds credits in step with the 64 slots can mask output d in
exactly that slot, so aged requests that wait long are made urgent and ordered by their
waits. The wait of flow (i, d) starts with the first snapshot in which its aged request is
set, and, while the request stays set, again with the snapshot that ends every slot in
which the flow is matched. The request becomes urgent with the second snapshot of its wait
that ends a slot n with n mod 64 = 63, 65 to 128 slots after its wait started, and stays
urgent while its wait lasts. Of two urgent requests at an output or an input, the one whose
wait started with the earlier snapshot comes first. Waits that started with the same
snapshot are ordered by the lower input number at an output and by the lower output number
at an input.

Urgency bounds the wait of every aged request. Among the urgent requests at outputs that
are not masked, the first in the order of their waits is matched in the first iteration,
because its output grants it and every other grant at its input is behind it. When flow
(i, d) becomes urgent, at most 63 urgent flows are ahead of it. A flow whose wait started
later becomes urgent later and stays behind it, and a flow ahead of it that is matched
starts a new wait. An aged head stripe is therefore matched within 64 slots in which output
d is not masked after it becomes urgent, and so within 128 slots and 64 further unmasked
slots of the start of its wait, whatever the other requests and whichever slots are
masked. In the reference model's workloads no aged request waits long enough to become
urgent.

=====================  ==========  ===================================
Pass                   Iterations  Parameter
=====================  ==========  ===================================
Aged and full          2           ``ITER_FULL``
Partial                2           ``ITER_PARTIAL``
=====================  ==========  ===================================

An iteration takes two cycles (output grant, then input accept), and the match has ten
cycles from the snapshot to the grant register, so at most four iterations fit. The plan
first gave the aged requests a pass of their own with one iteration and the partial pass one
iteration, keyed by presence only. The reference model showed ingress stalls at the 90%
workload with that match whatever the timeout. Folding the aged requests into the full pass
as its highest key gives the iteration it frees to the partial pass, and keying partial
stripes by their cell count sends the larger ones first (run record of the input buffer
study, ``runs/r1_reference_model.rst``).

4. Slot schedule and latency
============================

The matcher's snapshot register samples the requests in phase 15 of the previous slot and
holds them from phase 0. The grants are registered at phase 10. A granted input takes its
stripe at phase 11, reports the cells taken at phase 12, and launches the first plane word
from its output register at phase 0 of the next slot. A plane link crosses from the tile's
output register to a station register in the spine and from there, through the crossbar's
multiplexer, to the destination tile's input register, so it takes exactly two cycles.
Plane p runs p cycles behind plane 0, so the input buffer is read and the output queue is
written one 128-bit word per cycle.

The table below gives the worst case for one full stripe into an empty fabric, from its
last ingress beat to its first egress beat.

===================================================  ======
Step                                                 Cycles
===================================================  ======
Input register, buffer write, list and count update  3
Request register to the spine's snapshot register    1
Wait for the next snapshot (worst phase)             15
Snapshot to first plane word launched                16
Plane link, tile to station to tile                  2
Rest of plane 0's cell (15 more words of 32 bits)    15
Queue write, read and egress register                5
Total                                                57
===================================================  ======

The specification's limit is 68 cycles. The testbench measures the worst case over all 16
slot phases (section 11).

The reassembler starts a stripe once plane 0's cell has fully arrived, its count is in the
tile and an egress credit is held. It reads the planes in order, so plane p's cell is read
4p cycles after plane 0's and is always complete by then.

5. Memories
===========

All 36 macros are ASAP7 two-port register files with one write port and one read port. The
read is registered: the address is taken at a rising edge and the word is valid after it.
The project writes its own behavioral models of both macros, because the kit's models have
the wrong ports. Their Liberty is typical-only, so their paths carry a 10% derate, and
figures that rest on them are estimates.

=========================  ======================  ========  =====  ======================================
Use                        Macro                   Per tile  Total  Organization
=========================  ======================  ========  =====  ======================================
Input buffer               ``fakeregfile_128x64``  4         16     Two per input, 128 words of 128 bits,
                                                                    four words per cell slot
Output queue               ``fakeregfile_64x64``   4         16     Two per output, 64 words of 128 bits,
                                                                    four stripe slots of four cells
Count FIFO                 ``fakeregfile_64x64``   0         4      One per tile's output pair, 32 words
                                                                    per output, one entry per stripe
=========================  ======================  ========  =====  ======================================

The input buffer address is cell_slot x 4 + beat. The output queue address is
stripe_slot x 16 + plane x 4 + word. ``INGRESS_DEPTH`` sets the cell slots in use with the
free list, link and credit logic. It may be 24 to 32 and is 32 (section 11.2). A cell slot
is freed when the sender reads the cell's last word.

Hazards of the memories are closed as follows.

- A stripe slot of the output queue is released by ``slot_release`` after the stripe's
  last word is read, not when its count is taken. While the egress stream waits for
  credits a stripe can stay in its slot for any time, so the release follows the read.
- The count of stripe s + 1 must be in the tile before the reassembler needs it. The count
  FIFO is popped when a count is taken at the start of a stripe, and the spine keeps the
  next two counts of each output in registers ahead of the macro. Two reports that meet at
  one macro write port wait in a skid buffer.
- The snapshot is older than the grant, so arrivals can complete a partial stripe between
  the two. The input therefore takes the stripe as it stands when the grant reaches it and
  reports its own count, which the spine pushes.

6. Clocks and reset
===================

There is one clock, ``clk``, at 1.0 GHz. Scan shift runs the same clock at 200 MHz. The
clock enters at the south-west corner of the die. The tile's clock pin is on its spine
edge at the end nearest the die centre, so the four tile clock pins meet near the centre
after mirroring, and one trunk from the corner to the centre feeds them and the spine.

The top's tree (``flow/scripts/cts_fab.tcl``) is built as follows. Six SLVT ``BUFx16f``
buffers, one every 36 um, carry the trunk east along the south channel and north up the
spine's free lane to the mean height of the tile clock pins. From its end a ``BUFx12f``
beside each tile's pin drives that tile, one root drives the spine's free registers and a
second root drives the spine's clock gates, so that the gated registers, one gate and a
subtree deeper, can be clocked as early as the free ones. The count FIFO register files'
clocks hang beside a leaf of the free registers' tree. Delay buffers then go ahead of the
root of each group whose mean arrival at the slow corner is more than 15 ps before the
latest group's. A tile is taken at its pin's arrival plus its own mean insertion from that
pin, which is the tile's figure less the delay of the driving cell that the tile's SDC puts
on its clock port. Run fab-10 counted that delay twice, and flat timing then found the
tiles' registers 62 ps before the spine's at SS (438.9 ps against 500.8 ps), which the
boundary paid in hold. The aim is a spine mean within 15 ps of the tiles' mean at SS, and
closer at FF. On the final database of run fab-23 the spine's mean register latency is
457.5 ps against 455.0 to 462.9 ps for the four tiles at SS, and 287.5 ps against 277.7 to
284.9 ps at FF. The trunk and branches are SLVT because they are common to every register:
in LVT the trunk alone took 265 ps of the 600 ps.

Inside the tile, the tree builder puts a buffer of its own below every clock gate, so a
gated register is clocked through its parent leaf, the gate and two buffers. The egress
receivers' slice registers were therefore the tile's latest, and the tile's skew at SS was
62.9 ps (run tile-12) against its own 60 ps share of the 100 ps. Below each gate whose
registers all come after the last ungated register, the tree stage removes that buffer
and swaps the gate to ``ICGx5`` to drive the leaves itself (``flow/scripts/gate_trim.tcl``).
In run tile-14 this applies to 26 of the 44 gates, and the tile's skew is 46.8 ps at SS,
41.8 ps at TT and 39.1 ps at FF.

``rst_n`` is asynchronous at the top. ``reset_sync`` in the spine asserts the spine's reset
at once and releases it after four rising edges of ``clk`` have seen ``rst_n`` high. A
spine register carries it to each tile's synchronous ``rst_n``, and one tile register
distributes it inside the tile, so the tiles' reset acts two edges after the spine's.
Without more stages the spine would run from the edge at which the tiles' reset first
acts and register their ``slot_release``, served reports and count pops from before the
reset. With three stages the spine is still reset at that edge. The fourth covers a pulse
that clears the synchronizer less than a register's setup time before an edge: the
spine's registers miss it at that edge while the first stage already counts the edge, and
the tiles' reset then acts one edge later. The synchronizer is cleared asynchronously, so
this holds for a pulse of ``rst_n`` that no edge samples and for one applied while ``clk``
is stopped, as long as it meets the minimum pulse width of the synchronizer's clear pin
(at most 81 ps at SS for input slews up to 80 ps).
Every other flip-flop has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one.

``fab_ready`` rises from a spine register once every tile has left reset. One cycle
earlier the spine raises ``ready_early`` to every tile, so the tile's register of it rises
on the same edge as ``fab_ready``. A tile returns ingress credits, counts egress credits,
accepts ingress beats and sends egress beats only while that register is high. A reset of
the fabric therefore drops every cell inside it and restarts both credit loops cleanly
(Bargello-FAB interface, section 3).

7. Modes and test
=================

The sign-off modes are given below.

=========  ==========  ===========  =============
Mode       Clock       ``scan_en``  ``test_mode``
=========  ==========  ===========  =============
``func``   1.0 GHz     0            0
``shift``  200 MHz     1            1
=========  ==========  ===========  =============

Every flip-flop except the four of the reset synchronizer is a scan flop. Each tile has four
chains and the spine four, so the top has 20. Chains are stitched by location after global
placement, and no chain ends on a synchronizer's first stage. Clock gates are ASAP7 ICG
cells behind ``clock_gate``, with their test enable on ``scan_en``, on every register bank
of 32 bits or more that has an enable (serializers, deserializers, port registers). The RTL
carries the scan ports with their outputs tied low until insertion.

8. Floorplan
============

8.1 Tile
--------

In its own frame (R0) a tile has its port streams on the west edge, its spine ports on
the east edge and its clock pin at the north end of the east edge. Port 0's slice is the
southern half and port 1's the northern half. In each slice data flows west to east
through the ingress port register, the input buffer macros and the four serializers, and
east to west through the deserializers, the output queue macros and the reassembler.
Stacked, a slice's four macros would need 67 um, so they stand side by side, each with its
pins (all on the macro's west edge) facing the logic that uses them.

The first outline followed from 52% utilization on about 3,000 um2 of standard cells and
2,060 um2 of macros (four of 8.36 x 33.6 um and four of 8.36 x 28.0 um), which is
9,730 um2, or about 88 um x 110 um. At RTL freeze (section 12) the outline is fixed from the
frozen RTL's synthesized area with scan flops: 94.608 um x 117.720 um, at which the
synthesized cells and macros fill 51.6% of the core. Tiles route signals on M2 to M6 (M1
carries only the cells' own pins and rails) and have their supply pins on M6.

8.2 Top
-------

Tiles sit in a 2x2 array and face a vertical spine in the middle of the die. Tile t serves
ports 2t and 2t + 1.

==============  ============  ===========
Tile            Ports         Orientation
==============  ============  ===========
``u_tile_0``    0, 1 (west)   R0
``u_tile_1``    2, 3 (west)   MX
``u_tile_2``    4, 5 (east)   MY
``u_tile_3``    6, 7 (east)   R180
==============  ============  ===========

Any horizontal cut through the spine carries the 1,024 station outputs. The vertical signal
layers M5 (48 nm pitch) and M7 (64 nm pitch) give 1,250 and 937 tracks across a 60 um
spine, 2,187 in all, so the station outputs take about 47% of them and leave room for the
power straps and the router's layer adjustment. A 40 um spine gives only 1,458 tracks, too
few once straps and adjustment are taken. The first estimate of the die was therefore about
246 um x 240 um. The outline fixed at RTL freeze is 264.384 um x 248.400 um (section 12).
The station registers and output multiplexers of each tile sit in the quarter of the spine
beside that tile, with that tile's count FIFO macro. The matcher sits at the die centre,
equidistant from the four tiles' request and grant pins, and the register block at the
south end. A channel of at most 10 um along the south edge carries the clock, reset,
register port and scan from the south-west corner to the spine. The top routes signals on
M2 to M7 and runs its power mesh on M5 to M9 (section 9).

9. Power
========

The static IR drop limit of 3% is split as 0.6% inside a tile and 2.4% at the top, because
the drops of the two levels add. The sign-off analysis adds 3 mW per 128x64 macro and 2 mW
per 64x64 macro to the Liberty power. The macros alone draw 88 mW, and the first estimate
for the whole die with the clock was roughly 2 to 3 W/mm2. The top's mesh is fed from
pad-sized source areas on M9 on a pitch of 50 um or less for each rail, because single
source points drop too much on the thin M9.

With each tile's own power counted (79.5 mW in run tile-15), the top draws 367.8 mW in run
fab-23 (``runs/signoff.csv``), which is 5.6 W/mm2 over the 264.384 um x 248.400 um die and
about twice the first estimate. At that density the first top grid (M7 straps every
10.8 um, M8 and M9 every 21.6 um) dropped 5.9% (run fab-10). Most of the drop lay in the M8
and M9 mesh between bumps and in the tiles' M6 pins between the top's M7 crossings, so the
top's M7, M8 and M9 straps are every 5.4 um, and a bump's 16 um pad feeds every M9 strap of
its rail beneath it. The same layout with that grid dropped 2.0%.

10. Timing budgets
==================

The external delays of the top-level ports are given in the Bargello-FAB interface,
section 1. They are counted from the mean clock arrival at the port registers. The
neighbouring registers outside the fabric are therefore assumed to see the same clock
latency as the fabric's port registers (600 ps of insertion delay at most), and chip
integration must keep the clock arrival of the ingress buffer and egress peer registers
within the skew limit of 100 ps of that latency.

10.1 First budget
-----------------

The first tile budget is 650 ps of external delay on every spine-edge input and output,
which leaves 350 ps inside the tile, where every spine-edge port is registered. The
outer-edge budgets are the top's plus 50 ps for the top's port buffer and wire (ingress
500 ps, egress 450 ps). Minimum delays are 0 ps on every port. These values are kept in
``constraints/bargello_tile/budget_first.sdc``.

10.2 Second budget
------------------

The budget was revised once, from the boundary slacks of the first flat run (run fab-10 on
tile-09, ``runs/fab-10.rst``). For each spine-edge port group, the worst flat setup slack
over the four tile contexts (R0, MX, MY, R180) at the slow corner in functional mode is
compared with the tile's standalone slack. Their difference is the part of the first
budget that the top did not use. The second budget is

   second = first - (worst flat slack - standalone slack) + margin

rounded up to 10 ps. The margin is 100 ps for the top's next run. Tile outputs get 62 ps
more, because that run clocks the tiles' registers 62 ps later at SS to balance them with
the spine's (section 6), which takes as much from every path into the spine. Scan ports
are timed in shift mode only and keep 650 ps. The outer-edge budgets are those of the
specification plus 50 ps, and flat timing left at least 58.8 ps on them, so they are kept.
The second budget is in ``constraints/bargello_tile/budget_second.sdc``, which the flow
and sign-off read. The table below gives the derivation in ps (func, SS).

==========  =========================================  ===  =====  ==========  =====  =======  ======
Group       Ports                                      Dir  First  Standalone  Flat   Context  Second
==========  =========================================  ===  =====  ==========  =====  =======  ======
link_in     ``link_in*``                               in   650    18.6        228.5  R0       550
grant       ``grant_*``                                in   650    40.7        483.1  MX       310
rx_start    ``rx_start*``                              in   650    52.3        454.1  R0       350
count       ``cnt_valid*``, ``cnt_count*``             in   650    40.2        331.0  MY       460
control     ``ready_early``, ``cfg_timeout*``,         in   650    41.9        292.7  R180     500
            ``slot_start``, ``rst_n``
link_out    ``link_out*``                              out  650    111.0       748.4  MX       180
request     ``req_*``                                  out  650    118.8       739.0  R180     200
served      ``served_*``                               out  650    117.6       606.8  MX       330
count_pop   ``cnt_pop*``                               out  650    189.7       683.2  MX       320
release     ``slot_release*``                          out  650    198.6       668.2  R0       350
==========  =========================================  ===  =====  ==========  =====  =======  ======

A tile input's station or matcher register drives it across the crossbar and the spine,
which took 208 to 440 ps of the first budget. A tile output goes to a station or matcher
register next to the tile's edge, which took 13 to 180 ps.

The minimum delays stay at 0 ps. The table below compares hold in ps (func, FF). At the
tile's inputs flat timing left 74 ps or more. The misses at the tile's outputs lie on the
top's side of the boundary: the spine was clocked 62 ps after the tiles at SS, and the tile
views' fast clock-to-output arcs read up to 27 ps later than flat timing (Bargello-FAB
integration notes, section 8). Both are fixed at the top, by the clock balance of section 6
and by a hold derate on the tile views in the top's flow (``block_early_derate``), so the
tile is not asked for more hold.

==========  =====  ==========  =====  =======  ======
Group       First  Standalone  Flat   Context  Second
==========  =====  ==========  =====  =======  ======
link_in     0      7.6         101.2  R0       0
grant       0      21.0        74.7   R0       0
rx_start    0      42.5        110.5  R180     0
count       0      26.6        145.1  MY       0
control     0      31.2        125.3  R0       0
link_out    0      61.9        -13.4  R180     0
request     0      67.5        6.4    R180     0
served      0      71.2        2.8    R0       0
count_pop   0      49.4        25.5   R180     0
release     0      44.7        3.8    R0       0
==========  =====  ==========  =====  =======  ======

11. Verification
================

11.1 Models
-----------

The ordering protocol is model-checked in Murphi before the RTL that implements it is
trusted (Bargello-FAB protocol models). A reference model of the fabric in C++ gives the
expectations that the testbench follows and settles the input buffer depth, the timeout
reset value and the iteration counts (Bargello-FAB reference model).

The models settled the rules below, which the design follows.

- A take in phase 11 must show in the request registers by the snapshot in phase 15, or
  the next grant finds cells that are already taken.
- A take of four cells leaves the striping pointer alone, because every stripe starts in
  plane 0.
- A count may bypass the count FIFO's macro into its registers only while that output has
  no count in the macro and no macro read pending, or it passes older counts.
- The tile ignores its count register in the cycle of its ``cnt_pop`` pulse and the two
  cycles after it. A one-cell stripe then leaves no slack before the next count is needed,
  which the reference model confirms (zero cycles of margin for a four-cell stripe right
  behind a one-cell stripe).

Each of the models' seven counterexamples (faulty variants that the models reject) is
repeated as a directed stimulus in a testbench run.

11.2 Input buffer depth and timeout
-----------------------------------

``INGRESS_DEPTH`` is 32 and the reset value of ``TIMEOUT`` is 16 slots. Both follow from the
reference model's buffer study, which ran 100,000 cycles with five seeds at the 90% workload
with fixed and random arrival spacing, uniform and repeating destinations, at depths 24 and
32. The table below gives the stall cycles (over 4,000,000 port cycles) and the worst
occupancy with the adopted match at a timeout of 16 slots.

=====  ===================  ===================  ===================  ===================
Depth  Fixed, uniform       Random, uniform      Fixed, pattern       Random, pattern
=====  ===================  ===================  ===================  ===================
32     0, 29 cells          55, 32 cells         0, 27 cells          0, 31 cells
24     8,231, 24 cells      75,596, 24 cells     1,452, 24 cells      42,131, 24 cells
=====  ===================  ===================  ===================  ===================

Depth 24 stalls in every setting, so the depth stays 32. A timeout of 8 slots or less
stalls at fixed spacing, because small partial stripes are then sent as aged, and 32 raises
the worst stripe wait from 298 to 538 cycles with no gain at fixed spacing, so the timeout is
16. With random spacing of the same mean and uniform destinations the input buffer still
fills on rare occasions. That case is open (section 12).

11.3 Testbench
--------------

The self-checking testbench drives all eight ports with peer models that obey
``fab_ready`` and the credit rules, and its scoreboard checks that every cell arrives
exactly once, unchanged and in order per flow. Its runs, and the run that covers each
finding of the design review and each counterexample of the models, are listed in the
Bargello-FAB testbench document.

12. Status
==========

The RTL was frozen at commit 022ce9b (2026-12-21). After freeze an RTL change needs a
reason from a report, a review finding or a failing test, and its commit message names it.
Four such changes followed release 1.0: the tile's timeout sampling (commit 4a04e1a), the
independent accept rotation of section 3 (commit 2d631ec, design review R13), the
four-stage reset synchronizer of section 6 (commits 2d631ec and 1c87434, R14) and the
urgent aged requests of section 3 (commit e431be2, R17). The outlines
were fixed at freeze from 52% utilization of the frozen RTL's synthesized cells and macros.
They are written into the level settings, and the floorplan checks hold each level's die
to them exactly:

=====================  ========================  =====================================
Level                  Outline                   Basis
=====================  ========================  =====================================
``bargello_tile``      94.608 um x 117.720 um    51.6% of the core filled by the
                                                 synthesized cells with scan flops and
                                                 the eight register files
``bargello_fab``       264.384 um x 248.400 um   two tiles and the 60 um spine across,
                                                 two tiles and the south channel up
                                                 (section 8.2)
=====================  ========================  =====================================

The open items of the specification are listed below.

================================  ===========================================================
Item                              State
================================  ===========================================================
Ingress stalls, random spacing    55 stall cycles in 4,000,000 port cycles in the reference
                                  model at depth 32; none at the specification's fixed spacing
Cell count                        The plan estimated 20,000 cells per tile and 18,000 for the
                                  spine, 98,000 placed in all. Synthesis gives 26,125 cells
                                  per tile and 32,038 for the top's own logic (27,999
                                  before the urgent aged requests). The routed tile holds
                                  31,896 placed cells (run tile-19), and the top 35,196 of
                                  its own without taps and fill (run fab-25, before the
                                  urgent aged requests), about 163,000 in all. The
                                  estimate is corrected to these figures.
Outlines                          Fixed at RTL freeze and in the level settings: tile
                                  94.608 um x 117.720 um, die 264.384 um x 248.400 um
================================  ===========================================================

