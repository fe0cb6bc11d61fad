// ============================================================================
// spine_regs.sv  Register port, timeout and fabric counters
// ============================================================================
module spine_regs
  import fab_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        fab_ready,

  // register port
  input  logic                        reg_req,
  input  logic                        reg_we,
  input  logic [11:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,

  output logic [TIMEOUT_BITS-1:0]     cfg_timeout,

  // counter events
  input  logic                        slot_start,
  input  logic                        match_valid,
  input  logic [3:0]                  match_aged,
  input  logic [3:0]                  match_full,
  input  logic [3:0]                  match_partial,
  input  logic [PORTS-1:0]            cells_in_valid,
  input  logic [PORTS*COUNT_BITS-1:0] cells_in_count,
  input  logic [PORTS-1:0]            cells_out_valid,
  input  logic [PORTS*COUNT_BITS-1:0] cells_out_count
);

  // Assertions start after four cycles of reset, so a random start state is
  // never judged.
  logic [2:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (reset_cycles != 3'd4) begin
      reset_cycles <= rst_n ? 3'd0 : reset_cycles + 3'd1;
    end
  end

  localparam logic [31:0] ID_VALUE = 32'h4246_0001;

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_TIMEOUT       = 12'h004;
  localparam logic [11:0] ADDR_SLOTS         = 12'h010;
  localparam logic [11:0] ADDR_MATCH_AGED    = 12'h014;
  localparam logic [11:0] ADDR_MATCH_FULL    = 12'h018;
  localparam logic [11:0] ADDR_MATCH_PARTIAL = 12'h01C;
  localparam logic [11:0] ADDR_CELLS_IN      = 12'h100;
  localparam logic [11:0] ADDR_CELLS_OUT     = 12'h140;

  // counter numbering
  localparam int SLOTS_COUNTER     = 0;
  localparam int AGED_COUNTER      = 1;
  localparam int FULL_COUNTER      = 2;
  localparam int PARTIAL_COUNTER   = 3;
  localparam int CELLS_IN_COUNTER  = 4;
  localparam int CELLS_OUT_COUNTER = CELLS_IN_COUNTER + PORTS;
  localparam int COUNTERS          = CELLS_OUT_COUNTER + PORTS;

  function automatic logic [11:0] counter_address(input int k);
    if (k >= CELLS_OUT_COUNTER) begin
      counter_address = ADDR_CELLS_OUT + 12'(4 * (k - CELLS_OUT_COUNTER));
    end else if (k >= CELLS_IN_COUNTER) begin
      counter_address = ADDR_CELLS_IN + 12'(4 * (k - CELLS_IN_COUNTER));
    end else begin
      counter_address = ADDR_SLOTS + 12'(4 * k);
    end
  endfunction

  // ==========================================================================
  // Request register
  // ==========================================================================
  logic                    request;
  logic                    request_write;
  logic [11:0]             request_addr;
  logic [TIMEOUT_BITS-1:0] request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req && fab_ready;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= reg_we;
    request_addr  <= reg_addr;
    request_wdata <= reg_wdata[TIMEOUT_BITS-1:0];
  end

  // ==========================================================================
  // Timeout
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_timeout <= TIMEOUT_BITS'(TIMEOUT_RESET);
    end else if (request && request_write && request_addr == ADDR_TIMEOUT) begin
      if (request_wdata == '0) begin
        cfg_timeout <= TIMEOUT_BITS'(1);
      end else begin
        cfg_timeout <= request_wdata;
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  logic [COUNTERS-1:0]       counter_up;
  logic [COUNTERS-1:0][3:0]  counter_step;
  logic [COUNTERS-1:0][31:0] counter;

  always_comb begin
    counter_up[SLOTS_COUNTER]     = slot_start;
    counter_step[SLOTS_COUNTER]   = 4'd1;
    counter_up[AGED_COUNTER]      = match_valid;
    counter_step[AGED_COUNTER]    = match_aged;
    counter_up[FULL_COUNTER]      = match_valid;
    counter_step[FULL_COUNTER]    = match_full;
    counter_up[PARTIAL_COUNTER]   = match_valid;
    counter_step[PARTIAL_COUNTER] = match_partial;
    for (int p = 0; p < PORTS; p++) begin
      counter_up[CELLS_IN_COUNTER+p]    = cells_in_valid[p];
      counter_step[CELLS_IN_COUNTER+p]  = 4'(cells_in_count[COUNT_BITS*p +: COUNT_BITS]);
      counter_up[CELLS_OUT_COUNTER+p]   = cells_out_valid[p];
      counter_step[CELLS_OUT_COUNTER+p] = 4'(cells_out_count[COUNT_BITS*p +: COUNT_BITS]);
    end
  end

  // The step only enters the low four bits. The upper bits increment on
  // their carry, with one wide AND per bit instead of an adder carry chain.
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;
    logic [31:0] count_next;
    logic [4:0]  low_sum;

    assign counter[k] = count;
    assign low_sum    = {1'b0, count[3:0]} + {1'b0, counter_step[k]};

    assign count_next[3:0] = low_sum[3:0];
    assign count_next[4]   = count[4] ^ low_sum[4];
    for (genvar b = 5; b < 32; b++) begin : g_bit
      assign count_next[b] = count[b] ^ (low_sum[4] && (&count[b-1:4]));
    end

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (counter_up[k] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count_next;
      end
    end
  end

  // ==========================================================================
  // Read and acknowledge
  // ==========================================================================
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (request_addr == ADDR_ID) begin
      read_value = ID_VALUE;
    end
    if (request_addr == ADDR_TIMEOUT) begin
      read_value = 32'(cfg_timeout);
    end
    for (int k = 0; k < COUNTERS; k++) begin
      if (request_addr == counter_address(k)) begin
        read_value = counter[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= request;
      reg_rdata <= (request && !request_write) ? read_value : '0;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always @(posedge clk) begin
    if (rst_n && reset_cycles == 3'd4) begin
      assert (!(reg_req && request))
        else $error("regs: request while the previous one is still open");
      assert (cfg_timeout != '0)
        else $error("regs: timeout of zero");
    end
  end

endmodule
