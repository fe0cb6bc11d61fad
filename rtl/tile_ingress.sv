// ============================================================================
// tile_ingress.sv  Ingress port register, cell-slot free list, credits
// ============================================================================
module tile_ingress
  import fab_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   ready,

  input  logic                   ing_valid,
  input  logic                   ing_sop,
  input  logic [BEAT_WIDTH-1:0]  ing_data,
  output logic                   ing_credit,

  output logic                   write_enable,
  output logic [BUFFER_ADDR-1:0] write_addr,
  output logic [BEAT_WIDTH-1:0]  write_data,

  output logic [PORT_BITS-1:0]   pending_dest,
  output logic                   append_valid,
  output logic [CELL_BITS-1:0]   append_slot,
  output logic [PORT_BITS-1:0]   append_dest,

  input  logic                   free_valid,
  input  logic [CELL_BITS-1:0]   free_slot
);

  // Assertions start after four cycles of reset, so a random start state is
  // never judged.
  logic [2:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (reset_cycles != 3'd4) begin
      reset_cycles <= rst_n ? 3'd0 : reset_cycles + 3'd1;
    end
  end

  localparam int GROUPS      = (INGRESS_DEPTH + 7) / 8;
  localparam int CREDIT_BITS = $clog2(INGRESS_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------
  logic                  beat_valid;
  logic                  beat_sop;
  logic [BEAT_WIDTH-1:0] beat_data;
  logic                  data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (ing_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= ing_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_sop   <= 1'b0;
    end else begin
      beat_valid <= ing_valid & ready;
      beat_sop   <= ing_sop;
    end
  end

  // --------------------------------------------------------------------------
  // Cell assembly
  // --------------------------------------------------------------------------
  logic                 in_cell;
  logic [1:0]           beat_index;
  logic [CELL_BITS-1:0] cell_slot;
  logic [PORT_BITS-1:0] cell_dest;
  logic [CELL_BITS-1:0] candidate;
  logic                 candidate_valid;
  logic                 cell_start;
  logic                 cell_continue;
  logic                 allocate;

  assign cell_start    = beat_valid & beat_sop;
  assign cell_continue = beat_valid & ~beat_sop & in_cell;
  assign allocate      = cell_start & candidate_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_cell    <= 1'b0;
      beat_index <= 2'd0;
    end else if (cell_start) begin
      in_cell    <= candidate_valid;
      beat_index <= 2'd1;
    end else if (cell_continue) begin
      in_cell    <= (beat_index != 2'd3);
      beat_index <= beat_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_start) begin
      cell_slot <= candidate;
      cell_dest <= beat_data[PORT_BITS-1:0];
    end
  end

  assign pending_dest = cell_dest;

  // buffer write
  assign write_enable = allocate | cell_continue;
  assign write_addr   = cell_start ? {candidate, 2'd0} : {cell_slot, beat_index};
  assign write_data   = beat_data;

  // list append in the cycle after the last beat is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_valid <= 1'b0;
    end else begin
      append_valid <= cell_continue & (beat_index == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    append_slot <= cell_slot;
    append_dest <= cell_dest;
  end

  // --------------------------------------------------------------------------
  // Cell-slot free list
  // --------------------------------------------------------------------------
  logic [INGRESS_DEPTH-1:0] in_use;
  logic [GROUPS*8-1:0]      slot_taken;
  logic [GROUPS-1:0]        group_found;
  logic [GROUPS-1:0][2:0]   group_index;
  logic [GROUPS-1:0]        group_found_next;
  logic [GROUPS-1:0][2:0]   group_index_next;
  logic                     candidate_valid_next;
  logic [CELL_BITS-1:0]     candidate_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= '0;
    end else begin
      for (int i = 0; i < INGRESS_DEPTH; i++) begin
        if (free_valid && free_slot == CELL_BITS'(i)) begin
          in_use[i] <= 1'b0;
        end else if (allocate && candidate == CELL_BITS'(i)) begin
          in_use[i] <= 1'b1;
        end
      end
    end
  end

  // Slots past INGRESS_DEPTH read as taken so the search never offers them.
  for (genvar i = 0; i < GROUPS * 8; i++) begin : g_taken
    if (i < INGRESS_DEPTH) begin : g_slot
      assign slot_taken[i] = in_use[i];
    end else begin : g_pad
      assign slot_taken[i] = 1'b1;
    end
  end

  // Search in two registered steps. Cells start at least four cycles apart,
  // so the candidate already reflects the previous allocation when it is used.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_found_next[g] = 1'b0;
      group_index_next[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (!slot_taken[8*g+b]) begin
          group_found_next[g] = 1'b1;
          group_index_next[g] = 3'(b);
        end
      end
    end
  end

  always_comb begin
    candidate_valid_next = 1'b0;
    candidate_next       = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_found[g]) begin
        candidate_valid_next = 1'b1;
        candidate_next       = {2'(g), group_index[g]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_found     <= '0;
      group_index     <= '0;
      candidate_valid <= 1'b0;
      candidate       <= '0;
    end else begin
      group_found     <= group_found_next;
      group_index     <= group_index_next;
      candidate_valid <= candidate_valid_next;
      candidate       <= candidate_next;
    end
  end

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------
  logic [CREDIT_BITS-1:0] credits_owed;
  logic                   credit_send;

  assign credit_send = ready & (credits_owed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= CREDIT_BITS'(INGRESS_DEPTH);
      ing_credit   <= 1'b0;
    end else begin
      credits_owed <= credits_owed - CREDIT_BITS'(credit_send) + CREDIT_BITS'(free_valid);
      ing_credit   <= credit_send;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n && reset_cycles == 3'd4) begin
      if (free_valid) begin
        assert (in_use[free_slot]) else $error("tile_ingress: freed cell slot %0d was not in use", free_slot);
      end
      if (cell_start) begin
        assert (candidate_valid) else $error("tile_ingress: cell started with no free cell slot");
      end
      if (allocate) begin
        assert (!in_use[candidate]) else $error("tile_ingress: cell slot %0d allocated twice", candidate);
      end
      if (beat_valid && beat_sop) begin
        assert (!in_cell) else $error("tile_ingress: start of cell inside a cell");
      end
      assert (credits_owed <= CREDIT_BITS'(INGRESS_DEPTH)) else $error("tile_ingress: credits owed exceed the depth");
    end
  end

endmodule
