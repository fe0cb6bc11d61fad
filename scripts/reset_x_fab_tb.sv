// =============================================================================
// reset_x_fab_tb.sv  Four-state check of the top's control outputs after reset
// =============================================================================
// The top's netlist with the tile's netlist under its four instances. Every
// input is driven, so an unknown control output can only come from a
// register that reset leaves unknown. rst_n is held low for +reset=N rising
// edges (none with 0); the outputs are judged from the first edge after it.
`timescale 1ns / 1ps

module reset_x_fab_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   ing_credit;
  logic [7:0]   egr_valid;
  logic [7:0]   egr_sop;
  logic [127:0] egr_data [8];
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         fab_ready;
  logic [19:0]  scan_out;

  bargello_fab dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .fab_ready (fab_ready),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (20'b0),
    .scan_out  (scan_out),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (12'b0),
    .reg_wdata (32'b0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .ing0_valid  (1'b0),
    .ing0_sop    (1'b0),
    .ing0_data   (128'b0),
    .ing0_credit (ing_credit[0]),
    .egr0_valid  (egr_valid[0]),
    .egr0_sop    (egr_sop[0]),
    .egr0_data   (egr_data[0]),
    .egr0_credit (1'b0),
    .ing1_valid  (1'b0),
    .ing1_sop    (1'b0),
    .ing1_data   (128'b0),
    .ing1_credit (ing_credit[1]),
    .egr1_valid  (egr_valid[1]),
    .egr1_sop    (egr_sop[1]),
    .egr1_data   (egr_data[1]),
    .egr1_credit (1'b0),
    .ing2_valid  (1'b0),
    .ing2_sop    (1'b0),
    .ing2_data   (128'b0),
    .ing2_credit (ing_credit[2]),
    .egr2_valid  (egr_valid[2]),
    .egr2_sop    (egr_sop[2]),
    .egr2_data   (egr_data[2]),
    .egr2_credit (1'b0),
    .ing3_valid  (1'b0),
    .ing3_sop    (1'b0),
    .ing3_data   (128'b0),
    .ing3_credit (ing_credit[3]),
    .egr3_valid  (egr_valid[3]),
    .egr3_sop    (egr_sop[3]),
    .egr3_data   (egr_data[3]),
    .egr3_credit (1'b0),
    .ing4_valid  (1'b0),
    .ing4_sop    (1'b0),
    .ing4_data   (128'b0),
    .ing4_credit (ing_credit[4]),
    .egr4_valid  (egr_valid[4]),
    .egr4_sop    (egr_sop[4]),
    .egr4_data   (egr_data[4]),
    .egr4_credit (1'b0),
    .ing5_valid  (1'b0),
    .ing5_sop    (1'b0),
    .ing5_data   (128'b0),
    .ing5_credit (ing_credit[5]),
    .egr5_valid  (egr_valid[5]),
    .egr5_sop    (egr_sop[5]),
    .egr5_data   (egr_data[5]),
    .egr5_credit (1'b0),
    .ing6_valid  (1'b0),
    .ing6_sop    (1'b0),
    .ing6_data   (128'b0),
    .ing6_credit (ing_credit[6]),
    .egr6_valid  (egr_valid[6]),
    .egr6_sop    (egr_sop[6]),
    .egr6_data   (egr_data[6]),
    .egr6_credit (1'b0),
    .ing7_valid  (1'b0),
    .ing7_sop    (1'b0),
    .ing7_data   (128'b0),
    .ing7_credit (ing_credit[7]),
    .egr7_valid  (egr_valid[7]),
    .egr7_sop    (egr_sop[7]),
    .egr7_data   (egr_data[7]),
    .egr7_credit (1'b0)
  );

  always #5 clk = ~clk;

  int reset_cycles;
  int errors = 0;
  int checked = 0;

  task automatic check_known(string name, logic [31:0] value, int width, int cycle);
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

  initial begin
    if (!$value$plusargs("reset=%d", reset_cycles)) begin
      reset_cycles = 4;
    end
    rst_n = reset_cycles == 0;
    for (int cycle = 0; cycle < reset_cycles + 100; cycle++) begin
      @(negedge clk);
      if (cycle >= reset_cycles) begin
        check_known("ing_credit", ing_credit, 8, cycle);
        check_known("egr_valid", egr_valid, 8, cycle);
        check_known("egr_sop", egr_sop, 8, cycle);
        check_known("reg_ack", reg_ack, 1, cycle);
        check_known("fab_ready", fab_ready, 1, cycle);
      end
      rst_n = cycle >= reset_cycles;
    end
    if (errors == 0) begin
      $display("PASS reset: control outputs known in %0d cycles after %0d cycles of reset", checked / 5, reset_cycles);
    end else begin
      $display("FAIL reset: %0d unknown output bits", errors);
    end
    $finish;
  end

endmodule
