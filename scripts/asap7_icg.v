// =============================================================================
// asap7_icg.v  Simulation models of the ASAP7 clock gates in the netlists
// =============================================================================
// Yosys leaves the integrated clock gates out when it reads the Liberty.
// Synthesis maps clock_gate to ICGx1_ASAP7_75t_R; the tile's tree stage
// swaps late gates to ICGx5_ASAP7_75t_L (flow/scripts/gate_trim.tcl). Both
// latch ENA | SE while CLK is low and pass CLK while the latch holds 1.
module asap7_icg_model (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  asap7_icg_model u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

endmodule

module ICGx5_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  asap7_icg_model u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

endmodule
