// ============================================================================
// spine_tb.sv  Spine reset, register port, counters and link wiring
// ============================================================================
`timescale 1ns / 1ps

module spine_tb;
  import fab_pkg::*;

  localparam int TRAFFIC_SLOTS = 600;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          reg_req = 1'b0;
  logic          reg_we = 1'b0;
  logic [11:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          fab_ready;
  logic [3:0]    tile_rst_n;
  logic [3:0]    ready_early;
  logic          slot_start;
  logic [7:0]    cfg_timeout;
  logic [1023:0] link_out = '0;
  logic [1023:0] link_in;
  logic [255:0]  req_weight = '0;
  logic [63:0]   req_aged = '0;
  logic [127:0]  req_partial = '0;
  logic [7:0]    grant_valid;
  logic [23:0]   grant_port;
  logic [7:0]    served_valid = '0;
  logic [23:0]   served_count = '0;
  logic [7:0]    rx_start;
  logic [7:0]    cnt_valid;
  logic [23:0]   cnt_count;
  logic [7:0]    cnt_pop = '0;
  logic [7:0]    slot_release = '0;
  logic [3:0]    scan_out;

  fab_spine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'b0),
    .scan_out     (scan_out),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .fab_ready    (fab_ready),
    .tile_rst_n   (tile_rst_n),
    .ready_early  (ready_early),
    .slot_start   (slot_start),
    .cfg_timeout  (cfg_timeout),
    .link_out     (link_out),
    .link_in      (link_in),
    .req_weight   (req_weight),
    .req_aged     (req_aged),
    .req_partial  (req_partial),
    .grant_valid  (grant_valid),
    .grant_port   (grant_port),
    .served_valid (served_valid),
    .served_count (served_count),
    .rx_start     (rx_start),
    .cnt_valid    (cnt_valid),
    .cnt_count    (cnt_count),
    .cnt_pop      (cnt_pop),
    .slot_release (slot_release)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk) cycle++;

  // ==========================================================================
  // Register port
  // ==========================================================================
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    @(negedge clk);
    reg_req     = 1'b1;
    reg_we      = write;
    reg_addr    = addr;
    reg_wdata   = data;
    @(negedge clk);
    reg_req   = 1'b0;
    reg_we    = $urandom_range(0, 1);
    reg_addr  = 12'($urandom);
    reg_wdata = $urandom;
    if (reg_ack) fail("reg_ack one cycle after the request");
    @(negedge clk);
    if (!reg_ack) fail($sformatf("no reg_ack two cycles after the request to 0x%03x", addr));
    rdata       = reg_rdata;
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, addr, '0, value);
    if (value !== expected) fail($sformatf("read 0x%03x gave 0x%08x, expected 0x%08x", addr, value, expected));
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] value;
    access(1'b1, addr, data, value);
    if (value !== '0) fail($sformatf("write acknowledge to 0x%03x carried 0x%08x", addr, value));
  endtask

  // acknowledge exactly two cycles after an accepted request
  logic [1:0] accepted_history = '0;

  always @(negedge clk) begin
    #0.1;
    if (reg_ack !== accepted_history[1]) fail($sformatf("reg_ack %0b, accepted request two cycles before %0b", reg_ack, accepted_history[1]));
    if (!reg_ack && reg_rdata !== '0) fail($sformatf("reg_rdata 0x%08x without reg_ack", reg_rdata));
    if (scan_out !== '0) fail("scan_out not tied low");
    accepted_history = {accepted_history[0], reg_req && fab_ready};
    if (!rst_n) accepted_history = '0;
  end

  // ==========================================================================
  // Tile models
  // ==========================================================================
  bit          traffic = 0;
  int          slot_phase;
  int          grant_to   [8];
  int          served_for [8];
  int          pushed     [8][$];
  int          last_pop   [8];
  longint      release_at [8][$];
  longint      cells_in   [8];
  longint      cells_out  [8];
  longint      grants;
  longint      slots;
  int          link_checks;

  function automatic logic [31:0] link_tag(int g, int p, int when);
    return {8'hA5, 4'(g), 4'(p), 16'(when)};
  endfunction

  task automatic clear_models();
    for (int n = 0; n < 8; n++) begin
      grant_to[n]   = -1;
      served_for[n] = -1;
      pushed[n].delete();
      release_at[n].delete();
      last_pop[n]   = -100;
      cells_in[n]   = 0;
      cells_out[n]  = 0;
    end
    grants      = 0;
    slots       = 0;
  endtask

  // slot starts count from the release of the spine's own reset
  always @(negedge clk) begin
    if (dut.spine_rst_n && slot_start) slots++;
  end

  always @(negedge clk) begin
    if (fab_ready) begin
      slot_phase = int'(dut.phase);

      if (slot_start != (slot_phase == 0)) fail("slot_start out of phase 0");

      // link words of the slot before, one cycle through the station
      if (slot_phase >= 5 && slot_phase <= 9) begin
        for (int o = 0; o < 8; o++) begin
          for (int p = 0; p < 4; p++) begin
            logic [31:0] expected;
            expected = '0;
            for (int i = 0; i < 8; i++) begin
              if (grant_to[i] == o) expected = link_tag(i, p, cycle - 1);
            end
            if (link_in[128*o+32*p +: 32] !== expected) begin
              fail($sformatf("link_in output %0d plane %0d is 0x%08x, expected 0x%08x", o, p, link_in[128*o+32*p +: 32], expected));
            end
            link_checks++;
          end
        end
      end

      // grants
      if (slot_phase == PHASE_GRANT) begin
        for (int i = 0; i < 8; i++) begin
          grant_to[i] = grant_valid[i] ? int'(grant_port[3*i +: 3]) : -1;
          if (grant_valid[i]) grants++;
        end
      end else if (grant_valid != '0) begin
        fail("grant_valid outside phase 10");
      end

      for (int o = 0; o < 8; o++) begin
        bit expected;
        expected = 0;
        for (int i = 0; i < 8; i++) begin
          if (grant_to[i] == o) expected = 1;
        end
        if (rx_start[o] != (slot_phase == 0 && expected)) fail($sformatf("rx_start[%0d] in phase %0d", o, slot_phase));
      end

      // inputs of this cycle
      for (int g = 0; g < 8; g++) begin
        for (int p = 0; p < 4; p++) begin
          link_out[128*g+32*p +: 32] = link_tag(g, p, cycle);
        end
      end

      served_valid = '0;
      if (slot_phase == PHASE_SERVED) begin
        for (int i = 0; i < 8; i++) begin
          if (grant_to[i] >= 0) begin
            int count;
            count = $urandom_range(1, 4);
            served_valid[i]        = 1'b1;
            served_count[3*i +: 3] = 3'(count);
            cells_in[i] += count;
            pushed[grant_to[i]].push_back(count);
          end
        end
      end else begin
        served_count = 24'($urandom);
      end

      for (int i = 0; i < 8; i++) begin
        for (int d = 0; d < 8; d++) begin
          bit present;
          present = traffic && ($urandom_range(0, 3) == 0);
          req_weight[4*(8*i+d) +: 4] = present ? 4'($urandom_range(0, 3)) : 4'd0;
          req_aged[8*i+d]            = present && ($urandom_range(0, 3) == 0);
          req_partial[2*(8*i+d) +: 2] = present ? 2'($urandom_range(0, 3)) : 2'd0;
        end
      end

      // pops and releases
      cnt_pop      = '0;
      slot_release = '0;
      for (int o = 0; o < 8; o++) begin
        if (cnt_valid[o] && cycle - last_pop[o] >= 4 && $urandom_range(0, 2) == 0) begin
          int count;
          count = int'(cnt_count[3*o +: 3]);
          cnt_pop[o]  = 1'b1;
          last_pop[o] = cycle;
          cells_out[o] += count;
          if (pushed[o].size() == 0) begin
            fail($sformatf("pop of output %0d with nothing pushed", o));
          end else begin
            int head;
            head = pushed[o].pop_front();
            if (head != count) fail($sformatf("output %0d popped count %0d, pushed %0d", o, count, head));
          end
          release_at[o].push_back(cycle + 4 * count + $urandom_range(0, 12));
        end
        if (release_at[o].size() > 0 && release_at[o][0] <= cycle) begin
          void'(release_at[o].pop_front());
          slot_release[o] = 1'b1;
        end
      end
    end else begin
      cnt_pop      = '0;
      slot_release = '0;
      served_valid = '0;
    end
  end

  // ==========================================================================
  // Reset sequence
  // ==========================================================================
  // Assert rst_n off the clock edge, then count edges from its release to
  // the tile resets, ready_early and fab_ready.
  task automatic reset_and_check();
    int edges;
    int tile_edge;
    int early_edge;

    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    if (fab_ready) fail("fab_ready still high after the first edge in reset");
    if (ready_early != '0) fail("ready_early still high after the first edge in reset");
    if (tile_rst_n != '0) fail("tile reset not asserted at the first edge in reset");
    repeat ($urandom_range(3, 8)) @(posedge clk);
    clear_models();
    #0.2;
    rst_n = 1'b1;

    tile_edge  = -1;
    early_edge = -1;
    for (edges = 1; edges <= 12; edges++) begin
      @(posedge clk);
      #0.1;
      if (tile_edge < 0 && tile_rst_n == '1) tile_edge = edges;
      if (early_edge < 0 && ready_early == '1) early_edge = edges;
      if (fab_ready) break;
    end
    $display("reset release: tile rst_n at edge %0d, ready_early at edge %0d, fab_ready at edge %0d", tile_edge, early_edge, edges);
    if (edges > 12) fail("fab_ready not high within 12 cycles of the reset release");
    if (early_edge != edges - 1) fail("ready_early does not lead fab_ready by one cycle");
    if (tile_edge < 0 || tile_edge >= early_edge) fail("tiles not out of reset before ready_early");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0] value;
    longint      match_total;
    int          seed;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    clear_models();
    #3.2;
    reset_and_check();

    // ignored while fab_ready is low
    rst_n = 1'b0;
    @(negedge clk);
    reg_req  = 1'b1;
    reg_addr = 12'h000;
    @(negedge clk);
    reg_req  = 1'b0;
    repeat (4) @(negedge clk);
    reset_and_check();

    // first cycle with fab_ready high takes a request
    read_expect(12'h000, 32'h4246_0001);

    // timeout
    read_expect(12'h004, 32'd16);
    if (cfg_timeout != 8'd16) fail("cfg_timeout not at its reset value");
    write(12'h004, 32'h0000_0000);
    read_expect(12'h004, 32'd1);
    write(12'h004, 32'hFFFF_FF2A);
    read_expect(12'h004, 32'h2A);
    if (cfg_timeout != 8'h2A) fail("cfg_timeout does not follow TIMEOUT");

    // read-only and unmapped
    write(12'h000, 32'h1234_5678);
    read_expect(12'h000, 32'h4246_0001);
    write(12'h100, 32'h1234_5678);
    read_expect(12'h100, 32'h0);
    read_expect(12'h008, 32'h0);
    read_expect(12'h005, 32'h0);
    read_expect(12'h120, 32'h0);
    read_expect(12'h160, 32'h0);
    read_expect(12'hFFC, 32'h0);

    // traffic
    traffic = 1;
    repeat (16 * TRAFFIC_SLOTS) @(negedge clk);
    traffic = 0;
    repeat (16 * 40) @(negedge clk);

    for (int o = 0; o < 8; o++) begin
      if (pushed[o].size() != 0 || release_at[o].size() != 0) fail($sformatf("output %0d not drained", o));
    end

    // counters
    match_total = 0;
    access(1'b0, 12'h014, '0, value);
    match_total += value;
    access(1'b0, 12'h018, '0, value);
    match_total += value;
    access(1'b0, 12'h01C, '0, value);
    match_total += value;
    if (match_total != grants) fail($sformatf("MATCH counters sum to %0d, grants seen %0d", match_total, grants));
    for (int i = 0; i < 8; i++) read_expect(12'h100 + 12'(4 * i), 32'(cells_in[i]));
    for (int o = 0; o < 8; o++) read_expect(12'h140 + 12'(4 * o), 32'(cells_out[o]));
    access(1'b0, 12'h010, '0, value);
    if (value != 32'(slots)) fail($sformatf("SLOTS %0d, slot starts seen %0d", value, slots));

    // unaligned addresses are unmapped
    read_expect(12'h011, 32'h0);
    read_expect(12'h102, 32'h0);
    read_expect(12'h143, 32'h0);

    $display("grants %0d, slots %0d, link words checked %0d", grants, slots, link_checks);

    // reset in mid-traffic clears the counters and the timeout
    traffic = 1;
    repeat (16 * 20 + $urandom_range(0, 15)) @(negedge clk);
    traffic = 0;
    reset_and_check();
    read_expect(12'h014, 32'h0);
    read_expect(12'h100, 32'h0);
    read_expect(12'h004, 32'd16);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
