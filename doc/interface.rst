=============================
Bargello-FAB interface
=============================

Bargello-FAB connects eight ingress cell streams to eight egress cell streams over four
switch planes. This document gives what is seen at the top-level ports, at the register
port and at the ports of the hardened tile, fully enough to verify the design from. All
ports are synchronous to the rising edge of ``clk`` except ``rst_n``. A cycle number
``c`` names the cycle between two rising edges, and "registered" means driven from a
flip-flop clocked by ``clk``.

1. Top-level ports
==================

The ports of ``bargello_fab`` are listed below. P is the port number, 0 to 7. The budget
is the external delay of the specification, counted from the mean clock arrival at the
port registers.

=========================================  =====  ==========  ====================================
Port                                       Dir    Budget      Function
=========================================  =====  ==========  ====================================
``ingP_valid``                             in     450 ps      Ingress beat valid
``ingP_sop``                               in     450 ps      First beat of a cell
``ingP_data[127:0]``                       in     450 ps      Ingress beat
``ingP_credit``                            out    450 ps      One ingress credit returned
``egrP_valid``                             out    400 ps      Egress beat valid
``egrP_sop``                               out    400 ps      First beat of a cell
``egrP_data[127:0]``                       out    400 ps      Egress beat
``egrP_credit``                            in     400 ps      One egress credit returned
``reg_req``                                in     550 ps      Register access request
``reg_we``                                 in     550 ps      Write (1) or read (0)
``reg_addr[11:0]``                         in     550 ps      Byte address
``reg_wdata[31:0]``                        in     550 ps      Write data
``reg_ack``                                out    550 ps      Access done
``reg_rdata[31:0]``                        out    550 ps      Read data, valid with ``reg_ack``
``clk``                                    in     clock       1.0 GHz, 200 MHz in scan shift
``rst_n``                                  in     async       Fabric reset, active low
``fab_ready``                              out    500 ps      Fabric out of reset, credit loops on
``scan_en``                                in     shift mode  Scan shift enable
``test_mode``                              in     shift mode  Test mode
``scan_in[19:0]``                          in     shift mode  Scan chain inputs
``scan_out[19:0]``                         out    shift mode  Scan chain outputs
=========================================  =====  ==========  ====================================

In functional mode ``scan_en`` and ``test_mode`` must be held low. Chains 4t to 4t+3
belong to tile t, and chains 16 to 19 to the spine.

2. Cells and flows
==================

A cell is 64 bytes and crosses every stream as four 128-bit beats. Beat 0 carries
``ingP_sop`` (or ``egrP_sop``) and holds the 8-byte header in bits [63:0]. Header bits
[2:0] give the destination port. The fabric reads no other header bit and changes no bit
of any beat. A flow is the pair of ingress port and egress port, and the cells of one flow
leave in the order they arrived. Cells of different flows may leave in any order.

3. Reset and fab_ready
======================

``rst_n`` is asynchronous. Inside the fabric it is synchronized, and the tiles leave
reset a few cycles after the spine. A low pulse of ``rst_n`` of any length is a full
reset, also one that no rising edge of ``clk`` samples and one applied while ``clk`` is
stopped, provided it meets the minimum pulse width of the synchronizer's clear (81 ps).
``fab_ready`` is registered. It falls at the first rising edge of ``clk`` after ``rst_n``
falls, stays low while ``rst_n`` is low, and rises at most 12 rising edges of ``clk`` after
``rst_n`` rises, once every tile has left reset. A fall of ``rst_n`` within the reset
path's delay before an edge is taken at the next edge, which then counts as the first
rising edge after it, here and below. From outside the fabric,
reset ends in the first cycle in which ``fab_ready`` is high.

While ``fab_ready`` is low no port accepts a transfer. The fabric ignores ``ingP_valid``,
``egrP_credit`` and ``reg_req``, so no ``reg_ack`` is given. It drives no ``egrP_valid``
and no ``ingP_credit`` while ``fab_ready`` is low, with one exception. At a reset the
tiles' own copy of ``fab_ready`` falls one cycle after it and their registered outputs
follow a cycle later, so ``egrP_valid`` and ``ingP_credit`` can still be high in the first
two cycles after the first rising edge of ``clk`` after ``rst_n`` falls, also when
``fab_ready`` had not yet risen. The peers ignore both whenever ``fab_ready`` is low.

A reset drops every cell inside the fabric, sets every register to its reset value and
clears every counter. Cells that were partly sent on an egress stream when ``fab_ready``
fell are incomplete and must be discarded by the downstream peer. Both peers hold their
credit counts at zero while ``fab_ready`` is low, so both credit loops restart cleanly when
it rises. There is a single clock domain, so a reset of the fabric is the only reset.

4. Ingress stream
=================

Each ingress port has a credit loop of ``INGRESS_DEPTH`` (32) cells. After ``fab_ready``
rises the fabric pulses ``ingP_credit`` once for each of its 32 cell slots, then once more
each time a cell slot is freed. At most one credit is returned per cycle, and the first
credit comes in the second cycle with ``fab_ready`` high at the earliest. The peer counts a
pulse only while ``fab_ready`` is high.

The peer may start a cell only while it holds a credit, and spends one credit per cell.
A cell is four beats with ``ingP_valid`` high, the first with ``ingP_sop`` high and the
other three with it low. Idle cycles may separate the beats of a cell, and the next cell
may start in the cycle after the last beat of the previous one, so at most one cell
arrives every four cycles. Nothing stalls the stream inside a cell. A beat with
``ingP_sop`` low that does not follow the start of a cell is ignored.

5. Egress stream
================

The downstream peer returns one credit for each cell it can take, by a one-cycle pulse of
``egrP_credit``. The fabric counts a pulse that is high in any cycle in which
``fab_ready`` is high, including the first such cycle, and ignores every other pulse. The
count holds up to 255 credits, and the peer must not have more outstanding. The fabric
starts a cell only while it holds a credit and spends one credit per cell.

An egress cell is four beats on consecutive cycles with ``egrP_valid`` high, the first with
``egrP_sop`` high. Cells of one stripe follow each other without idle cycles while
credits last (a credit pulsed in cycle c serves a cell whose first beat comes in cycle
c + 5 or later). ``egrP_data`` and ``egrP_sop`` are zero while ``egrP_valid`` is low.

6. Register port
================

A request is a one-cycle pulse of ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a
write, ``reg_wdata``. The fabric answers with a one-cycle pulse of ``reg_ack`` exactly two
cycles later (request in cycle c, acknowledge in cycle c + 2), with the read data on
``reg_rdata`` in the same cycle. ``reg_rdata`` is zero in every other cycle. The requester
issues no new request before the acknowledge of the last one. A write takes effect at the
edge that ends cycle c + 1, so a read issued in cycle c + 2 or later returns the new value.
A reset abandons a request in progress, and no ``reg_ack`` is given in a cycle with
``fab_ready`` low.

The registers are listed below. Addresses are byte addresses of 32-bit registers. An
address that is not a multiple of 4 is unmapped. Bits that a register does not define read
as zero.

===========  ==================  ====  ======================================================
Address      Name                Type  Function
===========  ==================  ====  ======================================================
0x000        ``ID``              RO    0x4246_0001
0x004        ``TIMEOUT``         RW    Age timeout in slots, bits [7:0], 1 to 255, reset 16
0x010        ``SLOTS``           RO    Slot starts since reset, 1 in slot 0
0x014        ``MATCH_AGED``      RO    Stripes matched on an aged request
0x018        ``MATCH_FULL``      RO    Other stripes matched by the aged and full pass
0x01C        ``MATCH_PARTIAL``   RO    Stripes matched by the partial pass
0x100 + 4i   ``CELLS_IN[i]``     RO    Cells sent by input i, from ``served_count``
0x140 + 4o   ``CELLS_OUT[o]``    RO    Cells of the stripes taken by output o's reassembler
===========  ==================  ====  ======================================================

A write of 0 to ``TIMEOUT`` stores 1, and bits [31:8] of a write are ignored. A new
timeout applies from the first slot that starts after the write takes effect, and a head
stripe that is already aged stays aged. The counters are 32 bits wide, wrap around, and
are cleared only by reset. A write to a read-only register or to any other address
changes nothing and is acknowledged, and a read of any other address returns zero.

7. Tile ports
=============

The tile ``bargello_tile`` serves two ports. Its outer-edge ports are those of section 1
with P = 0 and 1, and behave as given in sections 3 to 5, with ``ready_early`` in place of
``fab_ready``. It has no parameter and no position input, so all four instances are the
same netlist. Its spine-edge ports are listed below. In the port index, ``i`` is the tile's
input (0 or 1), ``o`` its output (0 or 1), ``d`` a destination port (0 to 7) and ``p`` a
plane (0 to 3).

=================  ====  =====  ==============================================================
Port               Dir   Width  Function
=================  ====  =====  ==============================================================
``link_out``       out   256    Plane words of input i, plane p in bits [32(4i+p) +: 32]
``link_in``        in    256    Plane words to output o, plane p in bits [32(4o+p) +: 32]
``req_weight``     out   64     Full stripes of flow (i, d), bits [4(8i+d) +: 4], saturating at 15
``req_aged``       out   16     Head stripe of flow (i, d) aged, bit 8i+d
``req_partial``    out   32     Cells of flow (i, d) when 1 to 3, else 0, bits [2(8i+d) +: 2]
``grant_valid``    in    2      Input i is matched for the next slot
``grant_port``     in    6      Matched destination of input i, bits [3i +: 3]
``served_valid``   out   2      Input i took a stripe
``served_count``   out   6      Cells in the stripe taken by input i, bits [3i +: 3], 1 to 4
``rx_start``       in    2      A stripe for output o starts on the link in the next cycle
``cnt_valid``      in    2      Output o's count FIFO is not empty
``cnt_count``      in    6      Head of output o's count FIFO, bits [3o +: 3], 1 to 4
``cnt_pop``        out   2      Output o took the head count
``slot_release``   out   2      Output o has read the last word of a stripe
``ready_early``    in    1      ``fab_ready`` one cycle early
``cfg_timeout``    in    8      Age timeout in slots, 1 to 255
``slot_start``     in    1      First cycle of each slot
``clk``            in    1      Clock, 1.0 GHz, 200 MHz in scan shift
``rst_n``          in    1      Synchronous reset, active low, from a spine register
``scan_en``        in    1      Scan shift enable, also the test enable of the clock gates
``test_mode``      in    1      Test mode, high in scan shift and low in functional mode
``scan_in``        in    4      Scan chain inputs
``scan_out``       out   4      Scan chain outputs
=================  ====  =====  ==============================================================

Every spine-edge input except ``clk``, ``scan_en`` and ``test_mode`` is captured in a tile
register, and every spine-edge output comes from one. The tile's register of
``ready_early`` rises on the same edge as ``fab_ready``.

7.1 Slot schedule
-----------------

Time is divided into slots of 16 cycles, numbered by the phase 0 to 15 of the spine's slot
counter. Slot 0 starts three cycles before ``fab_ready`` rises, so the first cycle in which
``fab_ready`` is high is phase 3 of slot 0. The table below gives, for a stripe matched in
slot S, the phase in which each signal is at the tile's ports. Phases in slot S + 1 are
written 16 and up.

===================================================  ==========================================
Event at the tile port                               Phase
===================================================  ==========================================
``slot_start`` high                                  0 of every slot
Requests sampled by the spine's snapshot register    15 of slot S - 1 (snapshot valid in 0)
``grant_valid`` and ``grant_port``                   10
``served_valid`` and ``served_count``                12
``rx_start`` at the destination tile                 16
``link_out`` plane p, chunk k (k = 0 to 15)          16 + p + k
``link_in`` plane p, chunk k at the destination      17 + p + k
===================================================  ==========================================

Chunk k of a cell is bits [32(k mod 4) +: 32] of beat k / 4 (rounded down), so each plane
carries one whole cell in 16 consecutive cycles, and plane p runs p cycles behind plane 0.
A plane that carries no cell of the stripe is driven with zeros. ``link_out`` is zero
whenever no stripe is sent.

7.2 Requests and grants
-----------------------

A flow (i, d) holding n cells requests with ``req_weight`` = min(15, n / 4 rounded down),
``req_partial`` = n when n is 1 to 3 and 0 otherwise, and ``req_aged`` = 1 when n > 0 and
the age of its head stripe is at least ``cfg_timeout`` as it stood in phase 15 of the slot
before, or the head stripe was aged before and has not been taken since. The age of the head stripe
counts slot starts since its oldest cell was appended, up to 255. Each input stripes a flow's cells
round-robin over planes 0 to 3, so every stripe starts in plane 0 and its oldest cell is in
plane 0.

On ``grant_valid[i]`` the tile takes the head stripe of flow (i, ``grant_port``) as it
stands in the cycle after the grant reaches its register: min(4, n) cells, one from each
of planes 0 to min(4, n) - 1. When it takes fewer than four, it resets the flow's striping
pointer to plane 0 in that cycle. A cell appended in the same cycle joins the flow after
the take, so it never belongs to the stripe taken, and it is placed with the pointer as
reset. ``served_count`` reports the cells taken. The spine grants only flows that
requested at the snapshot, and cells leave a flow only on a grant, so n is at least 1 at
the take.

7.3 Output side
---------------

Each output has four stripe slots. The spine counts the stripes in flight to each output,
from the grant to ``slot_release``, and does not match an output with four in flight. The
match of a slot masks an output that has four stripes in flight in phase 15 of the slot
before, and a stripe stops counting in the cycle after its last egress beat. For
each grant to output o, the spine pulses ``rx_start[o]`` at phase 16 and pushes the
reported ``served_count`` into output o's count FIFO. The tile writes the stripe into its
next stripe slot in turn, and reads the stripe slots in the same order onto the egress
stream, plane 0 first.

``cnt_valid[o]`` and ``cnt_count[o]`` show the head of output o's count FIFO. The tile
pulses ``cnt_pop[o]`` when it takes the head count at the start of a stripe. The ports
show the next head from the second cycle after the pulse (pulse in cycle c, next head in
cycle c + 2), and the tile's input register holds it from cycle c + 3. The tile therefore
ignores its count register in cycles c to c + 2. It never pops an empty FIFO and pops at
most once every four cycles.

The tile pulses ``slot_release[o]`` in the cycle after it reads the last word of a stripe,
and only then may the spine reuse that stripe slot. A stripe slot is therefore never
written while its stripe is still being read, whatever the egress credit.

8. Requests that meet
=====================

The outcome is given below wherever two requests can meet on one address or resource.

========================================================  =========================================
Case                                                      Outcome
========================================================  =========================================
Two ``served`` reports for the two outputs of one count   Both are pushed, one cycle apart; the
FIFO macro in one cycle                                   order between the two outputs is free
Timeout written while traffic flows                       New value used from the first slot that
                                                          starts after the write takes effect
                                                          (section 6); aged head stripes stay aged
Egress credit in the first cycle with ``fab_ready`` high  Counted
Credit pulse while ``fab_ready`` is low                   Ignored, on both streams
Register access to an unmapped address                    Acknowledged; no effect; reads zero
Register request while ``fab_ready`` is low               Ignored, never acknowledged
Grant and arrival of the same flow in one cycle           The arrival joins after the take
                                                          (section 7.2)
Cell slot freed and credit return in one cycle            Both take effect; credits stay exact
Count pop and count push of one output in one cycle       Both take effect; the FIFO order holds
Release and grant of one output in one cycle              Both take effect in the in-flight count
========================================================  =========================================
