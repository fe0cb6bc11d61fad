// ============================================================================
// spine_count_fifo.sv  Stripe count FIFOs of one tile's two outputs
// ============================================================================
module spine_count_fifo
  import fab_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [TILE_PORTS-1:0]             push_valid,
  input  logic [TILE_PORTS*COUNT_BITS-1:0]  push_count,

  input  logic [TILE_PORTS-1:0]             pop,

  output logic [TILE_PORTS-1:0]             head_valid,
  output logic [TILE_PORTS*COUNT_BITS-1:0]  head_count
);

  // Assertions start after four cycles of reset, so a random start state is
  // never judged.
  logic [2:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (reset_cycles != 3'd4) begin
      reset_cycles <= rst_n ? 3'd0 : reset_cycles + 3'd1;
    end
  end

  localparam int REGION_BITS = QUEUE_ADDR - 1;
  localparam int STORED_BITS = $clog2(STRIPE_SLOTS + 1);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic [TILE_PORTS-1:0]  pop_q;
  logic [TILE_PORTS-1:0]  head_v;
  logic [COUNT_BITS-1:0]  head_c    [TILE_PORTS];
  logic [TILE_PORTS-1:0]  next_v;
  logic [COUNT_BITS-1:0]  next_c    [TILE_PORTS];
  logic [STORED_BITS-1:0] stored    [TILE_PORTS];
  logic [REGION_BITS-1:0] write_ptr [TILE_PORTS];
  logic [REGION_BITS-1:0] read_ptr  [TILE_PORTS];
  logic                   skid_valid;
  logic [COUNT_BITS-1:0]  skid_count;
  logic                   fill_valid;
  logic                   fill_port;

  logic [TILE_PORTS-1:0]  fill;
  logic [TILE_PORTS-1:0]  keep_v;
  logic [TILE_PORTS-1:0]  rest_v;
  logic [TILE_PORTS-1:0]  in_v;
  logic [COUNT_BITS-1:0]  in_c      [TILE_PORTS];
  logic [TILE_PORTS-1:0]  bypass;
  logic [TILE_PORTS-1:0]  to_macro;
  logic [TILE_PORTS-1:0]  write_port;
  logic [1:0]             held      [TILE_PORTS];
  logic [TILE_PORTS-1:0]  want;
  logic [TILE_PORTS-1:0]  read_port;

  logic                   write_enable;
  logic [QUEUE_ADDR-1:0]  write_addr;
  logic [63:0]            write_data;
  logic                   read_enable;
  logic [QUEUE_ADDR-1:0]  read_addr;
  logic [63:0]            read_data;

  // --------------------------------------------------------------------------
  // Push
  // --------------------------------------------------------------------------
  // A push goes straight into the head or next register when the output has
  // nothing in the macro and no word on its way back, and into the macro
  // otherwise. Output 0 wins the write port. A push of output 1 that loses
  // waits one cycle in the skid register, which is free again long before
  // output 1's next push a slot later.
  assign in_v[0] = push_valid[0];
  assign in_c[0] = push_count[COUNT_BITS-1:0];
  assign in_v[1] = skid_valid || push_valid[1];
  assign in_c[1] = skid_valid ? skid_count : push_count[COUNT_BITS +: COUNT_BITS];

  for (genvar o = 0; o < TILE_PORTS; o++) begin : g_push
    assign fill[o]     = fill_valid && (fill_port == 1'(o));
    assign keep_v[o]   = pop_q[o] ? next_v[o] : head_v[o];
    assign rest_v[o]   = next_v[o] && !pop_q[o];
    assign bypass[o]   = in_v[o] && (stored[o] == '0) && !fill[o] && !(keep_v[o] && rest_v[o]);
    assign to_macro[o] = in_v[o] && !bypass[o];
  end

  assign write_port[0] = to_macro[0];
  assign write_port[1] = to_macro[1] && !to_macro[0];

  assign write_enable = |to_macro;
  assign write_addr   = to_macro[0] ? {1'b0, write_ptr[0]} : {1'b1, write_ptr[1]};
  assign write_data   = 64'(to_macro[0] ? in_c[0] : in_c[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= to_macro[1] && to_macro[0];
    end
  end

  always_ff @(posedge clk) begin
    skid_count <= in_c[1];
  end

  // --------------------------------------------------------------------------
  // Refill
  // --------------------------------------------------------------------------
  // An output asks for a word while the macro holds one for it and its head
  // and next registers will have room when the word arrives. Output 0 wins a
  // tie. Pops of one output are at least four cycles apart and a refused read
  // goes out in the following cycle, so the word reaches the next register
  // before the next pop.
  for (genvar o = 0; o < TILE_PORTS; o++) begin : g_want
    assign held[o] = 2'(head_v[o]) + 2'(next_v[o]) + 2'(fill[o]) - 2'(pop_q[o]);
    assign want[o] = (stored[o] != '0) && !held[o][1];
  end

  assign read_port[0] = want[0];
  assign read_port[1] = want[1] && !want[0];
  assign read_enable  = |want;
  assign read_addr    = want[0] ? {1'b0, read_ptr[0]} : {1'b1, read_ptr[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_port  <= 1'b0;
    end else begin
      fill_valid <= read_enable;
      fill_port  <= !want[0];
    end
  end

  ram_2p_64x64 u_ram (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  // --------------------------------------------------------------------------
  // Head and next registers
  // --------------------------------------------------------------------------
  for (genvar o = 0; o < TILE_PORTS; o++) begin : g_queue
    logic [COUNT_BITS-1:0] keep_c;
    logic                  arrive_v;
    logic [COUNT_BITS-1:0] arrive_c;

    // shift on a pop, then place the arriving count in the first free register
    assign keep_c   = pop_q[o] ? next_c[o] : head_c[o];
    assign arrive_v = fill[o] || bypass[o];
    assign arrive_c = fill[o] ? read_data[COUNT_BITS-1:0] : in_c[o];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pop_q[o]     <= 1'b0;
        head_v[o]    <= 1'b0;
        head_c[o]    <= '0;
        next_v[o]    <= 1'b0;
        stored[o]    <= '0;
        write_ptr[o] <= '0;
        read_ptr[o]  <= '0;
      end else begin
        pop_q[o]  <= pop[o];
        head_v[o] <= keep_v[o] || arrive_v;
        head_c[o] <= keep_v[o] ? keep_c : arrive_c;
        next_v[o] <= rest_v[o] || (keep_v[o] && arrive_v);
        stored[o] <= stored[o] + write_port[o] - read_port[o];
        if (write_port[o]) begin
          write_ptr[o] <= write_ptr[o] + 1'b1;
        end
        if (read_port[o]) begin
          read_ptr[o] <= read_ptr[o] + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rest_v[o]) begin
        next_c[o] <= arrive_c;
      end
    end

    assign head_valid[o]                          = head_v[o];
    assign head_count[COUNT_BITS*o +: COUNT_BITS] = head_c[o];
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // An output never has more than STRIPE_SLOTS stripes in flight, so its
  // 32-word region cannot overflow.
  always_ff @(posedge clk) begin
    if (rst_n && reset_cycles == 3'd4) begin
      assert (!(push_valid[1] && skid_valid))
        else $error("spine_count_fifo: output 1 pushed again before its skid entry was written");
      for (int o = 0; o < TILE_PORTS; o++) begin
        assert (!pop_q[o] || head_v[o])
          else $error("spine_count_fifo: pop of an empty count FIFO");
        assert (!(pop_q[o] && !next_v[o] && !fill[o]) || stored[o] == '0)
          else $error("spine_count_fifo: next count not refilled before the pop");
        assert (!(keep_v[o] && rest_v[o] && fill[o]))
          else $error("spine_count_fifo: read word arrived with no free register");
        assert ((32'(head_v[o]) + 32'(next_v[o]) + 32'(fill[o]) + 32'(stored[o]) + 32'(o == 1 && skid_valid)) <= STRIPE_SLOTS)
          else $error("spine_count_fifo: more than STRIPE_SLOTS counts outstanding");
      end
    end
  end

endmodule
