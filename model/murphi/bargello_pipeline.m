-- ============================================================================
-- bargello_pipeline.m  Grant, take and count pipeline by cycle
-- ============================================================================

const
  FLOWS          : 2;
  PLANES         : 4;
  CELLS          : 4;
  SLOTS          : 3;
  LIST_DEPTH     : 2;
  MACRO_DEPTH    : 2;
  EGRESS_CREDITS : 1;
  MOST_CELLS     : 4;

  -- traffic load
  LOAD           : 0;

  -- slot phases
  PHASE_TAKE     : 11;
  PHASE_SNAPSHOT : 15;
  PHASE_LATE     : 14;
  PHASE_ARRIVED  : 2;

  -- fault variants
  FAULT          : 0;
  CAPTURE_LATE   : 1;
  POP_AT_END     : 2;
  NO_SKID        : 3;

type
  flow_t    : 0..FLOWS-1;
  plane_t   : 0..PLANES-1;
  word_t    : 0..3;
  cell_t    : 0..CELLS-1;
  slot_t    : 0..SLOTS-1;
  seq_t     : 0..MOST_CELLS-1;
  total_t   : 0..MOST_CELLS;
  count_t   : 0..PLANES;
  length_t  : 0..CELLS;
  phase_t   : 0..15;

  list_r : record
    length : 0..LIST_DEPTH;
    head   : cell_t;
    tail   : cell_t;
  end;

  stripe_r : record
    valid : boolean;
    count : count_t;
    cell  : array [plane_t] of cell_t;
  end;

  -- a count with the first cell of its stripe, kept only to check that the
  -- reassembler uses each stripe's own count
  entry_r : record
    valid : boolean;
    count : count_t;
    tag   : seq_t;
  end;

  regs_r : record
    length : 0..2;
    entry  : array [0..1] of entry_r;
  end;

  macro_r : record
    length : 0..MACRO_DEPTH;
    entry  : array [0..MACRO_DEPTH-1] of entry_r;
  end;

  skid_r : record
    valid  : boolean;
    output : flow_t;
    entry  : entry_r;
  end;

  slot_state_t : enum { FREE, RECEIVING, RECEIVING_OLD, LANDED, READING };

  stripe_slot_r : record
    state : slot_state_t;
    count : count_t;
    seq   : array [plane_t] of seq_t;
  end;

  reader_r : record
    active : boolean;
    plane  : plane_t;
    word   : word_t;
    count  : count_t;
  end;

var
  phase        : phase_t;

  -- ingress tile, flow i goes from input i to output i
  used         : array [flow_t] of array [cell_t] of boolean;
  seq          : array [flow_t] of array [cell_t] of seq_t;
  next         : array [flow_t] of array [cell_t] of cell_t;
  list         : array [flow_t] of array [plane_t] of list_r;
  pointer      : array [flow_t] of plane_t;
  sent         : array [flow_t] of total_t;
  request      : array [flow_t] of boolean;
  grant        : array [flow_t] of boolean;
  captured     : array [flow_t] of stripe_r;
  sending      : array [flow_t] of stripe_r;
  late_count   : array [flow_t] of count_t;
  served       : array [flow_t] of entry_r;

  -- spine
  snapshot     : array [flow_t] of boolean;
  in_flight    : array [flow_t] of 0..SLOTS;
  served_reg   : array [flow_t] of entry_r;
  pop_reg      : array [flow_t] of boolean;
  release_reg  : array [flow_t] of boolean;
  regs         : array [flow_t] of regs_r;
  macro        : array [flow_t] of macro_r;
  read_data    : array [flow_t] of entry_r;
  skid         : skid_r;

  -- egress tile, output o of the pair
  queue        : array [flow_t] of array [slot_t] of stripe_slot_r;
  write_slot   : array [flow_t] of slot_t;
  read_slot    : array [flow_t] of slot_t;
  reader       : array [flow_t] of reader_r;
  cnt_reg      : array [flow_t] of entry_r;
  ignore       : array [flow_t] of 0..3;
  cnt_pop      : array [flow_t] of boolean;
  slot_release : array [flow_t] of boolean;
  credit       : array [flow_t] of 0..EGRESS_CREDITS;
  owed         : array [flow_t] of 0..EGRESS_CREDITS;
  delivered    : array [flow_t] of total_t;

-- ============================================================================
-- Helpers
-- ============================================================================

-- The first load reaches a full stripe after a partial one.  The second
-- queues three stripes at each output, which is the least that fills both
-- count registers and sends two pushes to the macro in one cycle.
function FlowCells(i : flow_t) : total_t;
begin
  if LOAD = 0 then
    if i = 0 then return 4; end;
    return 2;
  end;
  return 3;
end;

function FlowLength(i : flow_t) : length_t;
var n : length_t;
begin
  n := 0;
  for p : plane_t do
    n := n + list[i][p].length;
  end;
  return n;
end;

function HasFreeCell(i : flow_t) : boolean;
begin
  return exists k : cell_t do !used[i][k] end;
end;

function FreeCell(i : flow_t) : cell_t;
begin
  for k : cell_t do
    if !used[i][k] then return k; end;
  end;
  error "no free cell slot";
end;

procedure ClearEntry(var e : entry_r);
begin
  e.valid := false;
  undefine e.count;
  undefine e.tag;
end;

procedure ClearStripe(var s : stripe_r);
begin
  s.valid := false;
  undefine s.count;
  undefine s.cell;
end;

procedure Append(i : flow_t);
var k : cell_t;
    p : plane_t;
begin
  k := FreeCell(i);
  p := pointer[i];
  assert list[i][p].length < LIST_DEPTH "plane list overflow";
  used[i][k] := true;
  seq[i][k] := sent[i];
  if list[i][p].length = 0 then
    list[i][p].head := k;
  else
    next[i][list[i][p].tail] := k;
  end;
  list[i][p].tail := k;
  list[i][p].length := list[i][p].length + 1;
  pointer[i] := (p + 1) % PLANES;
  sent[i] := sent[i] + 1;
end;

procedure TakeCells(i : flow_t; k : count_t);
var h : cell_t;
begin
  captured[i].valid := true;
  captured[i].count := k;
  for p : plane_t do
    if p < k then
      assert list[i][p].length > 0 "stripe misses a cell below its count";
      h := list[i][p].head;
      captured[i].cell[p] := h;
      list[i][p].length := list[i][p].length - 1;
      if list[i][p].length = 0 then
        undefine list[i][p].head;
        undefine list[i][p].tail;
      else
        list[i][p].head := next[i][h];
      end;
      undefine next[i][h];
    else
      undefine captured[i].cell[p];
    end;
  end;
  if k < PLANES then
    pointer[i] := 0;
  end;
end;

procedure FifoPush(o : flow_t; e : entry_r; var port_busy : boolean);
begin
  if macro[o].length = 0 & !read_data[o].valid & regs[o].length < 2 then
    regs[o].entry[regs[o].length] := e;
    regs[o].length := regs[o].length + 1;
  elsif !port_busy then
    assert macro[o].length < MACRO_DEPTH "count FIFO overflow";
    macro[o].entry[macro[o].length] := e;
    macro[o].length := macro[o].length + 1;
    port_busy := true;
  elsif FAULT != NO_SKID then
    assert !skid.valid "skid buffer overflow";
    skid.valid := true;
    skid.output := o;
    skid.entry := e;
  end;
end;

function Drained() : boolean;
begin
  for i : flow_t do
    if FlowLength(i) != 0 | captured[i].valid | sending[i].valid | served[i].valid then
      return false;
    end;
    if in_flight[i] != 0 | regs[i].length != 0 | macro[i].length != 0 then
      return false;
    end;
    if reader[i].active | slot_release[i] | release_reg[i] then
      return false;
    end;
  end;
  return true;
end;

function CellsOwned(i : flow_t) : boolean;
var owners : array [cell_t] of 0..CELLS;
    k : cell_t;
begin
  for c : cell_t do owners[c] := 0; end;
  for p : plane_t do
    if list[i][p].length > 0 then
      k := list[i][p].head;
      owners[k] := owners[k] + 1;
      for e : 1..LIST_DEPTH-1 do
        if e < list[i][p].length then
          k := next[i][k];
          owners[k] := owners[k] + 1;
        end;
      end;
      if k != list[i][p].tail then return false; end;
    end;
  end;
  for p : plane_t do
    if captured[i].valid & p < captured[i].count then
      owners[captured[i].cell[p]] := owners[captured[i].cell[p]] + 1;
    end;
    if sending[i].valid & p < sending[i].count then
      owners[sending[i].cell[p]] := owners[sending[i].cell[p]] + 1;
    end;
  end;
  for c : cell_t do
    if used[i][c] then
      if owners[c] != 1 then return false; end;
    else
      if owners[c] != 0 then return false; end;
    end;
  end;
  return true;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- Each rule is one rising edge.  The stages run from the egress end back to
-- the ingress end, so every stage reads the registers of the stage before it
-- as they stood in the cycle.  The parameters are the inputs of the cycle, a
-- cell append per flow and an egress credit returned per output.
ruleset append0 : boolean; append1 : boolean;
        credit0 : boolean; credit1 : boolean do
  rule "clock"
    (!append0 | (sent[0] < FlowCells(0) & HasFreeCell(0))) &
    (!append1 | (sent[1] < FlowCells(1) & HasFreeCell(1))) &
    (!credit0 | owed[0] > 0) &
    (!credit1 | owed[1] > 0)
  ==>
  var head_port    : array [flow_t] of entry_r;
      pop_port     : array [flow_t] of boolean;
      release_port : array [flow_t] of boolean;
      served_port  : array [flow_t] of entry_r;
      port_busy    : boolean;
      read_busy    : boolean;
      s            : slot_t;
      granted      : array [flow_t] of boolean;
      p            : plane_t;
      n            : length_t;
      k            : count_t;
      waiting      : boolean;
      ready        : boolean;
  begin
    -- port values in this cycle
    for o : flow_t do
      if regs[o].length > 0 then
        head_port[o] := regs[o].entry[0];
      else
        ClearEntry(head_port[o]);
      end;
      pop_port[o] := cnt_pop[o];
      release_port[o] := slot_release[o];
      served_port[o] := served[o];
      granted[o] := grant[o];
    end;

    -- reassembler
    for o : flow_t do
      cnt_pop[o] := false;
      slot_release[o] := false;
      waiting := ignore[o] > 0;
      if waiting then
        ignore[o] := ignore[o] - 1;
      end;

      if reader[o].active then
        s := read_slot[o];
        p := reader[o].plane;
        if reader[o].word != 0 | credit[o] > 0 then
          if reader[o].word = 0 then
            assert p < queue[o][s].count "read of a plane that holds no cell";
            assert queue[o][s].seq[p] = delivered[o] "cell out of order, lost or repeated";
            delivered[o] := delivered[o] + 1;
            credit[o] := credit[o] - 1;
            owed[o] := owed[o] + 1;
          end;
          if reader[o].word < 3 then
            reader[o].word := reader[o].word + 1;
          elsif p + 1 < reader[o].count then
            reader[o].plane := p + 1;
            reader[o].word := 0;
          else
            assert reader[o].count = queue[o][s].count "stripe left with unread cells";
            queue[o][s].state := FREE;
            queue[o][s].count := 0;
            undefine queue[o][s].seq;
            read_slot[o] := (s + 1) % SLOTS;
            reader[o].active := false;
            undefine reader[o].plane;
            undefine reader[o].word;
            undefine reader[o].count;
            slot_release[o] := true;
            if FAULT = POP_AT_END then
              cnt_pop[o] := true;
            end;
          end;
        end;

      elsif queue[o][read_slot[o]].state = LANDED & credit[o] > 0 then
        s := read_slot[o];
        ready := cnt_reg[o].valid & !waiting;
        assert ready "count not in the tile when its stripe can start";
        if ready then
          assert cnt_reg[o].tag = queue[o][s].seq[0] "count used is not the stripe's own";
          assert cnt_reg[o].count = queue[o][s].count "count differs from the stripe's cells";
          queue[o][s].state := READING;
          reader[o].active := true;
          reader[o].plane := 0;
          reader[o].word := 1;
          reader[o].count := cnt_reg[o].count;
          assert queue[o][s].seq[0] = delivered[o] "cell out of order, lost or repeated";
          delivered[o] := delivered[o] + 1;
          credit[o] := credit[o] - 1;
          owed[o] := owed[o] + 1;
          if FAULT != POP_AT_END then
            cnt_pop[o] := true;
            ignore[o] := 3;
          end;
        end;
      end;

      cnt_reg[o] := head_port[o];
    end;

    -- egress credits
    if credit0 then owed[0] := owed[0] - 1; credit[0] := credit[0] + 1; end;
    if credit1 then owed[1] := owed[1] - 1; credit[1] := credit[1] + 1; end;

    -- receivers
    for o : flow_t do
      for t : slot_t do
        if phase = PHASE_ARRIVED & queue[o][t].state = RECEIVING_OLD then
          queue[o][t].state := LANDED;
        end;
        if phase = 15 & queue[o][t].state = RECEIVING then
          queue[o][t].state := RECEIVING_OLD;
        end;
      end;
    end;

    -- count FIFOs, pops
    for o : flow_t do
      if pop_reg[o] then
        assert regs[o].length > 0 "pop of an empty count FIFO";
        regs[o].entry[0] := regs[o].entry[1];
        ClearEntry(regs[o].entry[1]);
        regs[o].length := regs[o].length - 1;
      end;
      pop_reg[o] := pop_port[o];
    end;

    -- count FIFOs, macro reads
    for o : flow_t do
      if read_data[o].valid then
        assert regs[o].length < 2 "count registers overflow";
        regs[o].entry[regs[o].length] := read_data[o];
        regs[o].length := regs[o].length + 1;
        ClearEntry(read_data[o]);
      end;
    end;
    read_busy := false;
    for o : flow_t do
      if !read_busy & macro[o].length > 0 & regs[o].length < 2 then
        read_data[o] := macro[o].entry[0];
        for e : 0..MACRO_DEPTH-2 do
          macro[o].entry[e] := macro[o].entry[e + 1];
        end;
        macro[o].length := macro[o].length - 1;
        ClearEntry(macro[o].entry[macro[o].length]);
        read_busy := true;
      end;
    end;

    -- count FIFOs, pushes
    port_busy := false;
    if skid.valid then
      skid.valid := false;
      FifoPush(skid.output, skid.entry, port_busy);
      if !skid.valid then
        undefine skid.output;
        ClearEntry(skid.entry);
      end;
    end;
    for o : flow_t do
      if served_reg[o].valid then
        FifoPush(o, served_reg[o], port_busy);
      end;
      served_reg[o] := served_port[o];
    end;

    -- in-flight counts and grants
    for o : flow_t do
      if release_reg[o] then
        assert in_flight[o] > 0 "release with no stripe in flight";
        in_flight[o] := in_flight[o] - 1;
      end;
      release_reg[o] := release_port[o];
    end;
    for i : flow_t do
      grant[i] := false;
    end;
    if phase = 10 then
      for i : flow_t do
        if snapshot[i] then
          grant[i] := true;
          in_flight[i] := in_flight[i] + 1;
        end;
      end;
    end;
    if phase = PHASE_SNAPSHOT then
      for i : flow_t do
        snapshot[i] := request[i] & in_flight[i] < SLOTS;
      end;
    end;

    -- senders and plane links
    for i : flow_t do
      if phase = 0 & captured[i].valid then
        s := write_slot[i];
        assert queue[i][s].state = FREE "stripe written into a stripe slot still in use";
        queue[i][s].state := RECEIVING;
        queue[i][s].count := captured[i].count;
        for q : plane_t do
          if q < captured[i].count then
            queue[i][s].seq[q] := seq[i][captured[i].cell[q]];
          else
            undefine queue[i][s].seq[q];
          end;
        end;
        write_slot[i] := (s + 1) % SLOTS;
        assert !sending[i].valid "sender still reading the last stripe";
        sending[i] := captured[i];
        ClearStripe(captured[i]);
      end;

      -- The cell slots of the stripe are returned together in phase 11 (27).
      -- The RTL frees plane p's slot at its last read, in phase 26 + p.
      if phase = PHASE_TAKE & sending[i].valid then
        for q : plane_t do
          if q < sending[i].count then
            used[i][sending[i].cell[q]] := false;
            undefine seq[i][sending[i].cell[q]];
          end;
        end;
        ClearStripe(sending[i]);
      end;
    end;

    -- take in the grant cycle, then this cycle's append
    for i : flow_t do
      ClearEntry(served[i]);
      if granted[i] then
        n := FlowLength(i);
        assert n > 0 "grant for an empty flow";
        if n > PLANES then k := PLANES; else k := n; end;
        served[i].valid := true;
        served[i].count := k;
        assert list[i][0].length > 0 "flow holds cells but none in plane 0";
        served[i].tag := seq[i][list[i][0].head];
        if FAULT = CAPTURE_LATE then
          late_count[i] := k;
        else
          TakeCells(i, k);
        end;
      end;
      if phase = PHASE_LATE & late_count[i] > 0 then
        TakeCells(i, late_count[i]);
        late_count[i] := 0;
      end;
    end;

    if append0 then Append(0); end;
    if append1 then Append(1); end;

    for i : flow_t do
      request[i] := FlowLength(i) > 0;
    end;

    phase := (phase + 1) % 16;
  end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  phase := 0;
  for i : flow_t do
    for c : cell_t do
      used[i][c] := false;
      undefine seq[i][c];
      undefine next[i][c];
    end;
    for p : plane_t do
      list[i][p].length := 0;
      undefine list[i][p].head;
      undefine list[i][p].tail;
    end;
    pointer[i] := 0;
    sent[i] := 0;
    request[i] := false;
    grant[i] := false;
    ClearStripe(captured[i]);
    ClearStripe(sending[i]);
    late_count[i] := 0;
    ClearEntry(served[i]);

    snapshot[i] := false;
    in_flight[i] := 0;
    ClearEntry(served_reg[i]);
    pop_reg[i] := false;
    release_reg[i] := false;
    regs[i].length := 0;
    ClearEntry(regs[i].entry[0]);
    ClearEntry(regs[i].entry[1]);
    macro[i].length := 0;
    for e : 0..MACRO_DEPTH-1 do
      ClearEntry(macro[i].entry[e]);
    end;
    ClearEntry(read_data[i]);

    for t : slot_t do
      queue[i][t].state := FREE;
      queue[i][t].count := 0;
      undefine queue[i][t].seq;
    end;
    write_slot[i] := 0;
    read_slot[i] := 0;
    reader[i].active := false;
    undefine reader[i].plane;
    undefine reader[i].word;
    undefine reader[i].count;
    ClearEntry(cnt_reg[i]);
    ignore[i] := 0;
    cnt_pop[i] := false;
    slot_release[i] := false;
    credit[i] := 0;
    owed[i] := EGRESS_CREDITS;
    delivered[i] := 0;
  end;
  skid.valid := false;
  undefine skid.output;
  ClearEntry(skid.entry);
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "cell slot ownership"
  forall i : flow_t do
    CellsOwned(i)
  end;

invariant "stripe slot ownership"
  forall o : flow_t do forall t : slot_t do
    (queue[o][t].state = READING -> t = read_slot[o] & reader[o].active) &
    (reader[o].active -> queue[o][read_slot[o]].state = READING)
  end end;

invariant "stripes in flight"
  forall o : flow_t do
    in_flight[o] <= SLOTS
  end;

invariant "every cell delivered once"
  Drained() ->
    forall i : flow_t do
      delivered[i] = sent[i]
    end;
