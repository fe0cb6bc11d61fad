// ============================================================================
// tile_reassembler.sv  Stripe read-out onto the egress stream
// ============================================================================
module tile_reassembler
  import fab_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   ready,
  input  logic                   stripe_arrived,

  output logic                   read_enable,
  output logic [QUEUE_ADDR-1:0]  read_addr,
  input  logic [BEAT_WIDTH-1:0]  read_data,

  input  logic                   cnt_valid,
  input  logic [COUNT_BITS-1:0]  cnt_count,
  output logic                   cnt_pop,
  output logic                   slot_release,

  output logic                   egr_valid,
  output logic                   egr_sop,
  output logic [BEAT_WIDTH-1:0]  egr_data,
  input  logic                   egr_credit
);

  // Assertions start after four cycles of reset, so a random start state is
  // never judged.
  logic [2:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (reset_cycles != 3'd4) begin
      reset_cycles <= rst_n ? 3'd0 : reset_cycles + 3'd1;
    end
  end

  localparam int PLANE_BITS  = $clog2(PLANES);
  localparam int WORD_BITS   = $clog2(CELL_BEATS);
  localparam int SLOT_BITS   = $clog2(STRIPE_SLOTS);
  localparam int CREDIT_BITS = 8;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic                  count_valid_q;
  logic [COUNT_BITS-1:0] count_q;
  logic                  credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid_q <= 1'b0;
      count_q       <= '0;
      credit_q      <= 1'b0;
    end else begin
      count_valid_q <= cnt_valid;
      count_q       <= cnt_count;
      credit_q      <= egr_credit & ready;
    end
  end

  // --------------------------------------------------------------------------
  // Stripe control
  // --------------------------------------------------------------------------
  // A pop leaves the count register stale for three cycles, but a stripe
  // lasts at least four reads, so the next start never falls inside that
  // window and needs no blackout of its own.
  logic                   busy;
  logic                   reading;
  logic [SLOT_BITS-1:0]   read_slot;
  logic [PLANE_BITS-1:0]  read_plane;
  logic [WORD_BITS-1:0]   read_word;
  logic [PLANE_BITS-1:0]  last_plane;
  logic [SLOT_BITS:0]     arrived;
  logic [CREDIT_BITS-1:0] credits;

  logic                   cell_end;
  logic                   stripe_end;
  logic                   stripe_free;
  logic                   has_credit;
  logic                   start;
  logic                   cell_next;
  logic                   spend;

  assign cell_end    = reading && (read_word == WORD_BITS'(CELL_BEATS - 1));
  assign stripe_end  = cell_end && (read_plane == last_plane);
  assign stripe_free = !busy || stripe_end;
  assign has_credit  = credits != '0;
  assign start       = stripe_free && (arrived != '0) && count_valid_q && has_credit;
  assign cell_next   = busy && !stripe_end && (cell_end || !reading);
  assign spend       = start || (cell_next && has_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      reading      <= 1'b0;
      read_slot    <= '0;
      read_plane   <= '0;
      read_word    <= '0;
      arrived      <= '0;
      credits      <= '0;
      cnt_pop      <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      if (start) begin
        busy    <= 1'b1;
        reading <= 1'b1;
      end else if (stripe_end) begin
        busy    <= 1'b0;
        reading <= 1'b0;
      end else if (cell_next) begin
        reading <= has_credit;
      end

      if (reading) begin
        read_word <= read_word + 1'b1;
      end

      if (stripe_end) begin
        read_plane <= '0;
        read_slot  <= read_slot + 1'b1;
      end else if (cell_end) begin
        read_plane <= read_plane + 1'b1;
      end

      arrived      <= arrived + stripe_arrived - start;
      credits      <= credits + credit_q - spend;
      cnt_pop      <= start;
      slot_release <= stripe_end;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      last_plane <= PLANE_BITS'(count_q - 1'b1);
    end
  end

  assign read_enable = reading;
  assign read_addr   = {read_slot, read_plane, read_word};

  // --------------------------------------------------------------------------
  // Egress registers
  // --------------------------------------------------------------------------
  logic beat_valid_q;
  logic beat_sop_q;
  logic beat_out;
  logic data_enable;
  logic data_clk;

  assign beat_out    = beat_valid_q && ready;
  assign data_enable = beat_out || egr_valid || !rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_sop_q   <= 1'b0;
      egr_valid    <= 1'b0;
      egr_sop      <= 1'b0;
    end else begin
      beat_valid_q <= reading;
      beat_sop_q   <= reading && (read_word == '0);
      egr_valid    <= beat_out;
      egr_sop      <= beat_sop_q && ready;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // data falls back to zero after the last beat
  always_ff @(posedge data_clk) begin
    if (!rst_n || !beat_out) begin
      egr_data <= '0;
    end else begin
      egr_data <= read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // The count of an arrived stripe must be in the port register by the time
  // the previous stripe ends, or the reader would stall on a missing count.
  always_ff @(posedge clk) begin
    if (rst_n && reset_cycles == 3'd4) begin
      assert (!(arrived != '0 && stripe_free) || count_valid_q)
        else $error("tile_reassembler: count missing for an arrived stripe");
      assert (!start || (count_valid_q && count_q != '0 && count_q <= COUNT_BITS'(PLANES)))
        else $error("tile_reassembler: pop without a valid count");
      assert (arrived <= (SLOT_BITS+1)'(STRIPE_SLOTS))
        else $error("tile_reassembler: more arrived stripes than stripe slots");
      assert (!(credits == '1 && credit_q && !spend))
        else $error("tile_reassembler: egress credit count overflow");
    end
  end

endmodule
