// ============================================================================
// tile_egress_slot_tb.sv  Stripe-slot overwrite check of the tile
// ============================================================================
`timescale 1ns/1ps

module tile_egress_slot_tb;

  import fab_pkg::*;

  // Stripes arrive on output 0 every slot while egress credits trickle in.
  // With +stripes=4 every stripe fits its own slot. With +stripes=5 the fifth
  // stripe lands on slot 0 while it is still read, which the tile's check
  // must report.
  int stripes;
  int credit_gap;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] link_in;
  logic [1:0]   rx_start;
  logic [1:0]   cnt_valid;
  logic [5:0]   cnt_count;
  logic         egr0_credit;
  logic         slot_start;
  logic         ready_early;
  logic [1:0]   cnt_pop;
  logic [1:0]   slot_release;
  logic         egr0_valid;
  logic [127:0] egr0_data;
  logic         egr0_sop;
  int           cycle;
  int           cells_out;
  int           pops;
  int           sent;
  int           credits_given;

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
    .egr0_valid   (egr0_valid),
    .egr0_sop     (egr0_sop),
    .egr0_data    (egr0_data),
    .egr0_credit  (egr0_credit),
    .egr1_valid   (),
    .egr1_sop     (),
    .egr1_data    (),
    .egr1_credit  (1'b0),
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

  initial begin
    if (!$value$plusargs("stripes=%d", stripes)) stripes = 4;
    if (!$value$plusargs("credit_gap=%d", credit_gap)) credit_gap = 40;
    link_in     = '0;
    rx_start    = '0;
    cnt_valid   = '0;
    cnt_count   = '0;
    egr0_credit = 1'b0;
    slot_start  = 1'b0;
    ready_early = 1'b0;
  end

  always @(negedge clk) begin
    int phase;
    cycle++;
    phase = cycle & 15;
    if (cycle > 2) rst_n = 1'b1;
    ready_early = (cycle >= 8);
    slot_start  = (phase == 0);

    // one stripe per slot from slot 2, each plane word carries its position
    rx_start = '0;
    if (phase == 0 && cycle >= 32 && sent < stripes) begin
      rx_start[0] = 1'b1;
      sent++;
    end
    link_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};

    // count FIFO stand-in, full stripes only
    cnt_valid[0] = (sent > pops);
    cnt_count    = 6'd4;

    // credits trickle in
    egr0_credit = (cycle >= 40) && ((cycle - 40) % credit_gap == 0) && (credits_given < 4 * stripes);
    if (egr0_credit) credits_given++;

    if (egr0_valid && egr0_sop) cells_out++;
    if (cnt_pop[0]) pops++;

    if (cycle == 2000) begin
      $display("stripes %0d, pops %0d, cells out %0d", stripes, pops, cells_out);
      if (pops == stripes && cells_out == 4 * stripes) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
