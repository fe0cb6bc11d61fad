// ============================================================================
// bargello_tile.sv  Hardened tile with two ingress and two egress slices
// ============================================================================
module bargello_tile
  import fab_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             scan_en,
  input  logic                                             test_mode,
  input  logic [3:0]                                       scan_in,
  output logic [3:0]                                       scan_out,

  input  logic                                             ing0_valid,
  input  logic                                             ing0_sop,
  input  logic [BEAT_WIDTH-1:0]                            ing0_data,
  output logic                                             ing0_credit,
  input  logic                                             ing1_valid,
  input  logic                                             ing1_sop,
  input  logic [BEAT_WIDTH-1:0]                            ing1_data,
  output logic                                             ing1_credit,

  output logic                                             egr0_valid,
  output logic                                             egr0_sop,
  output logic [BEAT_WIDTH-1:0]                            egr0_data,
  input  logic                                             egr0_credit,
  output logic                                             egr1_valid,
  output logic                                             egr1_sop,
  output logic [BEAT_WIDTH-1:0]                            egr1_data,
  input  logic                                             egr1_credit,

  output logic [TILE_PORTS*PLANES*LINK_WIDTH-1:0]          link_out,
  input  logic [TILE_PORTS*PLANES*LINK_WIDTH-1:0]          link_in,
  output logic [TILE_PORTS*PORTS*WEIGHT_BITS-1:0]          req_weight,
  output logic [TILE_PORTS*PORTS-1:0]                      req_aged,
  output logic [TILE_PORTS*PORTS*PARTIAL_BITS-1:0]         req_partial,
  input  logic [TILE_PORTS-1:0]                            grant_valid,
  input  logic [TILE_PORTS*PORT_BITS-1:0]                  grant_port,
  output logic [TILE_PORTS-1:0]                            served_valid,
  output logic [TILE_PORTS*COUNT_BITS-1:0]                 served_count,
  input  logic [TILE_PORTS-1:0]                            rx_start,
  input  logic [TILE_PORTS-1:0]                            cnt_valid,
  input  logic [TILE_PORTS*COUNT_BITS-1:0]                 cnt_count,
  output logic [TILE_PORTS-1:0]                            cnt_pop,
  output logic [TILE_PORTS-1:0]                            slot_release,
  input  logic                                             ready_early,
  input  logic [TIMEOUT_BITS-1:0]                          cfg_timeout,
  input  logic                                             slot_start
);

  localparam int SLICE_LINK = PLANES * LINK_WIDTH;
  localparam int HALF       = BEAT_WIDTH / 2;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Reset, ready and spine-edge input registers
  // --------------------------------------------------------------------------
  // rst_n arrives from a spine register and is retimed once here. The copy
  // itself has no reset.
  logic                               tile_rst_n;
  logic                               ready;
  logic [TILE_PORTS-1:0]              grant_valid_q;
  logic [TILE_PORTS*PORT_BITS-1:0]    grant_port_q;
  logic                               slot_tick;
  logic [TIMEOUT_BITS-1:0]            timeout_port;
  logic [TIMEOUT_BITS-1:0]            timeout;

  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // Slot phase, rebuilt from the registered slot_start, which is high in
  // phase 1. The boundary pulse marks phase 0, where slot numbers change.
  // The tile leaves reset in phase 2 of slot 0 (the spine releases its reset
  // in phase 0 and two registers follow), so the count starts there and is
  // aligned again at every slot_start.
  logic [PHASE_BITS-1:0] phase;
  logic                  slot_boundary;

  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      phase         <= PHASE_BITS'(2);
      slot_boundary <= 1'b0;
    end else begin
      phase         <= slot_tick ? PHASE_BITS'(2) : phase + PHASE_BITS'(1);
      slot_boundary <= (phase == PHASE_BITS'(SLOT_CYCLES - 1));
    end
  end

  // The timeout changes on the edge at which the head ages advance, so an
  // age is never compared with the timeout of the slot before.
  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      ready         <= 1'b0;
      grant_valid_q <= '0;
      grant_port_q  <= '0;
      slot_tick     <= 1'b0;
      timeout_port  <= TIMEOUT_BITS'(TIMEOUT_RESET);
      timeout       <= TIMEOUT_BITS'(TIMEOUT_RESET);
    end else begin
      ready         <= ready_early;
      grant_valid_q <= grant_valid;
      grant_port_q  <= grant_port;
      slot_tick     <= slot_start;
      timeout_port  <= cfg_timeout;
      if (slot_boundary) begin
        timeout <= timeout_port;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ingress slices
  // --------------------------------------------------------------------------
  logic [TILE_PORTS-1:0]                 ing_valid;
  logic [TILE_PORTS-1:0]                 ing_sop;
  logic [TILE_PORTS-1:0][BEAT_WIDTH-1:0] ing_data;
  logic [TILE_PORTS-1:0]                 ing_credit;

  assign ing_valid   = {ing1_valid, ing0_valid};
  assign ing_sop     = {ing1_sop, ing0_sop};
  assign ing_data    = {ing1_data, ing0_data};
  assign ing0_credit = ing_credit[0];
  assign ing1_credit = ing_credit[1];

  for (genvar i = 0; i < TILE_PORTS; i++) begin : g_ingress
    logic                             write_enable;
    logic [BUFFER_ADDR-1:0]           write_addr;
    logic [BEAT_WIDTH-1:0]            write_data;
    logic                             read_enable;
    logic [BUFFER_ADDR-1:0]           read_addr;
    logic [BEAT_WIDTH-1:0]            read_data;
    logic [PORT_BITS-1:0]             pending_dest;
    logic                             append_valid;
    logic [CELL_BITS-1:0]             append_slot;
    logic [PORT_BITS-1:0]             append_dest;
    logic [1:0]                       append_plane;
    logic [PORTS-1:0][1:0]            pointer;
    logic                             take_valid;
    logic [PORT_BITS-1:0]             take_flow;
    logic                             take_partial;
    logic [COUNT_BITS-1:0]            take_count;
    logic [PLANES-1:0][CELL_BITS-1:0] take_cells;
    logic                             free_valid;
    logic [CELL_BITS-1:0]             free_slot;

    assign take_valid = grant_valid_q[i];
    assign take_flow  = grant_port_q[PORT_BITS*i +: PORT_BITS];

    tile_ingress u_ingress (
      .clk          (clk),
      .rst_n        (tile_rst_n),
      .scan_en      (scan_en),
      .ready        (ready),
      .ing_valid    (ing_valid[i]),
      .ing_sop      (ing_sop[i]),
      .ing_data     (ing_data[i]),
      .ing_credit   (ing_credit[i]),
      .write_enable (write_enable),
      .write_addr   (write_addr),
      .write_data   (write_data),
      .pending_dest (pending_dest),
      .append_valid (append_valid),
      .append_slot  (append_slot),
      .append_dest  (append_dest),
      .free_valid   (free_valid),
      .free_slot    (free_slot)
    );

    tile_striper u_striper (
      .clk          (clk),
      .rst_n        (tile_rst_n),
      .append_valid (append_valid),
      .append_dest  (append_dest),
      .append_plane (append_plane),
      .take_valid   (take_valid),
      .take_flow    (take_flow),
      .take_partial (take_partial),
      .pointer      (pointer)
    );

    tile_voq u_voq (
      .clk           (clk),
      .rst_n         (tile_rst_n),
      .slot_boundary (slot_boundary),
      .timeout       (timeout),
      .pending_dest  (pending_dest),
      .append_valid  (append_valid),
      .append_slot   (append_slot),
      .append_dest   (append_dest),
      .append_plane  (append_plane),
      .pointer       (pointer),
      .take_valid    (take_valid),
      .take_flow     (take_flow),
      .take_partial  (take_partial),
      .take_count    (take_count),
      .take_cells    (take_cells),
      .req_weight    (req_weight[PORTS*WEIGHT_BITS*i +: PORTS*WEIGHT_BITS]),
      .req_aged      (req_aged[PORTS*i +: PORTS]),
      .req_partial   (req_partial[PORTS*PARTIAL_BITS*i +: PORTS*PARTIAL_BITS])
    );

    tile_sender u_sender (
      .clk          (clk),
      .rst_n        (tile_rst_n),
      .scan_en      (scan_en),
      .take_valid   (take_valid),
      .take_count   (take_count),
      .take_cells   (take_cells),
      .served_valid (served_valid[i]),
      .served_count (served_count[COUNT_BITS*i +: COUNT_BITS]),
      .read_enable  (read_enable),
      .read_addr    (read_addr),
      .read_data    (read_data),
      .free_valid   (free_valid),
      .free_slot    (free_slot),
      .link_out     (link_out[SLICE_LINK*i +: SLICE_LINK])
    );

    // input buffer
    ram_2p_128x64 u_buffer_low (
      .clk          (clk),
      .write_enable (write_enable),
      .write_addr   (write_addr),
      .write_data   (write_data[HALF-1:0]),
      .read_enable  (read_enable),
      .read_addr    (read_addr),
      .read_data    (read_data[HALF-1:0])
    );

    ram_2p_128x64 u_buffer_high (
      .clk          (clk),
      .write_enable (write_enable),
      .write_addr   (write_addr),
      .write_data   (write_data[BEAT_WIDTH-1:HALF]),
      .read_enable  (read_enable),
      .read_addr    (read_addr),
      .read_data    (read_data[BEAT_WIDTH-1:HALF])
    );
  end

  // --------------------------------------------------------------------------
  // Egress slices
  // --------------------------------------------------------------------------
  logic [TILE_PORTS-1:0]                 egr_valid;
  logic [TILE_PORTS-1:0]                 egr_sop;
  logic [TILE_PORTS-1:0][BEAT_WIDTH-1:0] egr_data;
  logic [TILE_PORTS-1:0]                 egr_credit;

  assign egr0_valid = egr_valid[0];
  assign egr0_sop   = egr_sop[0];
  assign egr0_data  = egr_data[0];
  assign egr1_valid = egr_valid[1];
  assign egr1_sop   = egr_sop[1];
  assign egr1_data  = egr_data[1];
  assign egr_credit = {egr1_credit, egr0_credit};

  for (genvar o = 0; o < TILE_PORTS; o++) begin : g_egress
    logic                    write_enable;
    logic [QUEUE_ADDR-1:0]   write_addr;
    logic [BEAT_WIDTH-1:0]   write_data;
    logic                    read_enable;
    logic [QUEUE_ADDR-1:0]   read_addr;
    logic [BEAT_WIDTH-1:0]   read_data;
    logic                    stripe_arrived;

    tile_receiver u_receiver (
      .clk            (clk),
      .rst_n          (tile_rst_n),
      .scan_en        (scan_en),
      .rx_start       (rx_start[o]),
      .link_in        (link_in[SLICE_LINK*o +: SLICE_LINK]),
      .write_enable   (write_enable),
      .write_addr     (write_addr),
      .write_data     (write_data),
      .stripe_arrived (stripe_arrived)
    );

    tile_reassembler u_reassembler (
      .clk            (clk),
      .rst_n          (tile_rst_n),
      .scan_en        (scan_en),
      .ready          (ready),
      .stripe_arrived (stripe_arrived),
      .read_enable    (read_enable),
      .read_addr      (read_addr),
      .read_data      (read_data),
      .cnt_valid      (cnt_valid[o]),
      .cnt_count      (cnt_count[COUNT_BITS*o +: COUNT_BITS]),
      .cnt_pop        (cnt_pop[o]),
      .slot_release   (slot_release[o]),
      .egr_valid      (egr_valid[o]),
      .egr_sop        (egr_sop[o]),
      .egr_data       (egr_data[o]),
      .egr_credit     (egr_credit[o])
    );

    // output queue
    ram_2p_64x64 u_queue_low (
      .clk          (clk),
      .write_enable (write_enable),
      .write_addr   (write_addr),
      .write_data   (write_data[HALF-1:0]),
      .read_enable  (read_enable),
      .read_addr    (read_addr),
      .read_data    (read_data[HALF-1:0])
    );

    ram_2p_64x64 u_queue_high (
      .clk          (clk),
      .write_enable (write_enable),
      .write_addr   (write_addr),
      .write_data   (write_data[BEAT_WIDTH-1:HALF]),
      .read_enable  (read_enable),
      .read_addr    (read_addr),
      .read_data    (read_data[BEAT_WIDTH-1:HALF])
    );

    // stripe-slot overwrite check
    // A stripe's own later planes are still written while its plane 0 is
    // read, so only a write to a slot whose stripe is complete counts. Slots
    // are released in order, so a pointer names the released slot.
    logic [STRIPE_SLOTS-1:0] slot_reading;
    logic [STRIPE_SLOTS-1:0] slot_filled;
    logic [1:0]              release_next;

    always_ff @(posedge clk) begin
      if (!tile_rst_n) begin
        slot_reading <= '0;
        slot_filled  <= '0;
        release_next <= '0;
      end else begin
        if (slot_release[o]) begin
          slot_reading[release_next] <= 1'b0;
          slot_filled[release_next]  <= 1'b0;
          release_next               <= release_next + 2'd1;
        end
        if (read_enable) begin
          slot_reading[read_addr[5:4]] <= 1'b1;
        end
        if (write_enable && write_addr[3:0] == 4'hf) begin
          slot_filled[write_addr[5:4]] <= 1'b1;
        end
      end
    end

    // Assertions start after four cycles of reset, so a random start state is
    // never judged.
    logic [2:0] reset_cycles = '0;

    always_ff @(posedge clk) begin
      if (reset_cycles != 3'd4) begin
        reset_cycles <= tile_rst_n ? 3'd0 : reset_cycles + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (tile_rst_n && reset_cycles == 3'd4 && write_enable) begin
        assert (!(slot_reading[write_addr[5:4]] && slot_filled[write_addr[5:4]]))
          else $error("bargello_tile: output %0d stripe slot %0d written while it is read", o, write_addr[5:4]);
      end
    end
  end

endmodule
