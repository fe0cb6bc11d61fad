// =============================================================================
// asap7_icg.v  Simulation model of the ASAP7 clock gate
// =============================================================================
// Yosys leaves the integrated clock gate out when it reads the Liberty.
module ICGx1_ASAP7_75t_R (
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
