// ============================================================================
// fab_spine.sv  Crossbars, matcher, count FIFOs and register port
// ============================================================================
module fab_spine
  import fab_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [3:0]                          scan_in,
  output logic [3:0]                          scan_out,

  // register port and status
  input  logic                                reg_req,
  input  logic                                reg_we,
  input  logic [11:0]                         reg_addr,
  input  logic [31:0]                         reg_wdata,
  output logic                                reg_ack,
  output logic [31:0]                         reg_rdata,
  output logic                                fab_ready,

  // tile control, one bit per tile
  output logic [TILES-1:0]                    tile_rst_n,
  output logic [TILES-1:0]                    ready_early,
  output logic                                slot_start,
  output logic [TIMEOUT_BITS-1:0]             cfg_timeout,

  // tile spine edge, tile t in slice t, global port 2t+i in slice 2t+i
  input  logic [PORTS*PLANES*LINK_WIDTH-1:0]  link_out,
  output logic [PORTS*PLANES*LINK_WIDTH-1:0]  link_in,
  input  logic [PORTS*PORTS*WEIGHT_BITS-1:0]  req_weight,
  input  logic [PORTS*PORTS-1:0]              req_aged,
  input  logic [PORTS*PORTS*PARTIAL_BITS-1:0] req_partial,
  output logic [PORTS-1:0]                    grant_valid,
  output logic [PORTS*PORT_BITS-1:0]          grant_port,
  input  logic [PORTS-1:0]                    served_valid,
  input  logic [PORTS*COUNT_BITS-1:0]         served_count,
  output logic [PORTS-1:0]                    rx_start,
  output logic [PORTS-1:0]                    cnt_valid,
  output logic [PORTS*COUNT_BITS-1:0]         cnt_count,
  input  logic [PORTS-1:0]                    cnt_pop,
  input  logic [PORTS-1:0]                    slot_release
);

  localparam logic [PHASE_BITS-1:0] PHASE_SERVED_Q = PHASE_BITS'(PHASE_SERVED + 1);

  assign scan_out = '0;

  // ==========================================================================
  // Reset and ready
  // ==========================================================================
  logic spine_rst_n;
  logic ready_spine;

  // The tiles' reset runs two registers behind the spine's. Four stages keep
  // the spine in reset through the first edge at which the tiles' reset
  // acts, so that no report from before the reset reaches the spine. The
  // fourth covers a pulse that clears the stages too late for the edge
  // after it, which the spine's registers then miss while the first stage
  // already counts that edge.
  reset_sync #(.STAGES(4)) u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (spine_rst_n)
  );

  // The tiles leave reset a cycle after the spine. ready_early rises once
  // the tile reset registers are high, and fab_ready a cycle later, on the
  // same edge as the tile's own register of ready_early.
  always_ff @(posedge clk) begin
    tile_rst_n <= {TILES{spine_rst_n}};
  end

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      ready_early <= '0;
      ready_spine <= 1'b0;
      fab_ready   <= 1'b0;
    end else begin
      ready_early <= {TILES{&tile_rst_n}};
      ready_spine <= &tile_rst_n;
      fab_ready   <= ready_spine;
    end
  end

  // ==========================================================================
  // Tile report registers
  // ==========================================================================
  logic [PORTS-1:0]            release_q;
  logic [PORTS-1:0]            served_valid_q;
  logic [PORTS*COUNT_BITS-1:0] served_count_q;
  logic [PORTS-1:0]            popped;
  logic [PORTS*COUNT_BITS-1:0] popped_count;

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      release_q      <= '0;
      served_valid_q <= '0;
      popped         <= '0;
    end else begin
      release_q      <= slot_release;
      served_valid_q <= served_valid;
      popped         <= cnt_pop;
    end
  end

  // counts need no reset, they are read only with their valid
  always_ff @(posedge clk) begin
    served_count_q <= served_count;
    popped_count   <= cnt_count;
  end

  // ==========================================================================
  // Matcher
  // ==========================================================================
  logic [PHASE_BITS-1:0]       phase;
  logic [PORTS-1:0]            select_valid;
  logic [PORTS*PORT_BITS-1:0]  select_input;
  logic [PORTS*PORT_BITS-1:0]  inflight;
  logic                        match_valid;
  logic [3:0]                  match_aged;
  logic [3:0]                  match_full;
  logic [3:0]                  match_partial;

  spine_matcher u_matcher (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .scan_en       (scan_en),
    .req_weight    (req_weight),
    .req_aged      (req_aged),
    .req_partial   (req_partial),
    .slot_release  (release_q),
    .phase         (phase),
    .slot_start    (slot_start),
    .grant_valid   (grant_valid),
    .grant_port    (grant_port),
    .select_valid  (select_valid),
    .select_input  (select_input),
    .rx_start      (rx_start),
    .inflight      (inflight),
    .match_valid   (match_valid),
    .match_aged    (match_aged),
    .match_full    (match_full),
    .match_partial (match_partial)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================
  spine_regs u_regs (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .scan_en         (scan_en),
    .fab_ready       (fab_ready),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .cfg_timeout     (cfg_timeout),
    .slot_start      (slot_start),
    .match_valid     (match_valid),
    .match_aged      (match_aged),
    .match_full      (match_full),
    .match_partial   (match_partial),
    .cells_in_valid  (served_valid_q),
    .cells_in_count  (served_count_q),
    .cells_out_valid (popped),
    .cells_out_count (popped_count)
  );

  // ==========================================================================
  // Count pushes
  // ==========================================================================
  // The served report of an input goes to the output it was granted, which
  // the select register still holds.
  logic [PORTS-1:0]            push_valid;
  logic [PORTS*COUNT_BITS-1:0] push_count;

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      push_valid <= '0;
    end else begin
      for (int o = 0; o < PORTS; o++) begin
        push_valid[o] <= select_valid[o] && served_valid_q[select_input[PORT_BITS*o +: PORT_BITS]];
      end
    end
  end

  // Assertions start after four cycles of reset, so a random start state is
  // never judged.
  logic [2:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (reset_cycles != 3'd4) begin
      reset_cycles <= spine_rst_n ? 3'd0 : reset_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < PORTS; o++) begin
      push_count[COUNT_BITS*o +: COUNT_BITS] <= served_count_q[COUNT_BITS*select_input[PORT_BITS*o +: PORT_BITS] +: COUNT_BITS];
    end
  end

  spine_count_fifo u_count_fifo_0 (
    .clk        (clk),
    .rst_n      (spine_rst_n),
    .scan_en    (scan_en),
    .push_valid (push_valid[1:0]),
    .push_count (push_count[5:0]),
    .pop        (cnt_pop[1:0]),
    .head_valid (cnt_valid[1:0]),
    .head_count (cnt_count[5:0])
  );

  spine_count_fifo u_count_fifo_1 (
    .clk        (clk),
    .rst_n      (spine_rst_n),
    .scan_en    (scan_en),
    .push_valid (push_valid[3:2]),
    .push_count (push_count[11:6]),
    .pop        (cnt_pop[3:2]),
    .head_valid (cnt_valid[3:2]),
    .head_count (cnt_count[11:6])
  );

  spine_count_fifo u_count_fifo_2 (
    .clk        (clk),
    .rst_n      (spine_rst_n),
    .scan_en    (scan_en),
    .push_valid (push_valid[5:4]),
    .push_count (push_count[17:12]),
    .pop        (cnt_pop[5:4]),
    .head_valid (cnt_valid[5:4]),
    .head_count (cnt_count[17:12])
  );

  spine_count_fifo u_count_fifo_3 (
    .clk        (clk),
    .rst_n      (spine_rst_n),
    .scan_en    (scan_en),
    .push_valid (push_valid[7:6]),
    .push_count (push_count[23:18]),
    .pop        (cnt_pop[7:6]),
    .head_valid (cnt_valid[7:6]),
    .head_count (cnt_count[23:18])
  );

  // ==========================================================================
  // Plane crossbars
  // ==========================================================================
  logic [PLANES-1:0][PORTS*LINK_WIDTH-1:0] plane_from_tiles;
  logic [PLANES-1:0][PORTS*LINK_WIDTH-1:0] plane_to_tiles;

  for (genvar p = 0; p < PLANES; p++) begin : g_plane
    for (genvar g = 0; g < PORTS; g++) begin : g_port
      assign plane_from_tiles[p][LINK_WIDTH*g +: LINK_WIDTH] = link_out[LINK_WIDTH*(PLANES*g+p) +: LINK_WIDTH];
      assign link_in[LINK_WIDTH*(PLANES*g+p) +: LINK_WIDTH]  = plane_to_tiles[p][LINK_WIDTH*g +: LINK_WIDTH];
    end
  end

  spine_crossbar #(.PLANE(0)) u_crossbar_0 (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .scan_en         (scan_en),
    .phase           (phase),
    .link_from_tiles (plane_from_tiles[0]),
    .link_to_tiles   (plane_to_tiles[0]),
    .select_valid    (select_valid),
    .select_input    (select_input)
  );

  spine_crossbar #(.PLANE(1)) u_crossbar_1 (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .scan_en         (scan_en),
    .phase           (phase),
    .link_from_tiles (plane_from_tiles[1]),
    .link_to_tiles   (plane_to_tiles[1]),
    .select_valid    (select_valid),
    .select_input    (select_input)
  );

  spine_crossbar #(.PLANE(2)) u_crossbar_2 (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .scan_en         (scan_en),
    .phase           (phase),
    .link_from_tiles (plane_from_tiles[2]),
    .link_to_tiles   (plane_to_tiles[2]),
    .select_valid    (select_valid),
    .select_input    (select_input)
  );

  spine_crossbar #(.PLANE(3)) u_crossbar_3 (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .scan_en         (scan_en),
    .phase           (phase),
    .link_from_tiles (plane_from_tiles[3]),
    .link_to_tiles   (plane_to_tiles[3]),
    .select_valid    (select_valid),
    .select_input    (select_input)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always @(posedge clk) begin
    if (spine_rst_n && reset_cycles == 3'd4) begin
      for (int i = 0; i < PORTS; i++) begin
        if (served_valid_q[i]) begin
          assert (phase == PHASE_SERVED_Q)
            else $error("spine: served report of input %0d in phase %0d", i, phase);
          assert (select_valid[grant_port[PORT_BITS*i +: PORT_BITS]] && select_input[PORT_BITS*grant_port[PORT_BITS*i +: PORT_BITS] +: PORT_BITS] == PORT_BITS'(i))
            else $error("spine: served report of input %0d without a grant", i);
          assert (served_count_q[COUNT_BITS*i +: COUNT_BITS] != '0 && served_count_q[COUNT_BITS*i +: COUNT_BITS] <= COUNT_BITS'(PLANES))
            else $error("spine: served count %0d from input %0d", served_count_q[COUNT_BITS*i +: COUNT_BITS], i);
        end
      end

      for (int o = 0; o < PORTS; o++) begin
        if (phase == PHASE_SERVED_Q && select_valid[o]) begin
          assert (served_valid_q[select_input[PORT_BITS*o +: PORT_BITS]])
            else $error("spine: no served report for the grant of output %0d", o);
        end
        if (push_valid[o]) begin
          assert (inflight[PORT_BITS*o +: PORT_BITS] != '0)
            else $error("spine: count push to output %0d with no stripe in flight", o);
        end
      end
    end
  end

endmodule
