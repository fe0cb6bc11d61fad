// ============================================================================
// tile_receiver.sv  Plane deserializers and output queue writes
// ============================================================================
module tile_receiver
  import fab_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          rx_start,
  input  logic [PLANES*LINK_WIDTH-1:0]  link_in,

  output logic                          write_enable,
  output logic [QUEUE_ADDR-1:0]         write_addr,
  output logic [BEAT_WIDTH-1:0]         write_data,

  output logic                          stripe_arrived
);

  // Assertions start after four cycles of reset, so a random start state is
  // never judged.
  logic [2:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (reset_cycles != 3'd4) begin
      reset_cycles <= rst_n ? 3'd0 : reset_cycles + 3'd1;
    end
  end

  localparam int SLICES     = BEAT_WIDTH / LINK_WIDTH;
  localparam int CHUNK_BITS = $clog2(CELL_CHUNKS);
  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int WORD_BITS  = CHUNK_BITS - SLICE_BITS;
  localparam int PLANE_BITS = $clog2(PLANES);
  localparam int SLOT_BITS  = $clog2(STRIPE_SLOTS);

  // --------------------------------------------------------------------------
  // Plane timing
  // --------------------------------------------------------------------------
  // Stage p carries the chunk position of plane p. Each plane runs one cycle
  // behind the one before it, so the stages form a delay line. The extra
  // stage at the end marks the cycle after plane 3's last chunk, in which its
  // word is written.
  logic                  start_q;
  logic                  running;
  logic [CHUNK_BITS-1:0] chunk_count;
  logic [PLANES:1]       delay_active;
  logic [CHUNK_BITS-1:0] delay_chunk [1:PLANES];
  logic [PLANES:0]       stage_active;
  logic [CHUNK_BITS-1:0] stage_chunk [PLANES+1];

  assign stage_active   = {delay_active, start_q | running};
  assign stage_chunk[0] = chunk_count;

  for (genvar s = 1; s <= PLANES; s++) begin : g_stage
    assign stage_chunk[s] = delay_chunk[s];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q     <= 1'b0;
      running     <= 1'b0;
      chunk_count <= '0;
    end else begin
      start_q <= rx_start;
      running <= stage_active[0] && (chunk_count != CHUNK_BITS'(CELL_CHUNKS - 1));
      if (stage_active[0]) begin
        chunk_count <= chunk_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_active <= '0;
    end else begin
      delay_active <= stage_active[PLANES-1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 1; s <= PLANES; s++) begin
      delay_chunk[s] <= stage_chunk[s-1];
    end
  end

  // --------------------------------------------------------------------------
  // Deserializers
  // --------------------------------------------------------------------------
  // The slices capture link_in straight from the tile port, so they are also
  // the port register of the plane link.
  logic [BEAT_WIDTH-1:0] plane_word [PLANES];

  for (genvar p = 0; p < PLANES; p++) begin : g_plane
    for (genvar j = 0; j < SLICES; j++) begin : g_slice
      logic                  slice_enable;
      logic                  slice_clk;
      logic [LINK_WIDTH-1:0] slice_q;

      assign slice_enable = stage_active[p] && (stage_chunk[p][SLICE_BITS-1:0] == SLICE_BITS'(j));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (slice_enable),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        slice_q <= link_in[LINK_WIDTH*p +: LINK_WIDTH];
      end

      assign plane_word[p][LINK_WIDTH*j +: LINK_WIDTH] = slice_q;
    end
  end

  // --------------------------------------------------------------------------
  // Queue write
  // --------------------------------------------------------------------------
  // A plane's word is complete in the cycle after its last slice loads, which
  // is when the next stage shows that slice. The planes are one cycle apart,
  // so at most one word is written in any cycle.
  logic [PLANES-1:0]     word_done;
  logic [PLANES-1:0]     stripe_done;
  logic [PLANE_BITS-1:0] write_plane;
  logic [WORD_BITS-1:0]  write_word;
  logic [SLOT_BITS-1:0]  stripe_slot;

  for (genvar p = 0; p < PLANES; p++) begin : g_done
    assign word_done[p]   = stage_active[p+1] && (stage_chunk[p+1][SLICE_BITS-1:0] == SLICE_BITS'(SLICES - 1));
    assign stripe_done[p] = stage_active[p+1] && (stage_chunk[p+1] == CHUNK_BITS'(CELL_CHUNKS - 1));
  end

  always_comb begin
    write_plane = '0;
    write_word  = '0;
    write_data  = '0;
    for (int p = 0; p < PLANES; p++) begin
      write_plane |= PLANE_BITS'(p) & {PLANE_BITS{word_done[p]}};
      write_word  |= stage_chunk[p+1][CHUNK_BITS-1:SLICE_BITS] & {WORD_BITS{word_done[p]}};
      write_data  |= plane_word[p] & {BEAT_WIDTH{word_done[p]}};
    end
  end

  assign write_enable   = |word_done;
  assign write_addr     = {stripe_slot, write_plane, write_word};
  assign stripe_arrived = stripe_done[0];

  // next stripe slot once plane 3 is in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe_slot <= '0;
    end else if (stripe_done[PLANES-1]) begin
      stripe_slot <= stripe_slot + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n && reset_cycles == 3'd4) begin
      assert (!(start_q && running)) else $error("tile_receiver: rx_start while plane 0 is still receiving");
      assert (!start_q || chunk_count == '0) else $error("tile_receiver: rx_start off the chunk boundary");
      assert ((word_done & (word_done - 1'b1)) == '0) else $error("tile_receiver: two planes write in one cycle");
    end
  end

endmodule
