// ============================================================================
// crossbar_tb.sv  Unit bench of the four plane crossbars
// ============================================================================
module crossbar_tb;
  import fab_pkg::*;

  localparam int SLOTS = 400;
  localparam int WORDS = PORTS * LINK_WIDTH;

  // --------------------------------------------------------------------------
  // Clock and units
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic                       rst_n;
  logic [PHASE_BITS-1:0]      phase;
  logic [WORDS-1:0]           link_from_tiles [PLANES];
  logic [WORDS-1:0]           link_to_tiles   [PLANES];
  logic [PORTS-1:0]           select_valid;
  logic [PORTS*PORT_BITS-1:0] select_input;

  for (genvar p = 0; p < PLANES; p++) begin : g_plane
    spine_crossbar #(.PLANE(p)) u_crossbar (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .phase           (phase),
      .link_from_tiles (link_from_tiles[p]),
      .link_to_tiles   (link_to_tiles[p]),
      .select_valid    (select_valid),
      .select_input    (select_input)
    );
  end

  // --------------------------------------------------------------------------
  // Stimulus and check
  // --------------------------------------------------------------------------
  // The grant of slot S is driven from phase 10 of S to phase 9 of S+1. Plane
  // p of output o must then carry the word that input sel sent one cycle
  // earlier, from phase 17+p to phase 32+p counted from the start of S.
  int                         seed;
  int                         errors;
  int                         cycle;
  int                         checked;
  bit                         running;
  logic [PORTS-1:0]           grant_valid [SLOTS+2];
  logic [PORTS*PORT_BITS-1:0] grant_input [SLOTS+2];
  logic [WORDS-1:0]           sent        [PLANES];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  always @(posedge clk) begin
    if (running) begin
      int t;
      t = cycle;

      // outputs of cycle t, against the inputs of cycle t-1
      if (t >= 1) begin
        for (int p = 0; p < PLANES; p++) begin
          int slot;
          slot = (t - 17 - p) >= 0 ? (t - 17 - p) / SLOT_CYCLES : -1;
          for (int o = 0; o < PORTS; o++) begin
            logic [LINK_WIDTH-1:0] expected;
            expected = '0;
            if (slot >= 0 && grant_valid[slot][o]) begin
              expected = sent[p][LINK_WIDTH*grant_input[slot][PORT_BITS*o +: PORT_BITS] +: LINK_WIDTH];
            end
            if (link_to_tiles[p][LINK_WIDTH*o +: LINK_WIDTH] != expected) begin
              fail($sformatf("plane %0d output %0d: %h, expected %h",
                             p, o, link_to_tiles[p][LINK_WIDTH*o +: LINK_WIDTH], expected));
            end
            checked++;
          end
        end
      end

      // inputs of cycle t+1
      cycle++;
      for (int p = 0; p < PLANES; p++) begin
        sent[p] = link_from_tiles[p];
        for (int i = 0; i < PORTS; i++) begin
          link_from_tiles[p][LINK_WIDTH*i +: LINK_WIDTH] <= $urandom;
        end
      end
      phase <= PHASE_BITS'(cycle % SLOT_CYCLES);
      if (cycle % SLOT_CYCLES == PHASE_GRANT) begin
        select_valid <= grant_valid[cycle / SLOT_CYCLES];
        select_input <= grant_input[cycle / SLOT_CYCLES];
      end
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors  = 0;
    cycle   = 0;
    checked = 0;
    running = 1'b0;

    for (int s = 0; s < SLOTS + 2; s++) begin
      for (int o = 0; o < PORTS; o++) begin
        grant_valid[s][o]                         = ($urandom % 4) != 0;
        grant_input[s][PORT_BITS*o +: PORT_BITS]  = PORT_BITS'($urandom);
      end
    end
    grant_valid[0] = '0;

    for (int p = 0; p < PLANES; p++) begin
      link_from_tiles[p] = '0;
      sent[p]            = '0;
    end
    phase        = '0;
    select_valid = '0;
    select_input = '0;
    rst_n        = 1'b0;
    repeat (3) @(posedge clk);
    rst_n   <= 1'b1;
    running <= 1'b1;

    repeat (SLOTS * SLOT_CYCLES) @(posedge clk);
    $display("%0d plane words checked", checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
