-- ============================================================================
-- bargello_messages.m  Stripe ordering protocol, message level
-- ============================================================================

const
  INPUTS           : 2;
  OUTPUTS          : 2;
  PLANES           : 4;
  CELLS            : 4;
  SLOTS            : 2;
  LIST_DEPTH       : 2;
  FIFO_DEPTH       : 3;
  EGRESS_CREDITS   : 1;
  MOST_CELLS       : 5;

  -- fault variants
  FAULT            : 0;
  RELEASE_AT_POP   : 1;
  NO_POINTER_RESET : 2;
  SNAPSHOT_COUNT   : 3;
  LOST_CREDIT      : 4;

type
  input_t      : 0..INPUTS-1;
  output_t     : 0..OUTPUTS-1;
  choice_t     : 0..OUTPUTS;
  plane_t      : 0..PLANES-1;
  cell_t       : 0..CELLS-1;
  slot_t       : 0..SLOTS-1;
  seq_t        : 0..MOST_CELLS-1;
  total_t      : 0..MOST_CELLS;
  count_t      : 0..PLANES;
  length_t     : 0..CELLS;

  cell_r : record
    used : boolean;
    dest : output_t;
    seq  : seq_t;
  end;

  list_r : record
    length : 0..LIST_DEPTH;
    entry  : array [0..LIST_DEPTH-1] of cell_t;
  end;

  grant_r : record
    valid : boolean;
    port  : output_t;
  end;

  expect_r : record
    valid    : boolean;
    port     : output_t;
    snapshot : count_t;
  end;

  served_r : record
    valid : boolean;
    count : count_t;
  end;

  sender_r : record
    valid : boolean;
    dest  : output_t;
    count : count_t;
    cell  : array [plane_t] of cell_t;
  end;

  stripe_r : record
    source : input_t;
    count  : count_t;
    seq    : array [plane_t] of seq_t;
  end;

  link_r : record
    length : 0..SLOTS;
    stripe : array [slot_t] of stripe_r;
  end;

  fifo_r : record
    length : 0..FIFO_DEPTH;
    count  : array [0..FIFO_DEPTH-1] of count_t;
  end;

  slot_state_t : enum { FREE, LANDED, READING };

  stripe_slot_r : record
    state  : slot_state_t;
    stripe : stripe_r;
  end;

  reader_r : record
    active : boolean;
    plane  : plane_t;
    count  : count_t;
  end;

var
  -- ingress tiles
  cell       : array [input_t] of array [cell_t] of cell_r;
  list       : array [input_t] of array [output_t] of array [plane_t] of list_r;
  pointer    : array [input_t] of array [output_t] of plane_t;
  sent       : array [input_t] of array [output_t] of total_t;
  sender     : array [input_t] of sender_r;

  -- spine
  grant      : array [input_t] of grant_r;
  expect     : array [input_t] of expect_r;
  served     : array [input_t] of served_r;
  in_flight  : array [output_t] of 0..SLOTS;
  count_fifo : array [output_t] of fifo_r;

  -- plane links
  link       : array [output_t] of link_r;

  -- egress tiles
  queue      : array [output_t] of array [slot_t] of stripe_slot_r;
  write_slot : array [output_t] of slot_t;
  read_slot  : array [output_t] of slot_t;
  held       : array [output_t] of 0..SLOTS;
  reader     : array [output_t] of reader_r;
  credit     : array [output_t] of 0..EGRESS_CREDITS;
  owed       : array [output_t] of 0..EGRESS_CREDITS;
  delivered  : array [input_t] of array [output_t] of total_t;

-- ============================================================================
-- Helpers
-- ============================================================================

-- A small, uneven load: two inputs meet at output 0 and input 0 splits
-- between both outputs, so full, partial and colliding stripes all occur.
function FlowCells(i : input_t; d : output_t) : total_t;
begin
  if i = 0 & d = 0 then return 5; end;
  if i = 1 & d = 0 then return 2; end;
  if i = 0 & d = 1 then return 1; end;
  return 0;
end;

function FlowLength(i : input_t; d : output_t) : length_t;
var n : length_t;
begin
  n := 0;
  for p : plane_t do
    n := n + list[i][d][p].length;
  end;
  return n;
end;

function FreeCell(i : input_t) : cell_t;
begin
  for k : cell_t do
    if !cell[i][k].used then
      return k;
    end;
  end;
  error "no free cell slot";
end;

function Requested(i : input_t; d : output_t) : boolean;
begin
  return FlowLength(i, d) > 0 & in_flight[d] < SLOTS;
end;

function SlotDone() : boolean;
begin
  return forall i : input_t do
    !grant[i].valid & !served[i].valid & !sender[i].valid
  end;
end;

function ValidMatch(g0 : choice_t; g1 : choice_t) : boolean;
begin
  if g0 = OUTPUTS & g1 = OUTPUTS then return false; end;
  if g0 != OUTPUTS & g0 = g1 then return false; end;
  if g0 != OUTPUTS then
    if !Requested(0, g0) then return false; end;
  end;
  if g1 != OUTPUTS then
    if !Requested(1, g1) then return false; end;
  end;
  return true;
end;

procedure IssueGrant(i : input_t; g : choice_t);
var n : length_t;
begin
  if g != OUTPUTS then
    n := FlowLength(i, g);
    grant[i].valid := true;
    grant[i].port := g;
    expect[i].valid := true;
    expect[i].port := g;
    if n > PLANES then
      expect[i].snapshot := PLANES;
    else
      expect[i].snapshot := n;
    end;
    in_flight[g] := in_flight[g] + 1;
  end;
end;

procedure ListPop(i : input_t; d : output_t; p : plane_t);
begin
  for e : 0..LIST_DEPTH-2 do
    if e + 1 < list[i][d][p].length then
      list[i][d][p].entry[e] := list[i][d][p].entry[e + 1];
    end;
  end;
  list[i][d][p].length := list[i][d][p].length - 1;
  undefine list[i][d][p].entry[list[i][d][p].length];
end;

procedure CopyStripe(var target : stripe_r; source : stripe_r);
begin
  target.source := source.source;
  target.count := source.count;
  for p : plane_t do
    if p < source.count then
      target.seq[p] := source.seq[p];
    else
      undefine target.seq[p];
    end;
  end;
end;

function Drained() : boolean;
begin
  for i : input_t do
    for k : cell_t do
      if cell[i][k].used then return false; end;
    end;
    if grant[i].valid | expect[i].valid | served[i].valid | sender[i].valid then
      return false;
    end;
  end;
  for d : output_t do
    if in_flight[d] != 0 | count_fifo[d].length != 0 | link[d].length != 0 then
      return false;
    end;
    if held[d] != 0 | reader[d].active then
      return false;
    end;
  end;
  return true;
end;

function AllSent() : boolean;
begin
  return forall i : input_t do forall d : output_t do
    sent[i][d] = FlowCells(i, d)
  end end;
end;

function CellsOwned(i : input_t) : boolean;
var owners : array [cell_t] of 0..CELLS;
begin
  for k : cell_t do owners[k] := 0; end;
  for d : output_t do
    for p : plane_t do
      for e : 0..LIST_DEPTH-1 do
        if e < list[i][d][p].length then
          owners[list[i][d][p].entry[e]] := owners[list[i][d][p].entry[e]] + 1;
        end;
      end;
    end;
  end;
  if sender[i].valid then
    for p : plane_t do
      if p < sender[i].count then
        owners[sender[i].cell[p]] := owners[sender[i].cell[p]] + 1;
      end;
    end;
  end;
  for k : cell_t do
    if cell[i][k].used then
      if owners[k] != 1 then return false; end;
    else
      if owners[k] != 0 then return false; end;
    end;
  end;
  return true;
end;

function StripesToward(d : output_t) : 0..INPUTS * 2;
var n : 0..INPUTS * 2;
begin
  n := 0;
  for i : input_t do
    if grant[i].valid then
      if grant[i].port = d then n := n + 1; end;
    end;
    if sender[i].valid then
      if sender[i].dest = d then n := n + 1; end;
    end;
  end;
  return n;
end;

function Unreported(d : output_t) : 0..INPUTS;
var n : 0..INPUTS;
begin
  n := 0;
  for i : input_t do
    if expect[i].valid then
      if expect[i].port = d then n := n + 1; end;
    end;
  end;
  return n;
end;

-- ============================================================================
-- Ingress
-- ============================================================================

ruleset i : input_t; d : output_t do
  rule "arrive"
    sent[i][d] < FlowCells(i, d) & exists k : cell_t do !cell[i][k].used end
  ==>
  var k : cell_t;
      p : plane_t;
  begin
    k := FreeCell(i);
    p := pointer[i][d];
    assert list[i][d][p].length < LIST_DEPTH "plane list overflow";

    cell[i][k].used := true;
    cell[i][k].dest := d;
    cell[i][k].seq := sent[i][d];

    list[i][d][p].entry[list[i][d][p].length] := k;
    list[i][d][p].length := list[i][d][p].length + 1;
    pointer[i][d] := (p + 1) % PLANES;
    sent[i][d] := sent[i][d] + 1;
  end;
end;

-- ============================================================================
-- Spine match
-- ============================================================================

-- The spine may pick any matching of the requests it holds.  A slot's match
-- waits until the previous slot's takes, reports and sends are done, as the
-- slot schedule places them all before the next snapshot.
ruleset g0 : choice_t; g1 : choice_t do
  rule "match"
    SlotDone() & ValidMatch(g0, g1)
  ==>
  begin
    IssueGrant(0, g0);
    IssueGrant(1, g1);
  end;
end;

-- ============================================================================
-- Take, report and send
-- ============================================================================

ruleset i : input_t do
  rule "take"
    grant[i].valid
  ==>
  var d : output_t;
      n : length_t;
      k : count_t;
  begin
    d := grant[i].port;
    n := FlowLength(i, d);
    assert n > 0 "grant for an empty flow";
    assert !sender[i].valid "grant while the sender is busy";
    if n > PLANES then k := PLANES; else k := n; end;

    sender[i].valid := true;
    sender[i].dest := d;
    sender[i].count := k;
    for p : plane_t do
      if p < k then
        assert list[i][d][p].length > 0 "stripe misses a cell below its count";
        sender[i].cell[p] := list[i][d][p].entry[0];
        ListPop(i, d, p);
      else
        undefine sender[i].cell[p];
      end;
    end;

    if k < PLANES & FAULT != NO_POINTER_RESET then
      pointer[i][d] := 0;
    end;

    served[i].valid := true;
    served[i].count := k;
    grant[i].valid := false;
    undefine grant[i].port;
  end;

  rule "served"
    served[i].valid
  ==>
  var d : output_t;
      c : count_t;
  begin
    assert expect[i].valid "served report from an input that was not granted";
    d := expect[i].port;
    if FAULT = SNAPSHOT_COUNT then
      c := expect[i].snapshot;
    else
      c := served[i].count;
    end;
    assert count_fifo[d].length < FIFO_DEPTH "count FIFO overflow";
    count_fifo[d].count[count_fifo[d].length] := c;
    count_fifo[d].length := count_fifo[d].length + 1;

    served[i].valid := false;
    undefine served[i].count;
    expect[i].valid := false;
    undefine expect[i].port;
    undefine expect[i].snapshot;
  end;

  -- The report leaves in phase 12 and the stripe's first word in phase 16,
  -- so the count is always pushed before the stripe can land.
  rule "send"
    sender[i].valid & !served[i].valid
  ==>
  var d : output_t;
      k : cell_t;
      e : slot_t;
  begin
    d := sender[i].dest;
    assert link[d].length < SLOTS "more stripes on the link than stripe slots";
    e := link[d].length;
    link[d].stripe[e].source := i;
    link[d].stripe[e].count := sender[i].count;
    for p : plane_t do
      if p < sender[i].count then
        k := sender[i].cell[p];
        assert cell[i][k].used & cell[i][k].dest = d "sender reads a cell slot it does not own";
        link[d].stripe[e].seq[p] := cell[i][k].seq;
        cell[i][k].used := false;
        undefine cell[i][k].dest;
        undefine cell[i][k].seq;
      else
        undefine link[d].stripe[e].seq[p];
      end;
    end;
    link[d].length := link[d].length + 1;

    sender[i].valid := false;
    undefine sender[i].dest;
    undefine sender[i].count;
    undefine sender[i].cell;
  end;
end;

-- ============================================================================
-- Output queue and count FIFO
-- ============================================================================

ruleset d : output_t do
  rule "land"
    link[d].length > 0
  ==>
  var s : slot_t;
  begin
    s := write_slot[d];
    assert queue[d][s].state = FREE "stripe written into a stripe slot still in use";
    queue[d][s].state := LANDED;
    CopyStripe(queue[d][s].stripe, link[d].stripe[0]);
    write_slot[d] := (s + 1) % SLOTS;
    held[d] := held[d] + 1;

    for e : 0..SLOTS-2 do
      if e + 1 < link[d].length then
        CopyStripe(link[d].stripe[e], link[d].stripe[e + 1]);
      end;
    end;
    link[d].length := link[d].length - 1;
    undefine link[d].stripe[link[d].length];
  end;

  rule "start"
    !reader[d].active & queue[d][read_slot[d]].state = LANDED
  ==>
  var s : slot_t;
  begin
    s := read_slot[d];
    assert count_fifo[d].length > 0 "pop of an empty count FIFO";
    assert count_fifo[d].count[0] = queue[d][s].stripe.count "count used is not the stripe's own";
    queue[d][s].state := READING;
    reader[d].active := true;
    reader[d].plane := 0;
    reader[d].count := count_fifo[d].count[0];

    for e : 0..FIFO_DEPTH-2 do
      if e + 1 < count_fifo[d].length then
        count_fifo[d].count[e] := count_fifo[d].count[e + 1];
      end;
    end;
    count_fifo[d].length := count_fifo[d].length - 1;
    undefine count_fifo[d].count[count_fifo[d].length];

    if FAULT = RELEASE_AT_POP then
      assert in_flight[d] > 0 "release with no stripe in flight";
      in_flight[d] := in_flight[d] - 1;
    end;
  end;

  rule "read"
    reader[d].active & credit[d] > 0
  ==>
  var s : slot_t;
      p : plane_t;
      source : input_t;
  begin
    s := read_slot[d];
    p := reader[d].plane;
    assert queue[d][s].state = READING "read of a stripe slot not being read";
    assert p < queue[d][s].stripe.count "read of a plane that holds no cell";
    source := queue[d][s].stripe.source;
    assert queue[d][s].stripe.seq[p] = delivered[source][d] "cell out of order, lost or repeated";
    delivered[source][d] := delivered[source][d] + 1;
    credit[d] := credit[d] - 1;
    owed[d] := owed[d] + 1;

    if p + 1 = reader[d].count then
      assert reader[d].count = queue[d][s].stripe.count "stripe left with unread cells";
      queue[d][s].state := FREE;
      undefine queue[d][s].stripe;
      held[d] := held[d] - 1;
      read_slot[d] := (s + 1) % SLOTS;
      reader[d].active := false;
      undefine reader[d].plane;
      undefine reader[d].count;
      if FAULT != RELEASE_AT_POP then
        assert in_flight[d] > 0 "release with no stripe in flight";
        in_flight[d] := in_flight[d] - 1;
      end;
    else
      reader[d].plane := p + 1;
    end;
  end;

  rule "egress credit"
    owed[d] > 0
  ==>
  begin
    owed[d] := owed[d] - 1;
    if FAULT != LOST_CREDIT then
      credit[d] := credit[d] + 1;
    end;
  end;
end;

-- Lets the finished system stand still, so that the deadlock check flags only
-- states that are stuck with work left.
rule "finished"
  Drained() & AllSent()
==>
begin
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for i : input_t do
    for k : cell_t do
      cell[i][k].used := false;
      undefine cell[i][k].dest;
      undefine cell[i][k].seq;
    end;
    for d : output_t do
      for p : plane_t do
        list[i][d][p].length := 0;
        undefine list[i][d][p].entry;
      end;
      pointer[i][d] := 0;
      sent[i][d] := 0;
      delivered[i][d] := 0;
    end;
    sender[i].valid := false;
    undefine sender[i].dest;
    undefine sender[i].count;
    undefine sender[i].cell;
    grant[i].valid := false;
    undefine grant[i].port;
    expect[i].valid := false;
    undefine expect[i].port;
    undefine expect[i].snapshot;
    served[i].valid := false;
    undefine served[i].count;
  end;

  for d : output_t do
    in_flight[d] := 0;
    count_fifo[d].length := 0;
    undefine count_fifo[d].count;
    link[d].length := 0;
    undefine link[d].stripe;
    for s : slot_t do
      queue[d][s].state := FREE;
      undefine queue[d][s].stripe;
    end;
    write_slot[d] := 0;
    read_slot[d] := 0;
    held[d] := 0;
    reader[d].active := false;
    undefine reader[d].plane;
    undefine reader[d].count;
    credit[d] := EGRESS_CREDITS;
    owed[d] := 0;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "cell slot ownership"
  forall i : input_t do
    CellsOwned(i)
  end;

invariant "stripe slot ownership"
  forall d : output_t do forall s : slot_t do
    (queue[d][s].state = FREE) =
      (((s + SLOTS - read_slot[d]) % SLOTS) >= held[d]) &
    (queue[d][s].state = READING -> s = read_slot[d] & reader[d].active)
  end end;

-- The faulty release at the pop counts stripes differently, so this
-- accounting holds only for the release at the last read.
invariant "in-flight count"
  FAULT = RELEASE_AT_POP |
  forall d : output_t do
    in_flight[d] = StripesToward(d) + link[d].length + held[d]
  end;

invariant "one count per stripe"
  forall d : output_t do
    count_fifo[d].length + Unreported(d) + (reader[d].active ? 1 : 0) =
      StripesToward(d) + link[d].length + held[d]
  end;

invariant "every cell delivered once"
  Drained() ->
    forall i : input_t do forall d : output_t do
      delivered[i][d] = sent[i][d]
    end end;

liveness "drains"
  Drained();
