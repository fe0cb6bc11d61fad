// ============================================================================
// count_fifo_tb.sv  Unit bench of the spine count FIFO
// ============================================================================
module count_fifo_tb;
  import fab_pkg::*;

  localparam int OUTPUTS = TILE_PORTS;
  localparam int CYCLES  = 20000;
  localparam int SETTLE  = 5;

  // --------------------------------------------------------------------------
  // Clock and unit
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic                          rst_n;
  logic [OUTPUTS-1:0]            push_valid;
  logic [OUTPUTS*COUNT_BITS-1:0] push_count;
  logic [OUTPUTS-1:0]            pop;
  logic [OUTPUTS-1:0]            head_valid;
  logic [OUTPUTS*COUNT_BITS-1:0] head_count;

  spine_count_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .push_valid (push_valid),
    .push_count (push_count),
    .pop        (pop),
    .head_valid (head_valid),
    .head_count (head_count)
  );

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------
  string test_name;
  string inject;
  int    seed;
  int    errors;
  int    cycle;
  bit    running;

  int    entry_count [OUTPUTS][$];
  int    entry_cycle [OUTPUTS][$];
  int    last_push   [OUTPUTS];
  int    last_pop    [OUTPUTS];
  int    last_take   [OUTPUTS];
  int    pushes      [OUTPUTS];
  int    pops        [OUTPUTS];
  logic  seen_valid  [OUTPUTS];
  logic [COUNT_BITS-1:0] seen_count [OUTPUTS];
  int    take_count  [OUTPUTS];
  int    idle_push   [OUTPUTS];
  bit    random_stall;
  int    pop_spacing;
  int    both_pushes;
  int    both_pops;
  int    worst_wait;
  int    full_cycles;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Checks on the cycle just ended
  // --------------------------------------------------------------------------
  // The head must match the model in every cycle except the one after a pop.
  // An entry pushed SETTLE cycles ago or more must be showing.
  task automatic check_outputs();
    int t;
    t = cycle - 1;
    for (int o = 0; o < OUTPUTS; o++) begin
      logic [COUNT_BITS-1:0] count;
      count = head_count[COUNT_BITS*o +: COUNT_BITS];
      if (last_pop[o] != t - 1) begin
        if (head_valid[o]) begin
          if (entry_count[o].size() == 0) begin
            fail($sformatf("output %0d: head valid with the FIFO empty", o));
          end else if (int'(count) != entry_count[o][0]) begin
            fail($sformatf("output %0d: head %0d, expected %0d", o, count, entry_count[o][0]));
          end
        end else if (entry_count[o].size() != 0 && entry_cycle[o][0] <= t - SETTLE) begin
          fail($sformatf("output %0d: head not shown %0d cycles after its push", o, t - entry_cycle[o][0]));
        end
      end
      if (head_valid[o] && idle_push[o] >= 0) begin
        if (t - idle_push[o] > worst_wait) begin
          worst_wait = t - idle_push[o];
        end
        idle_push[o] = -1;
      end
      if (pop[o]) begin
        if (entry_count[o].size() == 0) begin
          fail($sformatf("output %0d: bench popped an empty FIFO", o));
        end else begin
          if (take_count[o] != entry_count[o][0]) begin
            fail($sformatf("output %0d: tile took count %0d, expected %0d", o, take_count[o], entry_count[o][0]));
          end
          void'(entry_count[o].pop_front());
          void'(entry_cycle[o].pop_front());
        end
        last_pop[o] = t;
        pops[o]++;
      end
      if (entry_count[o].size() == STRIPE_SLOTS) begin
        full_cycles++;
      end
    end
    if (pop == '1) begin
      both_pops++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus for the next cycle
  // --------------------------------------------------------------------------
  // Pushes come at most once a slot per output and never beyond STRIPE_SLOTS
  // outstanding. Pops follow the tile: the head is taken from a register of
  // the port, the pop is registered, and the next take waits four cycles.
  task automatic drive();
    bit paced;
    bit stalled;
    paced = (test_name == "paced");

    // egress stalls let every output fill to STRIPE_SLOTS, then drain at full rate
    if (paced) begin
      stalled = (cycle % 160) < 80;
    end else begin
      if ($urandom % 64 == 0) begin
        random_stall = !random_stall;
      end
      stalled = random_stall;
    end
    push_valid <= '0;
    pop        <= '0;
    for (int o = 0; o < OUTPUTS; o++) begin
      bit go;
      go = cycle - last_push[o] >= SLOT_CYCLES && entry_count[o].size() < STRIPE_SLOTS;
      if (go && (paced ? (cycle % SLOT_CYCLES == 0) : ($urandom % 8 == 0))) begin
        int count;
        count = 1 + $urandom % 4;
        push_valid[o]                          <= 1'b1;
        push_count[COUNT_BITS*o +: COUNT_BITS] <= COUNT_BITS'(count);
        if (entry_count[o].size() == 0) begin
          idle_push[o] = cycle;
        end
        entry_count[o].push_back(count);
        entry_cycle[o].push_back(cycle);
        last_push[o] = cycle;
        pushes[o]++;
      end

      // the tile decides in the previous cycle from its register of the port
      if (seen_valid[o] && !stalled && cycle - 1 - last_take[o] >= pop_spacing && (paced || $urandom % 3 == 0)) begin
        pop[o]       <= 1'b1;
        last_take[o] = cycle - 1;
        take_count[o] = int'(seen_count[o]);
      end
      seen_valid[o] = head_valid[o];
      seen_count[o] = head_count[COUNT_BITS*o +: COUNT_BITS];
    end
    if (push_valid == '1) begin
      both_pushes++;
    end
  endtask

  always @(posedge clk) begin
    if (running) begin
      cycle++;
      check_outputs();
      drive();
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "paced";
    end
    if (!$value$plusargs("inject=%s", inject)) begin
      inject = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    pop_spacing = (inject == "fastpop") ? 2 : 4;

    errors      = 0;
    cycle       = 0;
    running     = 1'b0;
    both_pushes = 0;
    both_pops   = 0;
    worst_wait  = 0;
    random_stall = 1'b0;
    full_cycles = 0;
    for (int o = 0; o < OUTPUTS; o++) begin
      last_push[o]  = -100;
      last_pop[o]   = -100;
      last_take[o]  = -100;
      pushes[o]     = 0;
      pops[o]       = 0;
      seen_valid[o] = 1'b0;
      idle_push[o]  = -1;
    end
    push_valid = '0;
    push_count = '0;
    pop        = '0;
    rst_n      = 1'b0;
    repeat (4) @(posedge clk);
    rst_n   <= 1'b1;
    running <= 1'b1;

    repeat (CYCLES) @(posedge clk);
    for (int o = 0; o < OUTPUTS; o++) begin
      $display("output %0d: %0d pushes, %0d pops", o, pushes[o], pops[o]);
    end
    $display("%0d pushes and %0d pops on both outputs in one cycle, %0d output-cycles with 4 outstanding",
             both_pushes, both_pops, full_cycles);
    $display("push into an empty FIFO to head at the port: %0d cycles at most", worst_wait);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
