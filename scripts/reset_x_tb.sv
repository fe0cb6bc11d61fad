// =============================================================================
// reset_x_tb.sv  Four-state check of the tile's control outputs after reset
// =============================================================================
`timescale 1ns / 1ps

module reset_x_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ready_early = 1'b0;
  logic         slot_start = 1'b0;
  logic [7:0]   cfg_timeout = 8'd16;

  logic         ing0_credit, ing1_credit;
  logic         egr0_valid, egr0_sop, egr1_valid, egr1_sop;
  logic [127:0] egr0_data, egr1_data;
  logic [255:0] link_out;
  logic [63:0]  req_weight;
  logic [15:0]  req_aged;
  logic [31:0]  req_partial;
  logic [1:0]   served_valid;
  logic [5:0]   served_count;
  logic [1:0]   cnt_pop, slot_release;
  logic [3:0]   scan_out;

  // Every input is driven, so an unknown output can only come from a
  // register that reset leaves unknown.
  bargello_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'b0),
    .scan_out     (scan_out),
    .ing0_valid   (1'b0),
    .ing0_sop     (1'b0),
    .ing0_data    (128'b0),
    .ing0_credit  (ing0_credit),
    .ing1_valid   (1'b0),
    .ing1_sop     (1'b0),
    .ing1_data    (128'b0),
    .ing1_credit  (ing1_credit),
    .egr0_valid   (egr0_valid),
    .egr0_sop     (egr0_sop),
    .egr0_data    (egr0_data),
    .egr0_credit  (1'b0),
    .egr1_valid   (egr1_valid),
    .egr1_sop     (egr1_sop),
    .egr1_data    (egr1_data),
    .egr1_credit  (1'b0),
    .link_out     (link_out),
    .link_in      (256'b0),
    .req_weight   (req_weight),
    .req_aged     (req_aged),
    .req_partial  (req_partial),
    .grant_valid  (2'b0),
    .grant_port   (6'b0),
    .served_valid (served_valid),
    .served_count (served_count),
    .rx_start     (2'b0),
    .cnt_valid    (2'b0),
    .cnt_count    (6'b0),
    .cnt_pop      (cnt_pop),
    .slot_release (slot_release),
    .ready_early  (ready_early),
    .cfg_timeout  (cfg_timeout),
    .slot_start   (slot_start)
  );

  always #5 clk = ~clk;

  int reset_cycles;
  int errors = 0;
  int checked = 0;

  task automatic check_known(string name, logic [255:0] value, int width, int cycle);
    for (int b = 0; b < width; b++) begin
      if ($isunknown(value[b])) begin
        errors++;
        if (errors <= 10) begin
          $display("FAIL cycle %0d: %s[%0d] is %b", cycle, name, b, value[b]);
        end
      end
    end
    checked++;
  endtask

  // Reset is held for +reset=N rising edges (none with 0), ready_early rises
  // two cycles after it and slots start every 16 cycles.
  initial begin
    if (!$value$plusargs("reset=%d", reset_cycles)) begin
      reset_cycles = 4;
    end
    rst_n = reset_cycles == 0;
    for (int cycle = 0; cycle < reset_cycles + 200; cycle++) begin
      @(negedge clk);
      if (cycle >= reset_cycles) begin
        check_known("ing0_credit", ing0_credit, 1, cycle);
        check_known("ing1_credit", ing1_credit, 1, cycle);
        check_known("egr0_valid", egr0_valid, 1, cycle);
        check_known("egr0_sop", egr0_sop, 1, cycle);
        check_known("egr1_valid", egr1_valid, 1, cycle);
        check_known("egr1_sop", egr1_sop, 1, cycle);
        check_known("req_weight", req_weight, 64, cycle);
        check_known("req_aged", req_aged, 16, cycle);
        check_known("req_partial", req_partial, 32, cycle);
        check_known("served_valid", served_valid, 2, cycle);
        check_known("cnt_pop", cnt_pop, 2, cycle);
        check_known("slot_release", slot_release, 2, cycle);
      end
      rst_n = cycle >= reset_cycles;
      ready_early = cycle >= reset_cycles + 2;
      slot_start = cycle % 16 == 0;
    end
    if (errors == 0) begin
      $display("PASS reset: control outputs known in %0d cycles after %0d cycles of reset", checked / 12, reset_cycles);
    end else begin
      $display("FAIL reset: %0d unknown output bits", errors);
    end
    $finish;
  end

endmodule
