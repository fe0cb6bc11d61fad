// ============================================================================
// tile_voq.sv  Virtual output queues, stripe counts, ages, requests
// ============================================================================
module tile_voq
  import fab_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               slot_boundary,
  input  logic [TIMEOUT_BITS-1:0]            timeout,

  input  logic [PORT_BITS-1:0]               pending_dest,
  input  logic                               append_valid,
  input  logic [CELL_BITS-1:0]               append_slot,
  input  logic [PORT_BITS-1:0]               append_dest,
  input  logic [1:0]                         append_plane,
  input  logic [PORTS-1:0][1:0]              pointer,

  input  logic                               take_valid,
  input  logic [PORT_BITS-1:0]               take_flow,
  output logic                               take_partial,
  output logic [COUNT_BITS-1:0]              take_count,
  output logic [PLANES-1:0][CELL_BITS-1:0]   take_cells,

  output logic [PORTS*WEIGHT_BITS-1:0]       req_weight,
  output logic [PORTS-1:0]                   req_aged,
  output logic [PORTS*PARTIAL_BITS-1:0]      req_partial
);

  // Assertions start after four cycles of reset, so a random start state is
  // never judged.
  logic [2:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (reset_cycles != 3'd4) begin
      reset_cycles <= rst_n ? 3'd0 : reset_cycles + 3'd1;
    end
  end

  localparam int                      FULL_BITS  = $clog2(INGRESS_DEPTH / PLANES + 1);
  localparam int                      STAMP_BITS = TIMEOUT_BITS + 1;
  localparam logic [TIMEOUT_BITS-1:0] AGE_MAX    = '1;

  logic [PORTS-1:0][FULL_BITS-1:0]             full_stripes;
  logic [PORTS*PLANES-1:0][CELL_BITS-1:0]      head;
  logic [PORTS*PLANES-1:0][CELL_BITS-1:0]      tail;
  logic [INGRESS_DEPTH-1:0][CELL_BITS-1:0]     next_cell;
  logic [INGRESS_DEPTH-1:0][STAMP_BITS-1:0]    stamp;
  logic [INGRESS_DEPTH-1:0]                    stamp_expired;
  logic [PORTS-1:0][TIMEOUT_BITS-1:0]          age;
  logic [PORTS-1:0]                            aged;
  logic [STAMP_BITS-1:0]                       slot_count;

  // --------------------------------------------------------------------------
  // Take
  // --------------------------------------------------------------------------
  logic [FULL_BITS-1:0]              flow_full;
  logic [1:0]                        flow_pointer;
  logic                              take_remaining;
  logic [PLANES-1:0][CELL_BITS-1:0]  popped_next;

  assign flow_full      = full_stripes[take_flow];
  assign flow_pointer   = pointer[take_flow];
  assign take_partial   = (flow_full == '0);
  assign take_count     = take_partial ? {1'b0, flow_pointer} : COUNT_BITS'(PLANES);
  assign take_remaining = (flow_full > FULL_BITS'(1)) | ((flow_full == FULL_BITS'(1)) & (flow_pointer != 2'd0));

  // list of flow d and plane p at index d*PLANES + p
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      take_cells[p]  = head[{take_flow, 2'(p)}];
      popped_next[p] = next_cell[take_cells[p]];
    end
  end

  // --------------------------------------------------------------------------
  // Append
  // --------------------------------------------------------------------------
  // The list that receives the cell is empty after the take when the take
  // emptied it or when the flow held no full stripe beforehand. The cell
  // starts a new head stripe only when the whole flow is empty.
  logic                 dest_taken;
  logic                 append_empty;
  logic                 append_first;
  logic [CELL_BITS-1:0] target_tail;

  assign dest_taken   = take_valid & (take_flow == append_dest);
  assign append_empty = dest_taken ? (full_stripes[append_dest] <= FULL_BITS'(1))
                                   : (full_stripes[append_dest] == '0);
  assign append_first = dest_taken ? !take_remaining
                                   : (full_stripes[append_dest] == '0) && (pointer[append_dest] == 2'd0);

  // The tail to link from is looked up one cycle ahead, from the destination
  // of the cell still arriving. Only this cell can move that flow's tail, and
  // a take in between moves the pointer only by emptying the flow, in which
  // case nothing is linked.
  always_ff @(posedge clk) begin
    target_tail <= tail[{pending_dest, pointer[pending_dest]}];
  end

  // --------------------------------------------------------------------------
  // Lists
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int d = 0; d < PORTS; d++) begin
      for (int p = 0; p < PLANES; p++) begin
        logic push;
        logic pop;

        push = append_valid && append_dest == PORT_BITS'(d) && append_plane == 2'(p);
        pop  = take_valid && take_flow == PORT_BITS'(d) && COUNT_BITS'(p) < take_count;

        if (push && append_empty) begin
          head[PLANES*d+p] <= append_slot;
        end else if (pop) begin
          head[PLANES*d+p] <= popped_next[p];
        end
        if (push) begin
          tail[PLANES*d+p] <= append_slot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < INGRESS_DEPTH; c++) begin
      if (append_valid && !append_empty && target_tail == CELL_BITS'(c)) begin
        next_cell[c] <= append_slot;
      end
    end
  end

  // stripe counts
  logic [PORTS-1:0][FULL_BITS-1:0] full_next;

  always_comb begin
    for (int d = 0; d < PORTS; d++) begin
      full_next[d] = full_stripes[d];
      if (take_valid && take_flow == PORT_BITS'(d) && full_stripes[d] != '0) begin
        full_next[d] = full_stripes[d] - FULL_BITS'(1);
      end
      if (append_valid && append_dest == PORT_BITS'(d) && append_plane == 2'd3) begin
        full_next[d] = full_next[d] + FULL_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_stripes <= '0;
    end else begin
      full_stripes <= full_next;
    end
  end

  // --------------------------------------------------------------------------
  // Arrival stamps
  // --------------------------------------------------------------------------
  // A cell appended in the first cycle of a slot is stamped with the new
  // slot number, so that the boundary is not counted in its age.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else if (slot_boundary) begin
      slot_count <= slot_count + STAMP_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (append_valid) begin
      stamp[append_slot] <= slot_boundary ? slot_count + STAMP_BITS'(1) : slot_count;
    end
  end

  // Stamps wrap after 512 slots. A sweep visits every cell slot each two
  // slots and marks stamps that have reached the maximum age, so a cell that
  // waits behind a stalled flow still reads as 255 slots old.
  logic [CELL_BITS-1:0]  sweep_index;
  logic [CELL_BITS-1:0]  sweep_slot;
  logic [STAMP_BITS-1:0] sweep_stamp;
  logic                  sweep_live;
  logic [STAMP_BITS-1:0] sweep_elapsed;
  logic                  sweep_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_index <= '0;
      sweep_live  <= 1'b0;
    end else begin
      sweep_index <= (sweep_index == CELL_BITS'(INGRESS_DEPTH - 1)) ? '0 : sweep_index + CELL_BITS'(1);
      sweep_live  <= !(append_valid && append_slot == sweep_index);
    end
  end

  always_ff @(posedge clk) begin
    sweep_slot  <= sweep_index;
    sweep_stamp <= stamp[sweep_index];
  end

  assign sweep_elapsed = slot_count - sweep_stamp;
  assign sweep_hit     = sweep_live
                       & (sweep_elapsed >= STAMP_BITS'(AGE_MAX))
                       & !(append_valid && append_slot == sweep_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_expired <= '0;
    end else begin
      for (int c = 0; c < INGRESS_DEPTH; c++) begin
        if (append_valid && append_slot == CELL_BITS'(c)) begin
          stamp_expired[c] <= 1'b0;
        end else if (sweep_hit && sweep_slot == CELL_BITS'(c)) begin
          stamp_expired[c] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head stripe age
  // --------------------------------------------------------------------------
  // After a take that leaves cells, the new head stripe's age is rebuilt from
  // the stamp of its plane 0 cell in two further cycles. The age is ready by
  // phase 13, in time for the snapshot in phase 15.
  logic                    reload_first;
  logic                    reload_valid;
  logic [PORT_BITS-1:0]    reload_flow;
  logic [CELL_BITS-1:0]    reload_cell;
  logic [STAMP_BITS-1:0]   reload_stamp;
  logic                    reload_expired;
  logic [STAMP_BITS-1:0]   reload_elapsed;
  logic [TIMEOUT_BITS-1:0] reload_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_first <= 1'b0;
      reload_valid <= 1'b0;
    end else begin
      reload_first <= take_valid & take_remaining;
      reload_valid <= reload_first;
    end
  end

  always_ff @(posedge clk) begin
    if (take_valid) begin
      reload_flow <= take_flow;
      reload_cell <= popped_next[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reload_first) begin
      reload_stamp   <= stamp[reload_cell];
      reload_expired <= stamp_expired[reload_cell];
    end
  end

  assign reload_elapsed = slot_count - reload_stamp;
  assign reload_age     = (reload_expired || reload_elapsed >= STAMP_BITS'(AGE_MAX)) ? AGE_MAX
                                                                                      : reload_elapsed[TIMEOUT_BITS-1:0];

  logic [PORTS-1:0] aged_next;

  // an aged head stays aged until the head stripe changes
  always_comb begin
    for (int d = 0; d < PORTS; d++) begin
      logic head_change;
      head_change = (append_valid && append_dest == PORT_BITS'(d) && append_first)
                 || (take_valid && take_flow == PORT_BITS'(d))
                 || ((reload_first || reload_valid) && reload_flow == PORT_BITS'(d));
      aged_next[d] = !head_change && (aged[d] || age[d] >= timeout);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age  <= '0;
      aged <= '0;
    end else begin
      aged <= aged_next;
      for (int d = 0; d < PORTS; d++) begin
        if (append_valid && append_dest == PORT_BITS'(d) && append_first) begin
          age[d] <= '0;
        end else if (reload_valid && reload_flow == PORT_BITS'(d)) begin
          age[d] <= reload_age;
        end else if (slot_boundary && age[d] != AGE_MAX) begin
          age[d] <= age[d] + TIMEOUT_BITS'(1);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  // The request registers include this cycle's append, so a cell shows three
  // cycles after its last beat. A take shows one cycle later than an append,
  // which keeps the grant decode out of this path. Takes come in phase 11,
  // so the requests have settled again by the snapshot in phase 15.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_weight  <= '0;
      req_aged    <= '0;
      req_partial <= '0;
    end else begin
      for (int d = 0; d < PORTS; d++) begin
        logic                 appended;
        logic [1:0]           view_pointer;
        logic [FULL_BITS-1:0] view_full;
        logic                 view_fresh;

        appended     = append_valid && append_dest == PORT_BITS'(d);
        view_pointer = appended ? pointer[d] + 2'd1 : pointer[d];
        view_full    = (appended && pointer[d] == 2'd3) ? full_stripes[d] + FULL_BITS'(1) : full_stripes[d];
        view_fresh   = appended && full_stripes[d] == '0 && pointer[d] == 2'd0;

        req_weight[WEIGHT_BITS*d +: WEIGHT_BITS]    <= WEIGHT_BITS'(view_full);
        req_partial[PARTIAL_BITS*d +: PARTIAL_BITS] <= (view_full == '0) ? PARTIAL_BITS'(view_pointer) : '0;
        req_aged[d] <= ((view_full != '0) || (view_pointer != 2'd0)) && !view_fresh && (aged[d] || age[d] >= timeout);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    int length;
    int cells;
    if (rst_n && reset_cycles == 3'd4) begin
      if (append_valid && !append_empty) begin
        assert (target_tail == tail[{append_dest, pointer[append_dest]}]) else $error("tile_voq: cell %0d linked behind a stale tail", append_slot);
      end

      if (take_valid) begin
        assert (take_count != '0) else $error("tile_voq: grant for flow %0d found no cell", take_flow);
        for (int p = 1; p < PLANES; p++) begin
          for (int q = 0; q < p; q++) begin
            if (COUNT_BITS'(p) < take_count) begin
              assert (take_cells[p] != take_cells[q]) else $error("tile_voq: cell %0d taken from two planes", take_cells[p]);
            end
          end
        end
      end

      // one cell: head equals tail; more: they differ
      cells = 0;
      for (int d = 0; d < PORTS; d++) begin
        cells = cells + PLANES * int'(full_stripes[d]) + int'(pointer[d]);
        for (int p = 0; p < PLANES; p++) begin
          length = int'(full_stripes[d]) + ((p < int'(pointer[d])) ? 1 : 0);
          if (length == 1) begin
            assert (head[PLANES*d+p] == tail[PLANES*d+p]) else $error("tile_voq: list %0d.%0d holds one cell but head and tail differ", d, p);
          end else if (length > 1) begin
            assert (head[PLANES*d+p] != tail[PLANES*d+p]) else $error("tile_voq: list %0d.%0d holds %0d cells but head equals tail", d, p, length);
          end
        end
      end
      assert (cells <= INGRESS_DEPTH) else $error("tile_voq: lists hold %0d cells, more than the depth", cells);
    end
  end

endmodule
