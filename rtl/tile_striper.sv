// ============================================================================
// tile_striper.sv  Striping pointer per output and plane choice
// ============================================================================
module tile_striper
  import fab_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   append_valid,
  input  logic [PORT_BITS-1:0]   append_dest,
  output logic [1:0]             append_plane,

  input  logic                   take_valid,
  input  logic [PORT_BITS-1:0]   take_flow,
  input  logic                   take_partial,

  output logic [PORTS-1:0][1:0]  pointer
);

  logic [PORTS-1:0][1:0] pointer_after_take;
  logic [PORTS-1:0][1:0] pointer_next;
  logic                  dest_reset;

  // A partial take restarts the flow in plane 0 in the take cycle, and a
  // cell appended in that cycle already sees the reset pointer.
  always_comb begin
    for (int d = 0; d < PORTS; d++) begin
      if (take_valid && take_partial && take_flow == PORT_BITS'(d)) begin
        pointer_after_take[d] = 2'd0;
      end else begin
        pointer_after_take[d] = pointer[d];
      end
    end
  end

  assign dest_reset   = take_valid & take_partial & (take_flow == append_dest);
  assign append_plane = dest_reset ? 2'd0 : pointer[append_dest];

  always_comb begin
    for (int d = 0; d < PORTS; d++) begin
      if (append_valid && append_dest == PORT_BITS'(d)) begin
        pointer_next[d] = pointer_after_take[d] + 2'd1;
      end else begin
        pointer_next[d] = pointer_after_take[d];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      pointer <= pointer_next;
    end
  end

endmodule
