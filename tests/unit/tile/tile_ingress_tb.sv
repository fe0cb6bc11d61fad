// ============================================================================
// tile_ingress_tb.sv  Ingress side of the tile against a cycle model
// ============================================================================
`timescale 1ns/1ps

module tile_ingress_tb;

  import fab_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam int RESET_END   = 8;
  localparam int READY_CYCLE = 16;
  localparam int SLOT_BASE   = 5;
  localparam int SCRIPT_CAP  = 80000;
  localparam int EXPIRE_PARK = 3;

  // steps of the scripted runs
  localparam int STEP_SEND   = 0;
  localparam int STEP_DRAIN  = 1;
  localparam int STEP_TAKE   = 2;
  localparam int STEP_WAIT   = 3;
  localparam int STEP_SETTLE = 4;

  string test_name;
  int    seed;
  int    run_cycles;
  int    timeout_slots;
  int    grant_percent;
  int    gap_max;
  int    dest_span;
  int    stall_dest;
  int    stall_until;
  int    stall_mask;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   ing_valid;
  logic [1:0]   ing_sop;
  logic [127:0] ing_data [2];
  logic [1:0]   ing_credit;
  logic [255:0] link_out;
  logic [63:0]  req_weight;
  logic [15:0]  req_aged;
  logic [31:0]  req_partial;
  logic [1:0]   grant_valid;
  logic [5:0]   grant_port;
  logic [1:0]   served_valid;
  logic [5:0]   served_count;
  logic         ready_early;
  logic         slot_start;
  logic [7:0]   cfg_timeout;
  logic [3:0]   scan_out;
  logic [1:0]   cnt_pop;
  logic [1:0]   slot_release;
  logic         egr0_valid;
  logic         egr0_sop;
  logic [127:0] egr0_data;
  logic         egr1_valid;
  logic         egr1_sop;
  logic [127:0] egr1_data;

  always #0.5 clk = ~clk;

  bargello_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .ing0_valid   (ing_valid[0]),
    .ing0_sop     (ing_sop[0]),
    .ing0_data    (ing_data[0]),
    .ing0_credit  (ing_credit[0]),
    .ing1_valid   (ing_valid[1]),
    .ing1_sop     (ing_sop[1]),
    .ing1_data    (ing_data[1]),
    .ing1_credit  (ing_credit[1]),
    .egr0_valid   (egr0_valid),
    .egr0_sop     (egr0_sop),
    .egr0_data    (egr0_data),
    .egr0_credit  (1'b0),
    .egr1_valid   (egr1_valid),
    .egr1_sop     (egr1_sop),
    .egr1_data    (egr1_data),
    .egr1_credit  (1'b0),
    .link_out     (link_out),
    .link_in      (256'd0),
    .req_weight   (req_weight),
    .req_aged     (req_aged),
    .req_partial  (req_partial),
    .grant_valid  (grant_valid),
    .grant_port   (grant_port),
    .served_valid (served_valid),
    .served_count (served_count),
    .rx_start     (2'd0),
    .cnt_valid    (2'd0),
    .cnt_count    (6'd0),
    .cnt_pop      (cnt_pop),
    .slot_release (slot_release),
    .ready_early  (ready_early),
    .cfg_timeout  (cfg_timeout),
    .slot_start   (slot_start)
  );

  // --------------------------------------------------------------------------
  // Model state
  // --------------------------------------------------------------------------
  typedef struct {
    int           id;
    int           last;
    logic [127:0] beats [4];
  } cell_t;

  cell_t flow_queue [2][8][$];
  int    arrived_total [2][8];
  int    taken_total [2][8];
  int    arrived_history [2][8][16];
  int    taken_history [2][8][16];
  int    tick_total;
  int    tick_prefix [int];

  logic [127:0] expected_link [2][int];
  int           expected_served [2][int];

  int  peer_credits [2];
  int  cells_inside [2];
  int  next_id;
  int  cells_started [2];
  int  cells_sent;
  int  cells_delivered;
  int  stripes_taken;
  int  partial_takes;
  int  races_seen;
  int  sweep_target [int];
  int  sweep_hits;
  int  errors;
  int  cycle;
  bit  traffic_on;

  // sender side of each input
  int           beat_sent [2];
  cell_t        cell_building [2];
  int           cell_dest [2];
  int           gap_left [2];
  int           script_start [2][$];
  int           script_dest [2][$];

  // matcher side
  int  grant_flow [2];
  bit  grant_planned [2];

  // script of each input
  typedef struct {
    int kind;
    int dest;
    int count;
  } step_t;

  step_t script_steps [2][$];
  int    steps_total;
  int    steps_done;
  bit    scripted;
  bit    take_seen [2];
  int    wait_until [2];
  int    expire_slots [$];

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic int phase_of(input int c);
    return (c - SLOT_BASE) & 15;
  endfunction

  function automatic int ticks_upto(input int c);
    return tick_prefix.exists(c) ? tick_prefix[c] : 0;
  endfunction

  // --------------------------------------------------------------------------
  // Cell source
  // --------------------------------------------------------------------------
  function automatic cell_t make_cell(input int input_port, input int dest);
    cell_t entry;
    entry.id   = next_id;
    entry.last = -1;
    next_id++;
    for (int b = 0; b < 4; b++) begin
      entry.beats[b] = {$urandom, $urandom, 8'(input_port), 8'(b), 16'(entry.id & 16'hffff), entry.id[15:0], 13'(b), 3'(dest)};
    end
    return entry;
  endfunction

  function automatic int pick_dest(input int input_port);
    if (test_name == "stale" && stall_mask[input_port] && cells_started[input_port] <= 8) return stall_dest;
    return (input_port * 3 + $urandom_range(0, dest_span - 1)) % 8;
  endfunction

  task automatic drive_source(input int i);
    ing_valid[i] = 1'b0;
    ing_sop[i]   = 1'b0;
    ing_data[i]  = {4{$urandom}};

    if (beat_sent[i] == 0) begin
      bit start;
      int dest;
      start = 1'b0;
      if (test_name == "sweep") begin
        if (script_start[i].size() != 0 && script_start[i][0] == cycle) begin
          start = 1'b1;
          dest  = script_dest[i][0];
          void'(script_start[i].pop_front());
          void'(script_dest[i].pop_front());
          if (peer_credits[i] == 0) fail($sformatf("input %0d script cell without credit", i));
        end
      end else if (scripted) begin
        if (script_steps[i].size() != 0 && script_steps[i][0].kind == STEP_SEND && peer_credits[i] > 0) begin
          start = 1'b1;
          dest  = script_steps[i][0].dest;
          script_steps[i][0].count--;
        end
      end else if (traffic_on && peer_credits[i] > 0) begin
        if (gap_left[i] > 0) begin
          gap_left[i]--;
        end else begin
          start = 1'b1;
          cells_started[i]++;
          dest  = pick_dest(i);
        end
      end
      if (start) begin
        cell_building[i] = make_cell(i, dest);
        cell_dest[i]     = dest;
        peer_credits[i]--;
        ing_valid[i]     = 1'b1;
        ing_sop[i]       = 1'b1;
        ing_data[i]      = cell_building[i].beats[0];
        beat_sent[i]     = 1;
        gap_left[i]      = $urandom_range(0, gap_max);
      end
    end else begin
      // idle cycles inside a cell, never in scripted runs
      if (test_name == "sweep" || scripted || $urandom_range(0, 3) != 0) begin
        ing_valid[i] = 1'b1;
        ing_data[i]  = cell_building[i].beats[beat_sent[i]];
        beat_sent[i]++;
        if (beat_sent[i] == 4) begin
          beat_sent[i] = 0;
          cell_building[i].last = cycle;
          flow_queue[i][cell_dest[i]].push_back(cell_building[i]);
          arrived_total[i][cell_dest[i]]++;
          cells_sent++;
        end
      end
    end

    // a stray continuation beat must be ignored
    if (!ing_valid[i] && beat_sent[i] == 0 && test_name == "random" && $urandom_range(0, 40) == 0) begin
      ing_valid[i] = 1'b1;
      ing_sop[i]   = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Take model
  // --------------------------------------------------------------------------
  // The take happens in the cycle after the grant at the port. A cell joins
  // its flow two cycles after its last beat, after any take in that cycle.
  task automatic model_take(input int i, input int d);
    int available;
    int count;
    available = 0;
    foreach (flow_queue[i][d][n]) begin
      if (flow_queue[i][d][n].last + 2 < cycle) available++;
    end
    if (available == 0) begin
      fail($sformatf("bench granted empty flow %0d.%0d", i, d));
      return;
    end
    count = (available < 4) ? available : 4;
    if (sweep_target.exists(cycle) && sweep_target[cycle] == d) sweep_hits++;
    if (available < flow_queue[i][d].size()) races_seen++;
    if (count < 4) partial_takes++;
    expected_served[i][cycle + 1] = count;
    for (int p = 0; p < count; p++) begin
      cell_t entry;
      entry = flow_queue[i][d].pop_front();
      for (int k = 0; k < 16; k++) begin
        int at;
        logic [127:0] word;
        at = cycle + 5 + p + k;
        word = expected_link[i].exists(at) ? expected_link[i][at] : '0;
        word[32*p +: 32] = entry.beats[k / 4][32*(k % 4) +: 32];
        expected_link[i][at] = word;
      end
    end
    taken_total[i][d] += count;
    stripes_taken++;
    take_seen[i] = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------
  task automatic check_outputs();
    for (int i = 0; i < 2; i++) begin
      logic [127:0] want;
      want = expected_link[i].exists(cycle) ? expected_link[i][cycle] : '0;
      if (link_out[128*i +: 128] !== want) begin
        fail($sformatf("input %0d link_out %h, expected %h", i, link_out[128*i +: 128], want));
      end
      if (expected_link[i].exists(cycle)) expected_link[i].delete(cycle);

      if (expected_served[i].exists(cycle)) begin
        if (served_valid[i] !== 1'b1 || served_count[3*i +: 3] !== 3'(expected_served[i][cycle])) begin
          fail($sformatf("input %0d served %b/%0d, expected count %0d", i, served_valid[i], served_count[3*i +: 3], expected_served[i][cycle]));
        end
        cells_delivered += expected_served[i][cycle];
        expected_served[i].delete(cycle);
      end else if (served_valid[i] !== 1'b0 || served_count[3*i +: 3] !== 3'd0) begin
        fail($sformatf("input %0d unexpected served %b/%0d", i, served_valid[i], served_count[3*i +: 3]));
      end

      // weight and partial three cycles after the last beat, two after a take
      if (cycle > 20) begin
        for (int d = 0; d < 8; d++) begin
          int n;
          int weight;
          n = arrived_history[i][d][(cycle - 3) & 15] - taken_history[i][d][(cycle - 2) & 15];
          weight = (n / 4 > 15) ? 15 : n / 4;
          if (req_weight[4*(8*i+d) +: 4] !== 4'(weight) || req_partial[2*(8*i+d) +: 2] !== ((n <= 3) ? 2'(n) : 2'd0)) begin
            fail($sformatf("flow %0d.%0d weight %0d partial %0d, expected n=%0d", i, d, req_weight[4*(8*i+d) +: 4], req_partial[2*(8*i+d) +: 2], n));
          end
        end
      end
    end

    for (int i = 0; i < 2; i++) begin
      if (ing_credit[i] === 1'b1) begin
        if (cycle <= READY_CYCLE + 1) fail($sformatf("input %0d credit before ready", i));
        peer_credits[i]++;
      end
      if (peer_credits[i] + cells_inside[i] > INGRESS_DEPTH) begin
        fail($sformatf("input %0d holds %0d credits with %0d cells inside", i, peer_credits[i], cells_inside[i]));
      end
    end
  endtask

  // Aged requests are compared at the snapshot phase only. The age counts
  // slot starts after the cycle in which the head cell joined its flow.
  task automatic check_snapshot();
    int ticks_now;
    ticks_now = ticks_upto(cycle - 1);
    for (int i = 0; i < 2; i++) begin
      for (int d = 0; d < 8; d++) begin
        int  n;
        int  age;
        bit  aged;
        n = arrived_history[i][d][(cycle - 3) & 15] - taken_history[i][d][(cycle - 1) & 15];
        aged = 1'b0;
        if (n > 0) begin
          age  = ticks_now - ticks_upto(flow_queue[i][d][0].last + 2);
          age  = (age > 255) ? 255 : age;
          aged = (age >= timeout_slots);
        end
        if (req_aged[8*i+d] !== aged) begin
          fail($sformatf("flow %0d.%0d aged %b, expected %b (n=%0d age=%0d)", i, d, req_aged[8*i+d], aged, n, age));
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Matcher stand-in
  // --------------------------------------------------------------------------
  task automatic plan_grants();
    if (scripted) begin
      plan_step_grants();
      return;
    end
    for (int i = 0; i < 2; i++) begin
      int best;
      int best_key;
      int rotate;
      grant_planned[i] = 1'b0;
      best = -1;
      best_key = -1;
      rotate = $urandom_range(0, 7);
      for (int k = 0; k < 8; k++) begin
        int d;
        int key;
        d = (k + rotate) % 8;
        key = -1;
        if (req_aged[8*i+d]) key = 100;
        else if (req_weight[4*(8*i+d) +: 4] != 0) key = 10 + req_weight[4*(8*i+d) +: 4];
        else if (req_partial[2*(8*i+d) +: 2] != 0) key = req_partial[2*(8*i+d) +: 2];
        if (test_name == "stale" && d == stall_dest && cycle < stall_until) key = -1;
        if (key > 0 && sweep_target.exists(cycle + 12) && sweep_target[cycle + 12] == d) key = 1000;
        if (key > best_key) begin
          best = d;
          best_key = key;
        end
      end
      if (best >= 0 && $urandom_range(1, 100) <= grant_percent) begin
        grant_planned[i] = 1'b1;
        grant_flow[i]    = best;
      end
    end
  endtask

  // Drain and take steps grant their flow once all its cells show in the
  // requests.
  task automatic plan_step_grants();
    for (int i = 0; i < 2; i++) begin
      int  d;
      bit  settled;
      grant_planned[i] = 1'b0;
      if (script_steps[i].size() == 0) continue;
      if (script_steps[i][0].kind != STEP_DRAIN && script_steps[i][0].kind != STEP_TAKE) continue;
      d = script_steps[i][0].dest;
      settled = (beat_sent[i] == 0) && (flow_queue[i][d].size() != 0);
      foreach (flow_queue[i][d][n]) begin
        if (flow_queue[i][d][n].last + 3 > cycle) settled = 1'b0;
      end
      if (settled && (req_weight[4*(8*i+d) +: 4] != 0 || req_partial[2*(8*i+d) +: 2] != 0)) begin
        grant_planned[i] = 1'b1;
        grant_flow[i]    = d;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Relink script
  // --------------------------------------------------------------------------
  // Cell slots are allocated lowest first. Each round leaves cell slot c as the
  // stale plane 3 tail of the emptied flow a, reuses slot c inside flow b
  // behind or ahead of another cell of b, and then refills a up to plane 3.
  // A link written from the stale tail would hand flow b a cell of flow a.
  task automatic add_step(input int kind, input int dest, input int count);
    step_t entry;
    if (kind == STEP_SEND && count == 0) return;
    entry.kind  = kind;
    entry.dest  = dest;
    entry.count = count;
    for (int i = 0; i < 2; i++) script_steps[i].push_back(entry);
  endtask

  task automatic build_relink();
    for (int c = 0; c < INGRESS_DEPTH; c++) begin
      int a;
      int b;
      int f;
      a = c % 8;
      b = (c + 3) % 8;
      f = (c + 5) % 8;

      // flow a ends in slot c: fillers in f push it up, or free slots below it
      if (c >= 3) begin
        add_step(STEP_SEND, a, 3);
        add_step(STEP_SEND, f, c - 3);
        add_step(STEP_SEND, a, 1);
      end else begin
        add_step(STEP_SEND, f, 3);
        add_step(STEP_SEND, a, 3);
        add_step(STEP_DRAIN, f, 0);
        add_step(STEP_SETTLE, 0, 0);
        add_step(STEP_SEND, f, c);
        add_step(STEP_SEND, a, 1);
      end
      add_step(STEP_DRAIN, a, 0);
      add_step(STEP_SETTLE, 0, 0);

      // slot c back in use by flow b, then a full stripe more for a and b
      add_step(STEP_SEND, b, 4);
      add_step(STEP_DRAIN, f, 0);
      add_step(STEP_SETTLE, 0, 0);
      add_step(STEP_SEND, b, 4);
      add_step(STEP_SEND, a, 4);
      add_step(STEP_DRAIN, b, 0);
      add_step(STEP_DRAIN, a, 0);
      add_step(STEP_SETTLE, 0, 0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Expire script
  // --------------------------------------------------------------------------
  // Cell slots whose numbers differ in one bit have opposite parity. Each pass
  // parks the cells of one parity class and lets the stamps of the other class
  // expire over 260 idle slots. Every later append then goes to that class,
  // as plane 0 of a second stripe and as the last append before the take of
  // the first, so the reloaded head age must come from a stamp that only this
  // append has cleared. Cell slots are allocated lowest first.
  task automatic build_expire();
    for (int pass = 0; pass < 2; pass++) begin
      bit open [INGRESS_DEPTH];
      bit busy [INGRESS_DEPTH];
      bit used [INGRESS_DEPTH];
      int leftover [EXPIRE_PARK];
      int stripe [$];

      // one cell per slot: the open class into flows 0 to 3, the rest into 4 to 7
      for (int s = 0; s < INGRESS_DEPTH; s++) begin
        open[s] = ($countones(s) % 2) == pass;
        busy[s] = !open[s];
        used[s] = 1'b0;
        add_step(STEP_SEND, open[s] ? s % 4 : 4 + s % 4, 1);
      end
      for (int d = 0; d < 4; d++) add_step(STEP_DRAIN, d, 0);
      add_step(STEP_SETTLE, 0, 0);
      add_step(STEP_WAIT, 0, 260 * SLOT_CYCLES);

      foreach (leftover[d]) leftover[d] = -1;
      for (int round = 0; ; round++) begin
        int d;
        int fresh;
        int parked;
        int live;

        d = round % EXPIRE_PARK;
        stripe.delete();
        if (leftover[d] >= 0) stripe.push_back(leftover[d]);
        parked = 0;
        fresh  = -1;
        live   = 0;
        foreach (busy[s]) live += busy[s];
        foreach (busy[s]) begin
          if (busy[s]) continue;
          if (stripe.size() < 4) begin
            stripe.push_back(s);
          end else if (used[s]) begin
            parked++;
          end else begin
            fresh = s;
            break;
          end
        end
        if (fresh < 0 || live + stripe.size() - (leftover[d] >= 0) + parked + 1 > INGRESS_DEPTH) break;

        add_step(STEP_SEND, d, (leftover[d] >= 0) ? 3 : 4);
        add_step(STEP_SEND, EXPIRE_PARK, parked);
        add_step(STEP_SEND, d, 1);
        add_step(STEP_TAKE, d, 0);
        add_step(STEP_SETTLE, 0, 0);
        expire_slots.push_back(fresh);

        // the take frees the first stripe and leaves the tested cell
        for (int k = 0; k < parked; k++) begin
          foreach (busy[s]) begin
            if (!busy[s] && used[s] && !(s inside {stripe})) begin
              busy[s] = 1'b1;
              break;
            end
          end
        end
        foreach (stripe[k]) begin
          busy[stripe[k]] = 1'b0;
          used[stripe[k]] = 1'b1;
        end
        busy[fresh] = 1'b1;
        used[fresh] = 1'b1;
        leftover[d] = fresh;
      end
      for (int d = 0; d < 8; d++) add_step(STEP_DRAIN, d, 0);
      add_step(STEP_SETTLE, 0, 0);
    end
  endtask

  task automatic finish_script();
    steps_total = script_steps[0].size() + script_steps[1].size();
    run_cycles  = SCRIPT_CAP;
  endtask

  task automatic advance_steps();
    for (int i = 0; i < 2; i++) begin
      while (script_steps[i].size() != 0) begin
        step_t step;
        bit    done;
        step = script_steps[i][0];
        case (step.kind)
          STEP_SEND:  done = (step.count == 0);
          STEP_DRAIN: done = (flow_queue[i][step.dest].size() == 0) && !grant_planned[i];
          STEP_TAKE:  done = take_seen[i];
          STEP_WAIT:  begin
            if (wait_until[i] == 0) wait_until[i] = cycle + step.count;
            done = (cycle >= wait_until[i]);
          end
          default:    done = (beat_sent[i] == 0) && !grant_planned[i] && (peer_credits[i] + cells_inside[i] == INGRESS_DEPTH);
        endcase
        if (!done) break;
        take_seen[i]  = 1'b0;
        wait_until[i] = 0;
        steps_done++;
        void'(script_steps[i].pop_front());
      end
    end
    if (script_steps[0].size() == 0 && script_steps[1].size() == 0 && run_cycles > cycle + 200) begin
      run_cycles = cycle + 200;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sweep script
  // --------------------------------------------------------------------------
  // For every offset of the third cell's last beat from the grant cycle, a
  // flow holds one to three cells when it is granted as a partial stripe.
  task automatic build_sweep();
    int slot;
    slot = 4;
    for (int held = 1; held <= 3; held++) begin
      for (int offset = -8; offset <= 10; offset++) begin
        int base;
        int grant_at;
        int dest;
        dest = (held + offset + 8) % 8;
        base = SLOT_BASE + 16 * slot;
        grant_at = base + 16 + PHASE_GRANT;
        sweep_target[grant_at + 1] = dest;
        for (int c = 0; c < held; c++) begin
          script_start[0].push_back(base + 1 + 4 * c);
          script_dest[0].push_back(dest);
        end
        script_start[0].push_back(grant_at + offset - 3);
        script_dest[0].push_back(dest);
        script_start[0].push_back(grant_at + offset + 5);
        script_dest[0].push_back(dest);
        script_start[0].push_back(grant_at + offset + 9);
        script_dest[0].push_back(dest);
        slot += 5;
      end
    end
    run_cycles = SLOT_BASE + 16 * slot + 200;
  endtask

  // --------------------------------------------------------------------------
  // Main loop
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 20000;
    if (!$value$plusargs("timeout=%d", timeout_slots)) timeout_slots = 3;
    if (!$value$plusargs("grant=%d", grant_percent)) grant_percent = 60;
    if (!$value$plusargs("gap=%d", gap_max)) gap_max = 3;
    if (!$value$plusargs("dests=%d", dest_span)) dest_span = 3;
    if (!$value$plusargs("stall=%d", stall_mask)) stall_mask = 1;
    stall_dest  = 7;
    stall_until = 0;
    if (test_name == "stale") begin
      stall_until = 12000;
      timeout_slots = 250;
    end
    void'($urandom(seed));
    if (test_name == "sweep") begin
      grant_percent = 100;
      build_sweep();
    end
    scripted = (test_name == "relink" || test_name == "expire");
    if (test_name == "expire" && !$value$plusargs("timeout=%d", timeout_slots)) timeout_slots = 100;
    if (test_name == "relink") build_relink();
    if (test_name == "expire") build_expire();
    if (scripted) finish_script();

    ing_valid   = '0;
    ing_sop     = '0;
    ing_data[0] = '0;
    ing_data[1] = '0;
    grant_valid = '0;
    grant_port  = '0;
    ready_early = 1'b0;
    slot_start  = 1'b0;
    cfg_timeout = 8'(timeout_slots);
    traffic_on  = 1'b1;
    next_id     = 1;
  end

  always @(negedge clk) begin
    cycle++;

    // history of the model, for the register pipeline
    for (int i = 0; i < 2; i++) begin
      for (int d = 0; d < 8; d++) begin
        arrived_history[i][d][(cycle - 1) & 15] = arrived_total[i][d];
        taken_history[i][d][(cycle - 1) & 15]   = taken_total[i][d];
      end
    end

    if (cycle > RESET_END) rst_n = 1'b1;
    ready_early = (cycle >= READY_CYCLE);

    // the tile retimes rst_n once, so its outputs are known two cycles later
    if (cycle > RESET_END + 2) begin
      check_outputs();
      if (phase_of(cycle) == 15 && cycle > 40) check_snapshot();
    end

    // slot timer and grants
    slot_start = (cycle >= SLOT_BASE) && (phase_of(cycle) == 0);
    if (slot_start) tick_total++;
    tick_prefix[cycle] = tick_total;
    grant_valid = '0;
    grant_port  = '0;
    if (phase_of(cycle) == 15) plan_grants();
    if (phase_of(cycle) == PHASE_GRANT) begin
      for (int i = 0; i < 2; i++) begin
        if (grant_planned[i]) begin
          grant_valid[i]      = 1'b1;
          grant_port[3*i +: 3] = 3'(grant_flow[i]);
        end
      end
    end
    if (phase_of(cycle) == PHASE_GRANT + 1) begin
      for (int i = 0; i < 2; i++) begin
        if (grant_planned[i]) begin
          model_take(i, grant_flow[i]);
          grant_planned[i] = 1'b0;
        end
      end
    end

    // sources
    if (cycle >= run_cycles - 2000) traffic_on = 1'b0;
    for (int i = 0; i < 2; i++) begin
      drive_source(i);
    end

    // cells the peer counts as inside the tile
    for (int i = 0; i < 2; i++) begin
      int waiting;
      waiting = 0;
      for (int d = 0; d < 8; d++) waiting += flow_queue[i][d].size();
      cells_inside[i] = waiting + ((beat_sent[i] != 0) ? 1 : 0);
    end
    if (scripted) advance_steps();

    if (cycle == run_cycles) finish_run();
  end

  task automatic finish_run();
    int remaining;
    remaining = 0;
    for (int i = 0; i < 2; i++) begin
      for (int d = 0; d < 8; d++) remaining += flow_queue[i][d].size();
      if (peer_credits[i] != INGRESS_DEPTH) begin
        fail($sformatf("input %0d peer holds %0d credits at the end, expected %0d", i, peer_credits[i], INGRESS_DEPTH));
      end
    end
    if (remaining != 0) fail($sformatf("%0d cells never remaining", remaining));
    if (cells_delivered != cells_sent) fail($sformatf("%0d cells sent, %0d served", cells_sent, cells_delivered));
    $display("cells %0d, stripes %0d, partial takes %0d, takes with a later arrival %0d", cells_sent, stripes_taken, partial_takes, races_seen);
    if (scripted) begin
      $display("script steps completed: %0d of %0d", steps_done, steps_total);
      if (steps_done != steps_total) fail("script stalled");
      if (test_name == "expire") begin
        string slots;
        foreach (expire_slots[k]) slots = {slots, $sformatf(" %0d", expire_slots[k])};
        $display("cell slots tested for a fresh stamp:%s", slots);
      end
    end
    if (test_name == "sweep") begin
      $display("sweep takes at the planned grant: %0d of %0d", sweep_hits, sweep_target.size());
      if (sweep_hits != sweep_target.size()) fail("sweep grants missed their slot");
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
