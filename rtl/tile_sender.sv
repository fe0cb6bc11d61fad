// ============================================================================
// tile_sender.sv  Stripe read-out and four plane serializers
// ============================================================================
module tile_sender
  import fab_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              take_valid,
  input  logic [COUNT_BITS-1:0]             take_count,
  input  logic [PLANES-1:0][CELL_BITS-1:0]  take_cells,

  output logic                              served_valid,
  output logic [COUNT_BITS-1:0]             served_count,

  output logic                              read_enable,
  output logic [BUFFER_ADDR-1:0]            read_addr,
  input  logic [BEAT_WIDTH-1:0]             read_data,

  output logic                              free_valid,
  output logic [CELL_BITS-1:0]              free_slot,

  output logic [PLANES*LINK_WIDTH-1:0]      link_out
);

  // Assertions start after four cycles of reset, so a random start state is
  // never judged.
  logic [2:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (reset_cycles != 3'd4) begin
      reset_cycles <= rst_n ? 3'd0 : reset_cycles + 3'd1;
    end
  end

  localparam int CHUNKS = BEAT_WIDTH / LINK_WIDTH;

  // --------------------------------------------------------------------------
  // Stripe register
  // --------------------------------------------------------------------------
  logic                             stripe_load;
  logic [PLANES-1:0]                stripe_planes;
  logic [PLANES-1:0][CELL_BITS-1:0] stripe_cells;

  assign stripe_load = take_valid & (take_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served_valid  <= 1'b0;
      served_count  <= '0;
      stripe_planes <= '0;
    end else begin
      served_valid <= stripe_load;
      served_count <= stripe_load ? take_count : '0;
      if (stripe_load) begin
        for (int p = 0; p < PLANES; p++) begin
          stripe_planes[p] <= (COUNT_BITS'(p) < take_count);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stripe_load) begin
      stripe_cells <= take_cells;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer read
  // --------------------------------------------------------------------------
  // Words are read in plane order within each beat (plane = index mod 4,
  // beat = index div 4), one per cycle, so each serializer receives its next
  // beat just as it sends the last chunk. The address is formed in the cycle
  // after the take and held one more cycle, so that the data arrives when the
  // link register wants chunk 0. Forming it a cycle later instead would clash
  // with the next take, which reloads the stripe register.
  logic       reading;
  logic [3:0] read_index;
  logic [1:0] read_plane;
  logic [1:0] read_beat;
  logic       read_word;

  assign read_plane = read_index[1:0];
  assign read_beat  = read_index[3:2];
  assign read_word  = reading & stripe_planes[read_plane];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      read_index <= '0;
    end else if (stripe_load) begin
      reading    <= 1'b1;
      read_index <= '0;
    end else if (reading) begin
      reading    <= (read_index != 4'd15);
      read_index <= read_index + 4'd1;
    end
  end

  logic                   word_valid;
  logic                   word_last;
  logic [1:0]             word_plane;
  logic [1:0]             word_beat;
  logic [CELL_BITS-1:0]   word_cell;
  logic [1:0]             fetch_plane;
  logic                   load_valid;
  logic [1:0]             load_plane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid  <= 1'b0;
      word_last   <= 1'b0;
      read_enable <= 1'b0;
      free_valid  <= 1'b0;
      load_valid  <= 1'b0;
    end else begin
      word_valid  <= read_word;
      word_last   <= read_word & (read_beat == 2'd3);
      read_enable <= word_valid;
      free_valid  <= word_last;
      load_valid  <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    word_plane  <= read_plane;
    word_beat   <= read_beat;
    word_cell   <= stripe_cells[read_plane];
    read_addr   <= {word_cell, word_beat};
    free_slot   <= word_cell;
    fetch_plane <= word_plane;
    load_plane  <= fetch_plane;
  end

  // --------------------------------------------------------------------------
  // Plane serializers
  // --------------------------------------------------------------------------
  // Chunk 0 goes from the buffer output straight into the link register, so
  // a serializer holds only the other three chunks. A plane that carries no
  // cell is never loaded and sends zeros.
  for (genvar p = 0; p < PLANES; p++) begin : g_plane
    logic                                 load;
    logic                                 rest_clk;
    logic [BEAT_WIDTH-LINK_WIDTH-1:0]     rest;
    logic [CHUNKS-2:0]                    chunk_select;
    logic [LINK_WIDTH-1:0]                chunk;

    assign load = load_valid & (load_plane == 2'(p));

    clock_gate u_rest_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (rest_clk)
    );

    always_ff @(posedge rest_clk) begin
      rest <= read_data[BEAT_WIDTH-1:LINK_WIDTH];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chunk_select <= '0;
      end else begin
        chunk_select <= {chunk_select[CHUNKS-3:0], load};
      end
    end

    always_comb begin
      chunk = read_data[LINK_WIDTH-1:0] & {LINK_WIDTH{load}};
      for (int c = 0; c < CHUNKS - 1; c++) begin
        chunk = chunk | (rest[LINK_WIDTH*c +: LINK_WIDTH] & {LINK_WIDTH{chunk_select[c]}});
      end
    end

    always_ff @(posedge clk) begin
      link_out[LINK_WIDTH*p +: LINK_WIDTH] <= chunk;
    end

    always_ff @(posedge clk) begin
      if (rst_n && reset_cycles == 3'd4) begin
        assert ($onehot0({chunk_select, load})) else $error("tile_sender: plane %0d chunk selects overlap", p);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n && reset_cycles == 3'd4) begin
      if (stripe_load) begin
        assert (!reading || read_index == 4'd15) else $error("tile_sender: take while the previous stripe is still being read");
      end
    end
  end

endmodule
