// =============================================================================
// scan_shift_tb.sv  Pattern shifted through every scan chain of a level
// =============================================================================
// The tile by default; with +define+SCAN_FAB the top, whose chains 0 to 15
// run through the four tiles and 16 to 19 through the spine.
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_FAB
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int HISTORY = 8192;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs are left open: with scan_en high every flop takes SI.
`ifdef SCAN_FAB
  bargello_fab dut (
`else
  bargello_tile dut (
`endif
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #5 clk = ~clk;

  int unsigned       length [CHAINS];
  logic [HISTORY-1:0] sent [CHAINS];
  int                longest;
  int                errors;
  int                checked;
  integer            seed;

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      string name;
      int unsigned value;
      name = $sformatf("length%0d=%%d", c);
      if (!$value$plusargs(name, value)) begin
        $display("FAIL no +length%0d given", c);
        $finish;
      end
      length[c] = value;
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (2 * longest + 8 > HISTORY) begin
      $display("FAIL chains longer than the bench's history of %0d bits", HISTORY);
      $finish;
    end

    // Each chain sees random bits for twice the longest chain, so a whole
    // pattern of its own length passes from scan_in to scan_out.
    errors = 0;
    checked = 0;
    for (int cycle = 0; cycle < 2 * longest + 8; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c]) begin
          logic expected;
          expected = sent[c][cycle - length[c]] ^ length[c][0];
          checked++;
          if (scan_out[c] !== expected) begin
            errors++;
            if (errors <= 10) begin
              $display("FAIL chain %0d cycle %0d: scan_out %b, expected %b", c, cycle, scan_out[c], expected);
            end
          end
        end
        sent[c][cycle] = $random(seed) & 1;
        scan_in[c] = sent[c][cycle];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0s", c, length[c], length[c][0] ? "inverting" : "not inverting");
    end
    if (errors == 0 && checked > 0) begin
      $display("PASS scan shift: %0d bits compared on %0d chains", checked, CHAINS);
    end else begin
      $display("FAIL scan shift: %0d of %0d bits wrong", errors, checked);
    end
    $finish;
  end

endmodule
