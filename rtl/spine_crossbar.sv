// ============================================================================
// spine_crossbar.sv  One plane of the 8x8 link crossbar
// ============================================================================
module spine_crossbar
  import fab_pkg::*;
#(
  parameter int PLANE = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [PHASE_BITS-1:0]         phase,

  input  logic [PORTS*LINK_WIDTH-1:0]   link_from_tiles,
  output logic [PORTS*LINK_WIDTH-1:0]   link_to_tiles,

  input  logic [PORTS-1:0]              select_valid,
  input  logic [PORTS*PORT_BITS-1:0]    select_input
);

  // --------------------------------------------------------------------------
  // Station register
  // --------------------------------------------------------------------------
  logic [PORTS*LINK_WIDTH-1:0] station;

  always_ff @(posedge clk) begin
    station <= link_from_tiles;
  end

  // --------------------------------------------------------------------------
  // Applied select
  // --------------------------------------------------------------------------
  // The select is held one-hot per output with its valid folded in, so each
  // output is a flat AND-OR of the eight station words. It loads at the end
  // of phase PLANE, one cycle before this plane's first chunk reaches the
  // station.
  logic             select_load;
  logic             select_clk;
  logic [PORTS-1:0] route [PORTS];

  assign select_load = (phase == PHASE_BITS'(PLANE)) || !rst_n;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_load),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int o = 0; o < PORTS; o++) begin
      for (int i = 0; i < PORTS; i++) begin
        route[o][i] <= rst_n && select_valid[o] && (select_input[PORT_BITS*o +: PORT_BITS] == PORT_BITS'(i));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output multiplexers
  // --------------------------------------------------------------------------
  always_comb begin
    link_to_tiles = '0;
    for (int o = 0; o < PORTS; o++) begin
      for (int i = 0; i < PORTS; i++) begin
        link_to_tiles[LINK_WIDTH*o +: LINK_WIDTH] |= station[LINK_WIDTH*i +: LINK_WIDTH] & {LINK_WIDTH{route[o][i]}};
      end
    end
  end

endmodule
