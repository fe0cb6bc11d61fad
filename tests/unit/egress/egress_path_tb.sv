// ============================================================================
// egress_path_tb.sv  Unit bench of one tile's egress path
// ============================================================================
module egress_path_tb;
  import fab_pkg::*;

  localparam int OUTPUTS     = TILE_PORTS;
  localparam int MAX_STRIPES = 2048;
  localparam int WINDOW      = 64;

  // --------------------------------------------------------------------------
  // Clock, reset and units
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic                          rst_n;
  logic                          ready;
  logic [OUTPUTS-1:0]            rx_start;
  logic [PLANES*LINK_WIDTH-1:0]  link_in [OUTPUTS];
  logic [OUTPUTS-1:0]            push_valid;
  logic [OUTPUTS*COUNT_BITS-1:0] push_count;
  logic [OUTPUTS-1:0]            cnt_valid;
  logic [OUTPUTS*COUNT_BITS-1:0] cnt_count;
  logic [OUTPUTS-1:0]            cnt_pop;
  logic [OUTPUTS-1:0]            slot_release;
  logic [OUTPUTS-1:0]            egr_valid;
  logic [OUTPUTS-1:0]            egr_sop;
  logic [BEAT_WIDTH-1:0]         egr_data [OUTPUTS];
  logic [OUTPUTS-1:0]            egr_credit;
  logic [OUTPUTS-1:0]            stripe_arrived;
  logic [OUTPUTS-1:0]            write_enable;
  logic [QUEUE_ADDR-1:0]         write_addr [OUTPUTS];
  logic [BEAT_WIDTH-1:0]         write_data [OUTPUTS];
  logic [OUTPUTS-1:0]            read_enable;
  logic [QUEUE_ADDR-1:0]         read_addr [OUTPUTS];
  logic [BEAT_WIDTH-1:0]         read_data [OUTPUTS];

  spine_count_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .push_valid (push_valid),
    .push_count (push_count),
    .pop        (cnt_pop),
    .head_valid (cnt_valid),
    .head_count (cnt_count)
  );

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    tile_receiver u_receiver (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .rx_start       (rx_start[o]),
      .link_in        (link_in[o]),
      .write_enable   (write_enable[o]),
      .write_addr     (write_addr[o]),
      .write_data     (write_data[o]),
      .stripe_arrived (stripe_arrived[o])
    );

    ram_2p_64x64 u_queue_low (
      .clk          (clk),
      .write_enable (write_enable[o]),
      .write_addr   (write_addr[o]),
      .write_data   (write_data[o][63:0]),
      .read_enable  (read_enable[o]),
      .read_addr    (read_addr[o]),
      .read_data    (read_data[o][63:0])
    );

    ram_2p_64x64 u_queue_high (
      .clk          (clk),
      .write_enable (write_enable[o]),
      .write_addr   (write_addr[o]),
      .write_data   (write_data[o][127:64]),
      .read_enable  (read_enable[o]),
      .read_addr    (read_addr[o]),
      .read_data    (read_data[o][127:64])
    );

    tile_reassembler u_reassembler (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .ready          (ready),
      .stripe_arrived (stripe_arrived[o]),
      .read_enable    (read_enable[o]),
      .read_addr      (read_addr[o]),
      .read_data      (read_data[o]),
      .cnt_valid      (cnt_valid[o]),
      .cnt_count      (cnt_count[COUNT_BITS*o +: COUNT_BITS]),
      .cnt_pop        (cnt_pop[o]),
      .slot_release   (slot_release[o]),
      .egr_valid      (egr_valid[o]),
      .egr_sop        (egr_sop[o]),
      .egr_data       (egr_data[o]),
      .egr_credit     (egr_credit[o])
    );
  end

  // --------------------------------------------------------------------------
  // Test state
  // --------------------------------------------------------------------------
  string test_name;
  string inject;
  int    seed;
  int    errors;
  int    cycle;
  int    tick;
  bit    running;

  // stripes waiting for a grant, by count and earliest slot
  int    plan_count [OUTPUTS][$];
  int    plan_slot  [OUTPUTS][$];

  // granted stripes
  int                    granted       [OUTPUTS];
  int                    stripe_count  [OUTPUTS][MAX_STRIPES];
  logic [BEAT_WIDTH-1:0] stripe_beat   [OUTPUTS][MAX_STRIPES][PLANES][CELL_BEATS];
  int                    send_cycle    [OUTPUTS][MAX_STRIPES];
  int                    in_flight     [OUTPUTS];
  int                    in_flight_snap[OUTPUTS];
  int                    grant_now     [OUTPUTS];
  int                    late_push     [OUTPUTS][$];
  int                    late_cycle    [OUTPUTS][$];

  // peer
  bit                    peer_hold;
  bit                    early_pulse;
  bit                    peer_recycle;
  int                    peer_debt     [OUTPUTS];
  int                    peer_counted  [OUTPUTS];
  int                    peer_trickle;

  // egress checker
  int                    read_stripe   [OUTPUTS];
  int                    read_cell     [OUTPUTS];
  int                    read_beat     [OUTPUTS];
  int                    cells_out     [OUTPUTS];
  int                    last_release  [OUTPUTS];
  int                    release_count [OUTPUTS];
  int                    pop_count     [OUTPUTS];
  int                    rx_serial     [OUTPUTS];
  int                    last_pop      [OUTPUTS];
  int                    min_pop_gap;
  int                    both_pops;
  int                    credit_waits;
  int                    slot_owner    [OUTPUTS][STRIPE_SLOTS];
  int                    written_by    [OUTPUTS][64];
  int                    written_at    [OUTPUTS][64];
  int                    min_read_gap;
  int                    max_pending;
  int                    worst_latency;
  int                    idle_latency;
  int                    arrived_at    [OUTPUTS][MAX_STRIPES];
  int                    arrived_count [OUTPUTS];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Spine side
  // --------------------------------------------------------------------------
  // Grants in phase 10, count pushes in phase 13, rx_start in phase 16 and
  // plane p chunk k in phase 17+p+k, with the in-flight limit taken at the
  // snapshot of phase 15.
  function automatic logic [LINK_WIDTH-1:0] chunk_of(int o, int serial, int p, int k);
    logic [BEAT_WIDTH-1:0] beat;
    if (p >= stripe_count[o][serial]) begin
      return '0;
    end
    beat = stripe_beat[o][serial][p][k / 4];
    return beat[LINK_WIDTH*(k % 4) +: LINK_WIDTH];
  endfunction

  task automatic drive_spine();
    int phase;
    int slot;
    begin
      phase = cycle % SLOT_CYCLES;
      slot  = cycle / SLOT_CYCLES;
      push_valid <= '0;
      rx_start   <= '0;

      for (int o = 0; o < OUTPUTS; o++) begin
        if (phase == 15) begin
          in_flight_snap[o] = in_flight[o];
        end

        if (phase == PHASE_GRANT) begin
          grant_now[o] = -1;
          if (plan_count[o].size() != 0 && plan_slot[o][0] <= slot && in_flight_snap[o] < STRIPE_SLOTS) begin
            int serial;
            serial = granted[o];
            granted[o]++;
            stripe_count[o][serial] = plan_count[o].pop_front();
            void'(plan_slot[o].pop_front());
            for (int p = 0; p < PLANES; p++) begin
              for (int b = 0; b < CELL_BEATS; b++) begin
                stripe_beat[o][serial][p][b] = {$urandom, $urandom, $urandom, $urandom};
              end
            end
            send_cycle[o][serial] = cycle + SLOT_CYCLES - PHASE_GRANT;
            in_flight[o]++;
            grant_now[o] = serial;
          end
        end

        if (phase == PHASE_SERVED + 1 && grant_now[o] >= 0) begin
          int count;
          count = stripe_count[o][grant_now[o]];
          if (inject == "count" && count == 4) begin
            count = 1;
          end
          if (inject == "late") begin
            late_push[o].push_back(count);
            late_cycle[o].push_back(cycle + 24);
          end else begin
            push_valid[o]                            <= 1'b1;
            push_count[COUNT_BITS*o +: COUNT_BITS]   <= COUNT_BITS'(count);
          end
        end

        if (late_cycle[o].size() != 0 && late_cycle[o][0] == cycle) begin
          void'(late_cycle[o].pop_front());
          push_valid[o]                          <= 1'b1;
          push_count[COUNT_BITS*o +: COUNT_BITS] <= COUNT_BITS'(late_push[o].pop_front());
        end

        if (phase == 0 && granted[o] != 0 && send_cycle[o][granted[o]-1] == cycle) begin
          rx_start[o] <= 1'b1;
        end

        // plane words of the last two stripes sent
        begin
          logic [PLANES*LINK_WIDTH-1:0] word;
          word = '0;
          for (int p = 0; p < PLANES; p++) begin
            for (int back = 1; back <= 2; back++) begin
              int serial;
              int k;
              serial = granted[o] - back;
              if (serial >= 0) begin
                k = cycle - send_cycle[o][serial] - 1 - p;
                if (k >= 0 && k < CELL_CHUNKS) begin
                  word[LINK_WIDTH*p +: LINK_WIDTH] = chunk_of(o, serial, p, k);
                end
              end
            end
          end
          link_in[o] <= word;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Downstream peer
  // --------------------------------------------------------------------------
  task automatic drive_peer();
    for (int o = 0; o < OUTPUTS; o++) begin
      if (egr_credit[o] && ready) begin
        peer_counted[o]++;
      end
      // a credit pulse in the last cycle before ready is ignored, one in the first is counted
      if (early_pulse && (tick == 10 || tick == 11)) begin
        egr_credit[o] <= 1'b1;
      end else if (running && !peer_hold && peer_debt[o] > 0 && ($urandom % 100) < peer_trickle) begin
        egr_credit[o] <= 1'b1;
        peer_debt[o]--;
      end else begin
        egr_credit[o] <= 1'b0;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Checkers
  // --------------------------------------------------------------------------
  task automatic check_outputs();
    begin
      for (int o = 0; o < OUTPUTS; o++) begin
        // stripe arrival, for latency
        if (stripe_arrived[o]) begin
          arrived_at[o][arrived_count[o]] = cycle - 1;
          arrived_count[o]++;
        end

        // slot order of the writes
        if (rx_start[o]) begin
          slot_owner[o][rx_serial[o] % STRIPE_SLOTS] = rx_serial[o];
          rx_serial[o]++;
        end

        if (slot_release[o]) begin
          release_count[o]++;
          in_flight[o]--;
          last_release[o] = cycle - 1;
        end

        if (write_enable[o]) begin
          int slot;
          slot = int'(write_addr[o][5:4]);
          if (pop_count[o] > release_count[o] && (pop_count[o] - 1) % STRIPE_SLOTS == slot
              && slot_owner[o][slot] != pop_count[o] - 1) begin
            fail($sformatf("output %0d: write into slot %0d while another stripe is read from it", o, slot));
          end
          written_by[o][write_addr[o]] = slot_owner[o][slot];
          written_at[o][write_addr[o]] = cycle - 1;
        end

        if (cnt_pop[o]) begin
          if (cycle - 1 - last_pop[o] < min_pop_gap) begin
            min_pop_gap = cycle - 1 - last_pop[o];
          end
          if (cnt_pop[1 - o]) begin
            both_pops++;
          end
          last_pop[o] = cycle - 1;
          pop_count[o]++;
          if (pop_count[o] - release_count[o] > 1) begin
            fail($sformatf("output %0d: pop before the previous stripe was released", o));
          end
        end

        if (read_enable[o]) begin
          int serial;
          serial = pop_count[o] - 1;
          if (written_at[o][read_addr[o]] == cycle - 1) begin
            fail($sformatf("output %0d: word %0d read in the cycle of its write", o, read_addr[o]));
          end else if (written_by[o][read_addr[o]] != serial) begin
            fail($sformatf("output %0d: read of word %0d holds stripe %0d, expected %0d",
                           o, read_addr[o], written_by[o][read_addr[o]], serial));
          end else if (cycle - 1 - written_at[o][read_addr[o]] < min_read_gap) begin
            min_read_gap = cycle - 1 - written_at[o][read_addr[o]];
          end
        end

        // egress stream
        if (egr_valid[o]) begin
          int serial;
          serial = read_stripe[o];
          if (serial >= granted[o]) begin
            fail($sformatf("output %0d: beat with no stripe granted", o));
          end else begin
            if (egr_sop[o] != (read_beat[o] == 0)) begin
              fail($sformatf("output %0d: sop %0b on beat %0d", o, egr_sop[o], read_beat[o]));
            end
            if (egr_data[o] != stripe_beat[o][serial][read_cell[o]][read_beat[o]]) begin
              fail($sformatf("output %0d: stripe %0d cell %0d beat %0d data mismatch",
                             o, serial, read_cell[o], read_beat[o]));
            end
            if (read_beat[o] == 0) begin
              if (cells_out[o] >= peer_counted[o]) begin
                fail($sformatf("output %0d: cell sent without a credit", o));
              end
              cells_out[o]++;
              if (peer_recycle) begin
                peer_debt[o]++;
              end
              if (read_cell[o] == 0 && arrived_count[o] > serial) begin
                int latency;
                latency = cycle - 1 - arrived_at[o][serial];
                if (latency > worst_latency) begin
                  worst_latency = latency;
                end
                if (serial == 0) begin
                  idle_latency = latency;
                end
              end
            end
            read_beat[o]++;
            if (read_beat[o] == CELL_BEATS) begin
              read_beat[o] = 0;
              read_cell[o]++;
              if (read_cell[o] == stripe_count[o][serial]) begin
                if (last_release[o] != cycle - 2) begin
                  fail($sformatf("output %0d: slot_release not in the cycle after the last read", o));
                end
                read_cell[o] = 0;
                read_stripe[o]++;
              end
            end
          end
        end else begin
          if (egr_sop[o] || egr_data[o] != '0) begin
            fail($sformatf("output %0d: sop or data while not valid", o));
          end
          if (read_beat[o] != 0) begin
            fail($sformatf("output %0d: gap inside a cell", o));
          end
          if (read_cell[o] != 0) begin
            credit_waits++;
          end
          if (read_cell[o] != 0 && peer_trickle == 100 && !peer_hold && peer_counted[o] > cells_out[o] + 4) begin
            fail($sformatf("output %0d: gap between cells of a stripe with credit held", o));
          end
        end

        if (granted[o] - read_stripe[o] > max_pending) begin
          max_pending = granted[o] - read_stripe[o];
        end
      end
    end
  endtask

  // outputs of the cycle just ended are checked before the next is driven
  always @(posedge clk) begin
    tick++;
    if (tick == 4) begin
      rst_n <= 1'b1;
    end
    if (tick == 11) begin
      ready   <= 1'b1;
      running <= 1'b1;
    end
    if (running) begin
      cycle++;
      check_outputs();
      drive_spine();
    end
    drive_peer();
  end

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  task automatic plan(int o, int count, int slot);
    plan_count[o].push_back(count);
    plan_slot[o].push_back(slot);
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit done;
      done = 1'b1;
      for (int o = 0; o < OUTPUTS; o++) begin
        if (plan_count[o].size() != 0 || read_stripe[o] != granted[o] || in_flight[o] != 0) begin
          done = 1'b0;
        end
      end
      if (done) begin
        break;
      end
      @(posedge clk);
      waited++;
    end
    if (waited == limit) begin
      fail("watchdog: stripes left undelivered");
    end
  endtask

  task automatic release_credits(int cells);
    for (int o = 0; o < OUTPUTS; o++) begin
      peer_debt[o] += cells;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("inject=%s", inject)) begin
      inject = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    errors        = 0;
    cycle         = 0;
    tick          = 0;
    running       = 1'b0;
    min_read_gap  = 1000;
    max_pending   = 0;
    min_pop_gap   = 1000;
    both_pops     = 0;
    credit_waits  = 0;
    worst_latency = 0;
    idle_latency  = -1;
    peer_hold     = 1'b0;
    early_pulse   = 1'b0;
    peer_recycle  = 1'b1;
    peer_trickle  = 100;
    for (int o = 0; o < OUTPUTS; o++) begin
      granted[o]       = 0;
      in_flight[o]     = 0;
      in_flight_snap[o]= 0;
      grant_now[o]     = -1;
      peer_debt[o]     = 0;
      peer_counted[o]  = 0;
      read_stripe[o]   = 0;
      read_cell[o]     = 0;
      read_beat[o]     = 0;
      cells_out[o]     = 0;
      last_release[o]  = -10;
      release_count[o] = 0;
      pop_count[o]     = 0;
      rx_serial[o]     = 0;
      last_pop[o]      = -100;
      arrived_count[o] = 0;
      for (int a = 0; a < 64; a++) begin
        written_by[o][a] = -1;
      end
      link_in[o] = '0;
    end
    rx_start   = '0;
    push_valid = '0;
    push_count = '0;
    egr_credit = '0;
    ready      = 1'b0;
    rst_n      = 1'b0;
    early_pulse = (test_name == "ready");

    wait (running);
    @(negedge clk);

    case (test_name)
      // random counts on both outputs in every slot
      "basic": begin
        release_credits(WINDOW);
        for (int s = 0; s < 200; s++) begin
          for (int o = 0; o < OUTPUTS; o++) begin
            plan(o, 1 + $urandom % 4, 0);
          end
        end
        wait_drained(20000);
      end

      // counts 1 then 4 and 4 then 1 in the same consecutive slots, first with
      // credit to spare, then queued behind a credit stall so that they start
      // back to back, and last as one-cell stripes popped every four cycles
      "r5": begin
        peer_recycle = 1'b0;
        release_credits(40);
        for (int r = 0; r < 8; r++) begin
          plan(0, 1, 0);
          plan(0, 4, 0);
          plan(1, 4, 0);
          plan(1, 1, 0);
        end
        wait_drained(4000);

        for (int r = 0; r < 2; r++) begin
          plan(0, 1, 0);
          plan(0, 4, 0);
          plan(1, 4, 0);
          plan(1, 1, 0);
        end
        repeat (200) @(posedge clk);
        release_credits(10);
        wait_drained(4000);

        for (int r = 0; r < 4; r++) begin
          plan(0, 1, 0);
          plan(1, 1, 0);
        end
        repeat (200) @(posedge clk);
        release_credits(4);
        wait_drained(4000);
      end

      // no egress credit while four stripe slots fill, then a slow trickle
      "stall": begin
        peer_hold = 1'b1;
        for (int s = 0; s < 12; s++) begin
          for (int o = 0; o < OUTPUTS; o++) begin
            plan(o, 1 + $urandom % 4, 0);
          end
        end
        repeat (300) @(posedge clk);
        for (int o = 0; o < OUTPUTS; o++) begin
          if (granted[o] != STRIPE_SLOTS || cells_out[o] != 0) begin
            fail($sformatf("output %0d: %0d stripes granted and %0d cells sent during the stall",
                           o, granted[o], cells_out[o]));
          end
        end
        peer_hold    = 1'b0;
        peer_trickle = 5;
        release_credits(3);
        wait_drained(40000);
      end

      // random counts, idle slots and a random credit trickle
      "random": begin
        peer_trickle = 20;
        release_credits(3);
        for (int s = 0; s < 300; s++) begin
          for (int o = 0; o < OUTPUTS; o++) begin
            if ($urandom % 4 != 0) begin
              plan(o, 1 + $urandom % 4, s);
            end
          end
        end
        wait_drained(60000);
      end

      // exactly the credits given while ready are used, including the first cycle
      "ready": begin
        peer_recycle = 1'b0;
        for (int o = 0; o < OUTPUTS; o++) begin
          for (int s = 0; s < 3; s++) begin
            plan(o, 4, 0);
          end
        end
        repeat (120) @(posedge clk);
        for (int o = 0; o < OUTPUTS; o++) begin
          if (cells_out[o] != 1) begin
            fail($sformatf("output %0d: %0d cells sent on the credit of the first ready cycle", o, cells_out[o]));
          end
        end
        release_credits(4);
        repeat (120) @(posedge clk);
        for (int o = 0; o < OUTPUTS; o++) begin
          if (cells_out[o] != 5) begin
            fail($sformatf("output %0d: %0d cells sent on 5 credits", o, cells_out[o]));
          end
        end
        peer_recycle = 1'b1;
        release_credits(WINDOW);
        wait_drained(4000);
      end

      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    repeat (20) @(posedge clk);
    for (int o = 0; o < OUTPUTS; o++) begin
      $display("output %0d: %0d stripes, %0d cells, %0d releases", o, granted[o], cells_out[o], release_count[o]);
    end
    $display("shortest write to read %0d cycles, most stripes pending %0d", min_read_gap, max_pending);
    $display("closest pops %0d cycles apart, %0d pops on both outputs in one cycle", min_pop_gap, both_pops);
    $display("%0d idle cycles inside stripes while waiting for credit", credit_waits);
    $display("plane 0 arrival to first beat: %0d cycles idle, %0d worst", idle_latency, worst_latency);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
