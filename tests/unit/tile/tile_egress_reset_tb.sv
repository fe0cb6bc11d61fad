// ============================================================================
// tile_egress_reset_tb.sv  Egress side of the tile across mid-stripe resets
// ============================================================================
`timescale 1ns/1ps

module tile_egress_reset_tb;

  import fab_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam int RESET_END    = 8;
  localparam int READY_DELAY  = 3;
  localparam int CREDIT_LIMIT = 12;
  localparam int WATCHDOG     = 60000;

  int seed;
  int offset_first;
  int offset_last;
  int length_max;
  int stripes_between;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] link_in;
  logic [1:0]   rx_start;
  logic [1:0]   cnt_valid;
  logic [5:0]   cnt_count;
  logic [1:0]   cnt_pop;
  logic [1:0]   slot_release;
  logic [1:0]   egr_credit;
  logic [1:0]   egr_valid;
  logic [1:0]   egr_sop;
  logic [127:0] egr_data [2];
  logic         slot_start;
  logic         ready_early;

  always #0.5 clk = ~clk;

  bargello_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     (),
    .ing0_valid   (1'b0),
    .ing0_sop     (1'b0),
    .ing0_data    (128'd0),
    .ing0_credit  (),
    .ing1_valid   (1'b0),
    .ing1_sop     (1'b0),
    .ing1_data    (128'd0),
    .ing1_credit  (),
    .egr0_valid   (egr_valid[0]),
    .egr0_sop     (egr_sop[0]),
    .egr0_data    (egr_data[0]),
    .egr0_credit  (egr_credit[0]),
    .egr1_valid   (egr_valid[1]),
    .egr1_sop     (egr_sop[1]),
    .egr1_data    (egr_data[1]),
    .egr1_credit  (egr_credit[1]),
    .link_out     (),
    .link_in      (link_in),
    .req_weight   (),
    .req_aged     (),
    .req_partial  (),
    .grant_valid  (2'd0),
    .grant_port   (6'd0),
    .served_valid (),
    .served_count (),
    .rx_start     (rx_start),
    .cnt_valid    (cnt_valid),
    .cnt_count    (cnt_count),
    .cnt_pop      (cnt_pop),
    .slot_release (slot_release),
    .ready_early  (ready_early),
    .cfg_timeout  (8'd16),
    .slot_start   (slot_start)
  );

  // --------------------------------------------------------------------------
  // Model state
  // --------------------------------------------------------------------------
  typedef struct {
    int           id;
    logic [127:0] beats [4];
  } cell_t;

  int           cycle;
  int           errors;
  int           next_id;
  int           slot_base;
  bit           fab_ready;
  int           ready_at;
  int           reset_from;
  int           reset_to;
  int           resets_done;
  int           resets_total;
  int           episode_offset [$];
  int           episode_length [$];

  // spine side of each output
  int           in_flight [2];
  int           count_fifo [2][$];
  int           count_hold [2];
  int           stripes_since_reset [2];
  logic [127:0] link_plan [2][int];

  // downstream peer of each output
  cell_t        expected [2][$];
  int           credits_out [2];
  int           beat_index [2];
  bit           in_cell [2];
  int           cells_checked [2];

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  function automatic int phase_of(input int c);
    return (c - slot_base) & 15;
  endfunction

  // --------------------------------------------------------------------------
  // Spine stand-in
  // --------------------------------------------------------------------------
  // A stripe of 1 to 4 cells starts with rx_start; plane p carries chunk k of
  // its cell one cycle after rx_start plus p + k, and unused planes send zeros.
  task automatic start_stripe(input int o);
    int count;
    count = $urandom_range(1, PLANES);
    for (int p = 0; p < count; p++) begin
      cell_t entry;
      entry.id = next_id++;
      for (int b = 0; b < CELL_BEATS; b++) begin
        entry.beats[b] = {$urandom, $urandom, $urandom, 8'(o), 8'(p), 16'(entry.id)};
      end
      expected[o].push_back(entry);
      for (int k = 0; k < CELL_CHUNKS; k++) begin
        int           at;
        logic [127:0] word;
        at   = cycle + 1 + p + k;
        word = link_plan[o].exists(at) ? link_plan[o][at] : '0;
        word[LINK_WIDTH*p +: LINK_WIDTH] = entry.beats[k / 4][LINK_WIDTH*(k % 4) +: LINK_WIDTH];
        link_plan[o][at] = word;
      end
    end
    rx_start[o] = 1'b1;
    count_fifo[o].push_back(count);
    in_flight[o]++;
    stripes_since_reset[o]++;
  endtask

  task automatic drive_spine();
    rx_start = '0;
    for (int o = 0; o < TILE_PORTS; o++) begin
      if (fab_ready && rst_n && phase_of(cycle) == 0 && in_flight[o] < STRIPE_SLOTS
          && (resets_done < resets_total || stripes_since_reset[o] < stripes_between + 2)) begin
        start_stripe(o);
      end
      link_in[128*o +: 128] = link_plan[o].exists(cycle) ? link_plan[o][cycle] : '0;
      if (link_plan[o].exists(cycle)) link_plan[o].delete(cycle);

      // the next head shows from the second cycle after a pop
      if (count_hold[o] > 0) begin
        count_hold[o]--;
      end else begin
        cnt_valid[o]        = (count_fifo[o].size() != 0);
        cnt_count[3*o +: 3] = (count_fifo[o].size() != 0) ? 3'(count_fifo[o][0]) : 3'd0;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Egress peer
  // --------------------------------------------------------------------------
  task automatic check_egress();
    for (int o = 0; o < TILE_PORTS; o++) begin
      if (!fab_ready) continue;

      if (cnt_pop[o]) begin
        if (count_fifo[o].size() == 0) fail($sformatf("output %0d pops an empty count FIFO", o));
        else void'(count_fifo[o].pop_front());
        count_hold[o] = 2;
      end
      if (slot_release[o]) begin
        if (in_flight[o] == 0) fail($sformatf("output %0d releases a stripe slot it does not hold", o));
        else in_flight[o]--;
      end

      if (!egr_valid[o]) begin
        if (egr_sop[o] !== 1'b0 || egr_data[o] !== '0) fail($sformatf("output %0d data or sop without valid", o));
        continue;
      end
      if (egr_sop[o]) begin
        if (in_cell[o]) fail($sformatf("output %0d starts a cell inside a cell", o));
        if (credits_out[o] == 0) fail($sformatf("output %0d starts a cell without a credit", o));
        else credits_out[o]--;
        in_cell[o]    = 1'b1;
        beat_index[o] = 0;
      end
      if (!in_cell[o]) begin
        fail($sformatf("output %0d beat outside a cell", o));
        continue;
      end
      if (expected[o].size() == 0) begin
        fail($sformatf("output %0d sends a cell that was never received", o));
        in_cell[o] = 1'b0;
        continue;
      end
      if (egr_data[o] !== expected[o][0].beats[beat_index[o]]) begin
        fail($sformatf("output %0d cell %0d beat %0d is %h, expected %h", o, expected[o][0].id, beat_index[o], egr_data[o], expected[o][0].beats[beat_index[o]]));
      end
      beat_index[o]++;
      if (beat_index[o] == CELL_BEATS) begin
        void'(expected[o].pop_front());
        cells_checked[o]++;
        in_cell[o] = 1'b0;
      end
    end
  endtask

  task automatic drive_credits();
    egr_credit = '0;
    for (int o = 0; o < TILE_PORTS; o++) begin
      if (fab_ready && credits_out[o] < CREDIT_LIMIT && $urandom_range(0, 2) == 0) begin
        egr_credit[o] = 1'b1;
        credits_out[o]++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset episodes
  // --------------------------------------------------------------------------
  // Every offset of the reset from the rx_start of a stripe, for each length,
  // after a few undisturbed stripes per output. The reset is driven from the
  // next cycle on, so the offset is at least 1.
  task automatic plan_reset();
    if (reset_from != 0 || episode_offset.size() == 0) return;
    if (rx_start[0] && stripes_since_reset[0] > stripes_between) begin
      reset_from = cycle + episode_offset[0];
      reset_to   = reset_from + episode_length[0];
      void'(episode_offset.pop_front());
      void'(episode_length.pop_front());
    end
  endtask

  // A reset drops every cell inside the fabric; the peers drop a partial cell
  // and hold their credit counts at zero while fab_ready is low.
  task automatic apply_reset();
    if (reset_from != 0 && cycle == reset_from) begin
      rst_n       = 1'b0;
      ready_early = 1'b0;
    end
    if (reset_from != 0 && cycle == reset_from + 1) begin
      fab_ready = 1'b0;
      for (int o = 0; o < TILE_PORTS; o++) begin
        expected[o].delete();
        count_fifo[o].delete();
        link_plan[o].delete();
        in_flight[o]           = 0;
        count_hold[o]          = 0;
        credits_out[o]         = 0;
        in_cell[o]             = 1'b0;
        stripes_since_reset[o] = 0;
      end
    end
    if (reset_from != 0 && cycle == reset_to) begin
      rst_n      = 1'b1;
      ready_at   = cycle + READY_DELAY;
      reset_from = 0;
      resets_done++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Main loop
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("first=%d", offset_first)) offset_first = 8;
    if (offset_first < 1) offset_first = 1;
    if (!$value$plusargs("last=%d", offset_last)) offset_last = 24;
    if (!$value$plusargs("lengths=%d", length_max)) length_max = 3;
    if (!$value$plusargs("between=%d", stripes_between)) stripes_between = 2;
    void'($urandom(seed));

    for (int length = 1; length <= length_max; length++) begin
      for (int offset = offset_first; offset <= offset_last; offset++) begin
        episode_offset.push_back(offset);
        episode_length.push_back(length);
      end
    end
    resets_total = episode_offset.size();

    link_in     = '0;
    rx_start    = '0;
    cnt_valid   = '0;
    cnt_count   = '0;
    egr_credit  = '0;
    slot_start  = 1'b0;
    ready_early = 1'b0;
    fab_ready   = 1'b0;
    ready_at    = RESET_END + READY_DELAY;
    next_id     = 1;
  end

  always @(negedge clk) begin
    cycle++;
    if (cycle == RESET_END) rst_n = 1'b1;

    // the tile's ready register rises with fab_ready; slot 0 starts 3 cycles before
    if (cycle == ready_at) begin
      ready_early = 1'b1;
      slot_base   = cycle + 1 - 3;
    end
    if (ready_early && cycle == ready_at + 1) fab_ready = 1'b1;

    if (cycle > RESET_END + 4) check_egress();
    apply_reset();
    slot_start = (phase_of(cycle) == 0);
    drive_spine();
    drive_credits();
    plan_reset();

    if (resets_done == resets_total && fab_ready && expected[0].size() == 0 && expected[1].size() == 0
        && in_flight[0] == 0 && in_flight[1] == 0) begin
      finish_run();
    end
    if (cycle == WATCHDOG) begin
      fail($sformatf("watchdog: %0d of %0d resets, %0d and %0d cells waiting", resets_done, resets_total, expected[0].size(), expected[1].size()));
      finish_run();
    end
  end

  task automatic finish_run();
    $display("resets %0d of %0d, cells checked %0d and %0d", resets_done, resets_total, cells_checked[0], cells_checked[1]);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
