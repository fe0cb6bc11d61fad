// ============================================================================
// bargello_tb.sv  Self-checking top-level testbench
// ============================================================================
`timescale 1ns / 1ps

module bargello_tb;

  import bargello_tb_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int          READY_LIMIT   = 12;
  localparam logic [31:0] FABRIC_ID     = 32'h4246_0001;
  localparam logic [31:0] TIMEOUT_RESET = 32'd16;

  // register map
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_TIMEOUT       = 12'h004;
  localparam logic [11:0] ADDR_SLOTS         = 12'h010;
  localparam logic [11:0] ADDR_MATCH_AGED    = 12'h014;
  localparam logic [11:0] ADDR_MATCH_FULL    = 12'h018;
  localparam logic [11:0] ADDR_MATCH_PARTIAL = 12'h01C;
  localparam logic [11:0] ADDR_CELLS_IN      = 12'h100;
  localparam logic [11:0] ADDR_CELLS_OUT     = 12'h140;

  // ==========================================================================
  // Fabric ports
  // ==========================================================================
  logic                    clk;
  logic                    rst_n;
  logic                    fab_ready;

  logic [PORTS-1:0]        ing_valid;
  logic [PORTS-1:0]        ing_sop;
  logic [PORTS-1:0][127:0] ing_data;
  logic [PORTS-1:0]        ing_credit;

  logic [PORTS-1:0]        egr_valid;
  logic [PORTS-1:0]        egr_sop;
  logic [PORTS-1:0][127:0] egr_data;
  logic [PORTS-1:0]        egr_credit;

  logic                    reg_req;
  logic                    reg_we;
  logic [11:0]             reg_addr;
  logic [31:0]             reg_wdata;
  logic                    reg_ack;
  logic [31:0]             reg_rdata;

  logic                    scan_en;
  logic                    test_mode;
  logic [19:0]             scan_in;
  logic [19:0]             scan_out;

  bargello_fab dut (
    .ing0_valid    (ing_valid[0]),
    .ing0_sop      (ing_sop[0]),
    .ing0_data     (ing_data[0]),
    .ing0_credit   (ing_credit[0]),
    .ing1_valid    (ing_valid[1]),
    .ing1_sop      (ing_sop[1]),
    .ing1_data     (ing_data[1]),
    .ing1_credit   (ing_credit[1]),
    .ing2_valid    (ing_valid[2]),
    .ing2_sop      (ing_sop[2]),
    .ing2_data     (ing_data[2]),
    .ing2_credit   (ing_credit[2]),
    .ing3_valid    (ing_valid[3]),
    .ing3_sop      (ing_sop[3]),
    .ing3_data     (ing_data[3]),
    .ing3_credit   (ing_credit[3]),
    .ing4_valid    (ing_valid[4]),
    .ing4_sop      (ing_sop[4]),
    .ing4_data     (ing_data[4]),
    .ing4_credit   (ing_credit[4]),
    .ing5_valid    (ing_valid[5]),
    .ing5_sop      (ing_sop[5]),
    .ing5_data     (ing_data[5]),
    .ing5_credit   (ing_credit[5]),
    .ing6_valid    (ing_valid[6]),
    .ing6_sop      (ing_sop[6]),
    .ing6_data     (ing_data[6]),
    .ing6_credit   (ing_credit[6]),
    .ing7_valid    (ing_valid[7]),
    .ing7_sop      (ing_sop[7]),
    .ing7_data     (ing_data[7]),
    .ing7_credit   (ing_credit[7]),
    .egr0_valid    (egr_valid[0]),
    .egr0_sop      (egr_sop[0]),
    .egr0_data     (egr_data[0]),
    .egr0_credit   (egr_credit[0]),
    .egr1_valid    (egr_valid[1]),
    .egr1_sop      (egr_sop[1]),
    .egr1_data     (egr_data[1]),
    .egr1_credit   (egr_credit[1]),
    .egr2_valid    (egr_valid[2]),
    .egr2_sop      (egr_sop[2]),
    .egr2_data     (egr_data[2]),
    .egr2_credit   (egr_credit[2]),
    .egr3_valid    (egr_valid[3]),
    .egr3_sop      (egr_sop[3]),
    .egr3_data     (egr_data[3]),
    .egr3_credit   (egr_credit[3]),
    .egr4_valid    (egr_valid[4]),
    .egr4_sop      (egr_sop[4]),
    .egr4_data     (egr_data[4]),
    .egr4_credit   (egr_credit[4]),
    .egr5_valid    (egr_valid[5]),
    .egr5_sop      (egr_sop[5]),
    .egr5_data     (egr_data[5]),
    .egr5_credit   (egr_credit[5]),
    .egr6_valid    (egr_valid[6]),
    .egr6_sop      (egr_sop[6]),
    .egr6_data     (egr_data[6]),
    .egr6_credit   (egr_credit[6]),
    .egr7_valid    (egr_valid[7]),
    .egr7_sop      (egr_sop[7]),
    .egr7_data     (egr_data[7]),
    .egr7_credit   (egr_credit[7]),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk           (clk),
    .rst_n         (rst_n),
    .fab_ready     (fab_ready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================
  // clk stops low while clock_held is set and restarts on the same grid
  real period_ns;
  bit  clock_held;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (clk || !clock_held) begin
        clk = ~clk;
      end
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================
  int          cycle;
  int          cycle_limit;
  bit          armed;
  bit          checking;
  bit          ready;
  bit          ready_before;
  int          ready_rise_cycle;
  int          reset_fall_cycle;
  int          progress_bound;
  bit          progress_reported [PORTS];
  bit          bus_noise;
  event        cycle_done;

  scoreboard   board;
  ingress_peer ingress [PORTS];
  egress_peer  egress  [PORTS];
  match_model  model;

  // slot trials
  typedef int              queue_t [$];
  bit                      stripes_in_turn;
  int                      timeout_now;
  bit [ROTATION_SLOTS-1:0] offsets_left;
  int                      trials_run;
  int                      release_group = -1;
  int                      release_slots;
  int                      ready_slots;
  bit                      spread_cells;
  int                      spread_rank [PORTS][PORTS];
  int                      spread_start;
  bit                      hold_for_urgent;

  // register port
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    bit          while_down;
  } reg_command_t;

  reg_command_t reg_commands  [$];
  logic [31:0]  reg_results   [$];
  int           reg_issued_at [$];
  int           reg_submitted;
  int           reg_finished;
  int           reg_last_issue;
  int           reg_due;
  bit           reg_taken_last;
  bit           reg_taken_earlier;

  function automatic void fail(string text);
    bench_log::fail(text);
  endfunction

  function automatic cell_t offer(int source, int destination, int release_cycle);
    cell_t cell_bits;
    cell_bits = cell_tools::make(source, destination);
    ingress[source].offer(cell_bits, release_cycle);
    return cell_bits;
  endfunction

  function automatic void offer_cells(int source, int destination, int count, int release_cycle);
    for (int k = 0; k < count; k++) begin
      void'(offer(source, destination, release_cycle));
    end
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================
  // The acknowledge is due exactly two cycles after a request taken while
  // fab_ready is high, and reg_rdata is zero in every other cycle.
  function automatic void watch_registers();
    bit expected;
    expected = reg_taken_earlier && ready;
    if (checking) begin
      if (reg_ack != expected) begin
        fail($sformatf("reg_ack is %0d, expected %0d (request two cycles earlier: %0d, fab_ready %0d)",
                       reg_ack, expected, reg_taken_earlier, ready));
      end
      if (!reg_ack && reg_rdata != '0) begin
        fail($sformatf("reg_rdata is %08h without reg_ack", reg_rdata));
      end
    end
    if (reg_due == cycle) begin
      reg_results.push_back(reg_rdata);
      reg_finished++;
      reg_due = -1;
    end
  endfunction

  function automatic void drive_registers();
    reg_command_t command;
    reg_req   = 1'b0;
    reg_we    = bus_noise ? cell_tools::chance(50) : 1'b0;
    reg_addr  = bus_noise ? 12'($urandom()) : '0;
    reg_wdata = bus_noise ? $urandom() : '0;
    if (armed && reg_commands.size() != 0 && cycle >= reg_last_issue + 2) begin
      command = reg_commands[0];
      if (command.while_down ? !ready : ready) begin
        void'(reg_commands.pop_front());
        reg_req        = 1'b1;
        reg_we         = command.write;
        reg_addr       = command.addr;
        reg_wdata      = command.write ? command.wdata : reg_wdata;
        reg_last_issue = cycle;
        reg_due        = cycle + 2;
        reg_issued_at.push_back(cycle);
      end
    end
    reg_taken_earlier = reg_taken_last;
    reg_taken_last = reg_req && ready;
  endfunction

  // ==========================================================================
  // Reset and progress
  // ==========================================================================
  // rst_n is timed against the rising edges of clk, which go on counting
  // while the cycle process waits on a stopped clock. A reset stays open
  // from the fall of rst_n until fab_ready rises.
  int edges;
  int fall_edge;
  int rise_edge;
  bit reset_open;
  bit reset_risen;
  bit ready_late_reported;
  int ready_edges_last;
  int ready_edges_worst;

  always @(posedge clk) begin
    edges++;
  end

  always @(negedge rst_n) begin
    fall_edge           = edges;
    reset_open          = 1'b1;
    reset_risen         = 1'b0;
    ready_late_reported = 1'b0;
  end

  always @(posedge rst_n) begin
    rise_edge   = edges;
    reset_risen = reset_open;
  end

  always @(posedge fab_ready) begin
    if (reset_open && checking) begin
      if (!reset_risen) begin
        fail("fab_ready rose while rst_n is low");
      end else begin
        ready_edges_last = edges - rise_edge;
        if (ready_edges_last > ready_edges_worst) begin
          ready_edges_worst = ready_edges_last;
        end
        if (ready_edges_last > READY_LIMIT) begin
          fail($sformatf("fab_ready rose %0d rising edges of clk after rst_n rose", ready_edges_last));
        end
      end
    end
    reset_open = 1'b0;
  end

  // the first two cycles after the first rising edge after rst_n fell
  function automatic bit reset_tail();
    return edges - fall_edge >= 1 && edges - fall_edge <= 2;
  endfunction

  function automatic void watch_ready();
    if (checking && reset_open && ready && edges > fall_edge) begin
      fail("fab_ready high after the first rising edge of clk after rst_n fell");
    end
    if (checking && reset_open && reset_risen && !ready && !ready_late_reported
        && edges - rise_edge > READY_LIMIT) begin
      fail($sformatf("fab_ready still low %0d rising edges of clk after rst_n rose", edges - rise_edge));
      ready_late_reported = 1'b1;
    end
    if (ready && !ready_before) begin
      ready_rise_cycle = cycle;
    end
    if (!ready && ready_before) begin
      board.forget();
    end
  endfunction

  function automatic void watch_progress();
    if (progress_bound <= 0) begin
      return;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (!progress_reported[p] && board.outstanding_in[p] > 0 && cycle - board.last_progress[p] > progress_bound) begin
        fail($sformatf("input %0d: no cell delivered for %0d cycles with %0d waiting",
                       p, cycle - board.last_progress[p], board.outstanding_in[p]));
        progress_reported[p] = 1'b1;
      end
      if (!progress_reported[p] && ingress[p].stall_run > progress_bound) begin
        fail($sformatf("input %0d: stalled for %0d cycles", p, ingress[p].stall_run));
        progress_reported[p] = 1'b1;
      end
    end
  endfunction

  // ==========================================================================
  // Cycle process
  // ==========================================================================
  // Everything is sampled and driven at the falling edge, so the fabric sees
  // each input for a whole cycle and the bench reads settled outputs in RTL
  // and in zero-delay netlists alike.
  always @(negedge clk) begin
    logic  valid;
    logic  sop;
    beat_t data;
    cycle++;
    bench_log::cycle = cycle;
    ready = fab_ready;
    if (armed) begin
      watch_ready();
      if (checking) begin
        for (int p = 0; p < PORTS; p++) begin
          egress[p].watch(ready, reset_tail(), egr_valid[p], egr_sop[p], egr_data[p]);
        end
        watch_progress();
      end
      watch_registers();
    end
    for (int p = 0; p < PORTS; p++) begin
      ingress[p].step(armed, ready, checking, ready && !ready_before, reset_tail(), ing_credit[p], valid, sop, data);
      ing_valid[p]  = valid;
      ing_sop[p]    = sop;
      ing_data[p]   = data;
      egr_credit[p] = egress[p].drive(armed, ready);
    end
    drive_registers();
    ready_before = ready;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      bench_log::finish_fail();
    end
    -> cycle_done;
  end

  // ==========================================================================
  // Bench tasks
  // ==========================================================================
  task automatic tick(int count = 1);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_until(int target);
    while (cycle < target) begin
      tick();
    end
  endtask

  function automatic bit peers_busy();
    for (int p = 0; p < PORTS; p++) begin
      if (ingress[p].busy()) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void clear_stalls();
    for (int p = 0; p < PORTS; p++) begin
      ingress[p].clear_stalls();
    end
  endfunction

  function automatic int total_stalls();
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      total += ingress[p].stalls;
    end
    return total;
  endfunction

  task automatic drain(int limit);
    int start;
    start = cycle;
    while ((board.outstanding != 0 || peers_busy()) && cycle - start < limit) begin
      tick();
    end
    if (board.outstanding != 0) begin
      board.report_missing(4);
    end
    for (int p = 0; p < PORTS; p++) begin
      if (ingress[p].queue.size() != 0) begin
        fail($sformatf("input %0d: %0d cells never sent, %0d credits held",
                       p, ingress[p].queue.size(), ingress[p].credits));
      end
    end
  endtask

  // uniform random destinations, one cell every spacing cycles on each port
  task automatic uniform_traffic(int stop, int spacing);
    int next_time [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      next_time[p] = cycle + 1 + $urandom_range(spacing - 1);
    end
    while (cycle < stop) begin
      for (int p = 0; p < PORTS; p++) begin
        while (next_time[p] <= cycle + 1) begin
          void'(offer(p, $urandom_range(PORTS - 1), next_time[p]));
          next_time[p] += spacing;
        end
      end
      tick();
    end
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================
  function automatic int reg_submit(bit write, logic [11:0] addr, logic [31:0] wdata, bit while_down = 1'b0);
    reg_command_t command;
    command.write      = write;
    command.addr       = addr;
    command.wdata      = wdata;
    command.while_down = while_down;
    reg_commands.push_back(command);
    reg_submitted++;
    return reg_submitted - 1;
  endfunction

  task automatic reg_wait(int id);
    while (reg_finished <= id) begin
      tick();
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    int id;
    id = reg_submit(1'b0, addr, '0);
    reg_wait(id);
    data = reg_results[id];
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    int id;
    id = reg_submit(1'b1, addr, data);
    reg_wait(id);
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data != expected) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data, expected));
    end
  endtask

  task automatic check_counters();
    int id_in  [PORTS];
    int id_out [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      id_in[p]  = reg_submit(1'b0, ADDR_CELLS_IN + 12'(4 * p), '0);
      id_out[p] = reg_submit(1'b0, ADDR_CELLS_OUT + 12'(4 * p), '0);
    end
    reg_wait(reg_submitted - 1);
    for (int p = 0; p < PORTS; p++) begin
      if (reg_results[id_in[p]] != board.accepted_in[p]) begin
        fail($sformatf("CELLS_IN[%0d] reads %0d, %0d cells accepted since reset",
                       p, reg_results[id_in[p]], board.accepted_in[p]));
      end
      if (reg_results[id_out[p]] != board.delivered_out[p]) begin
        fail($sformatf("CELLS_OUT[%0d] reads %0d, %0d cells delivered since reset",
                       p, reg_results[id_out[p]], board.delivered_out[p]));
      end
    end
  endtask

  // ==========================================================================
  // Slot grid and served counts
  // ==========================================================================
  // The first cycle with fab_ready high is phase 3 of slot 0, and a cell
  // whose first ingress beat is in cycle c is appended to its flow in cycle
  // c + 5.
  localparam int APPEND_DELAY = 5;

  function automatic int slot_phase(int at);
    return ((at - ready_rise_cycle + 3) % SLOT_CYCLES + SLOT_CYCLES) % SLOT_CYCLES;
  endfunction

  // slot 0 starts three cycles before fab_ready rises
  function automatic int slot_number(int at);
    return (at - ready_rise_cycle + 3) / SLOT_CYCLES;
  endfunction

  function automatic int slot_start_cycle(int slot);
    return ready_rise_cycle - 3 + SLOT_CYCLES * slot;
  endfunction

  function automatic int next_slot_start(int margin);
    int at;
    at = cycle + margin;
    while (slot_phase(at) != 0) begin
      at++;
    end
    return at;
  endfunction

  // CELLS_IN[i] steps by served_count at every take of input i, and two
  // takes of one input are a slot apart, so polling it every few cycles
  // gives each take's count.
  bit served_watch;
  int served_watchers;
  int served_steps  [PORTS][$];
  int served_cycles [PORTS][$];

  task automatic watch_served(int source);
    int          id;
    logic [31:0] last;
    served_watchers++;
    served_steps[source].delete();
    served_cycles[source].delete();
    reg_read(ADDR_CELLS_IN + 12'(4 * source), last);
    while (served_watch) begin
      id = reg_submit(1'b0, ADDR_CELLS_IN + 12'(4 * source), '0);
      reg_wait(id);
      if (reg_results[id] != last) begin
        served_steps[source].push_back(int'(reg_results[id] - last));
        served_cycles[source].push_back(reg_issued_at[id]);
        last = reg_results[id];
      end
    end
    served_watchers--;
  endtask

  task automatic start_served(queue_t sources);
    served_watch = 1'b1;
    foreach (sources[k]) begin
      fork
        automatic int source = sources[k];
        watch_served(source);
      join_none
    end
    tick(8);
  endtask

  task automatic stop_served();
    served_watch = 1'b0;
    while (served_watchers != 0) begin
      tick();
    end
  endtask

  function automatic string step_list(int source);
    return (served_steps[source].size() == 0) ? " none" : stripe_counts(served_steps[source]);
  endfunction

  function automatic void expect_served(int source, queue_t expected, string what);
    if (!same_list(served_steps[source], expected)) begin
      fail($sformatf("%s: CELLS_IN[%0d] stepped by%s, expected served counts%s",
                     what, source, step_list(source), stripe_counts(expected)));
    end
  endfunction

  function automatic bit same_list(queue_t first, queue_t second);
    if (first.size() != second.size()) begin
      return 1'b0;
    end
    foreach (first[k]) begin
      if (first[k] != second[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string stripe_counts(queue_t counts);
    string text;
    text = "";
    foreach (counts[k]) begin
      text = {text, $sformatf(" %0d", counts[k])};
    end
    return text;
  endfunction

  // ==========================================================================
  // Egress credit control
  // ==========================================================================
  // Filler cells spend what the fabric holds, and every later return is
  // kept, so the output holds no credit until give_credits.
  task automatic withhold_credits(int port, int source);
    int start;
    egress[port].hold_returns = 1'b1;
    start = cycle;
    while ((egress[port].owed != 0 || egress[port].due.size() != 0) && cycle - start < 200) begin
      tick();
    end
    offer_cells(source, port, egress[port].held, cycle + 1);
    drain(2000);
    if (egress[port].held != 0 || egress[port].owed != 0) begin
      fail($sformatf("bench: output %0d still holds %0d credits after the fillers", port, egress[port].held));
    end
  endtask

  function automatic void give_credits(int port, int count);
    egress[port].gap   = 0;
    egress[port].owed += count;
  endfunction

  // The last count cells at an output left in consecutive cycles, with no
  // idle cycle between cells or stripes.
  function automatic void expect_back_to_back(int port, int count, string what);
    int last;
    last = board.cycle_log[port].size() - 1;
    if (last + 1 < count) begin
      fail($sformatf("%s: output %0d delivered %0d cells, expected %0d", what, port, last + 1, count));
      return;
    end
    for (int k = last - count + 2; k <= last; k++) begin
      if (board.cycle_log[port][k] != board.cycle_log[port][k - 1] + 4) begin
        fail($sformatf("%s: output %0d started a cell of input %0d in cycle %0d, %0d cycles after the one before, with credits held and every stripe arrived",
                       what, port, board.source_log[port][k], board.cycle_log[port][k],
                       board.cycle_log[port][k] - board.cycle_log[port][k - 1]));
        return;
      end
    end
  endfunction

  function automatic void start_log();
    for (int p = 0; p < PORTS; p++) begin
      board.source_log[p].delete();
      board.cycle_log[p].delete();
    end
    board.record_sources = 1'b1;
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================
  // rst_n moves late in a cycle, away from both clock edges.
  task automatic assert_reset();
    tick();
    #(period_ns * 0.3);
    rst_n            = 1'b0;
    reset_fall_cycle = cycle;
  endtask

  task automatic release_reset();
    tick();
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int start;
    start = cycle;
    while (!ready) begin
      if (cycle - start > 4 * READY_LIMIT) begin
        fail("fab_ready never rose after reset");
        bench_log::finish_fail();
      end
      tick();
    end
  endtask

  // Outputs are judged only once reset has acted, since netlist runs start
  // from random state.
  task automatic power_up();
    tick(2);
    assert_reset();
    tick(3);
    armed = 1'b1;
    board.forget();
    tick(5);
    checking = 1'b1;
    void'(reg_submit(1'b0, ADDR_ID, '0, 1'b1));
    tick(12);
    release_reset();
    wait_ready();
    tick(2);
  endtask

  // The reset run starts with clk held low. rst_n is released, pulsed low
  // and released again before the first edge, so only the synchronizer's
  // asynchronous clear sees the reset.
  task automatic power_up_held(real width_ns);
    clock_held = 1'b1;
    #(period_ns);
    rst_n = 1'b0;
    #(3.0 * period_ns);
    rst_n = 1'b1;
    #(2.0 * period_ns);
    rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
    #(2.0 * period_ns);
    armed = 1'b1;
    board.forget();
    clock_held = 1'b0;
    tick(3);
    checking = 1'b1;
    wait_ready();
    tick(2);
  endtask

  task automatic finish_run(int limit);
    logic [31:0] matched;
    for (int p = 0; p < PORTS; p++) begin
      egress[p].release_kept(0);
    end
    drain(limit);
    tick(80);
    for (int p = 0; p < PORTS; p++) begin
      if (ingress[p].credits != INGRESS_DEPTH) begin
        fail($sformatf("input %0d holds %0d credits with the fabric empty, expected %0d",
                       p, ingress[p].credits, INGRESS_DEPTH));
      end
    end
    check_counters();
    read_match(matched);
    $display("FIGURE cycles %0d", cycle);
    if (bench_log::errors != 0 || bench_log::finished) begin
      bench_log::finish_fail();
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // ==========================================================================
  // Workload at 90% of line rate
  // ==========================================================================
  task automatic test_workload();
    int  stalls;
    real gbps;
    board.window_start = cycle + 2001;
    board.window_end   = board.window_start + 10000;
    clear_stalls();
    uniform_traffic(board.window_end, 5);
    drain(3000);
    stalls = total_stalls();
    gbps   = real'(board.window_cells) * PAYLOAD_BYTES * 8.0
             / (real'(board.window_end - board.window_start) * period_ns);
    $display("workload: %0d cells delivered in a window of %0d cycles, longest wait %0d cycles",
             board.window_cells, board.window_end - board.window_start, board.wait_longest);
    $display("FIGURE throughput_gbps %.1f", gbps);
    $display("FIGURE ingress_stall_cycles %0d", stalls);
  endtask

  // ==========================================================================
  // Stripe latency at every slot phase
  // ==========================================================================
  // Trials are 161 cycles apart, so each starts one slot phase later than the
  // one before, into a fabric that is empty again.
  task automatic test_latency();
    cell_t cells [4];
    int    start;
    int    source;
    int    destination;
    int    latency;
    int    last_latency;
    int    worst;
    int    worst_last;
    board.keep_times = 1'b1;
    worst            = -1000;
    worst_last       = -1000;
    start            = cycle + 16;
    for (int k = 0; k < 16; k++) begin
      source      = k % PORTS;
      destination = (3 * k + 5) % PORTS;
      wait_until(start - 1);
      if (board.outstanding != 0) begin
        fail($sformatf("latency trial %0d: fabric not empty at the start", k));
      end
      for (int c = 0; c < 4; c++) begin
        cells[c] = offer(source, destination, start);
      end
      while (!board.start_cycle_of.exists(cell_tools::tag_of(cells[3])) && cycle < start + 150) begin
        tick();
      end
      if (!board.start_cycle_of.exists(cell_tools::tag_of(cells[3]))) begin
        fail($sformatf("latency trial %0d: stripe not delivered within 150 cycles", k));
      end else begin
        latency      = board.start_cycle_of[cell_tools::tag_of(cells[0])]
                       - board.accept_cycle_of[cell_tools::tag_of(cells[3])];
        last_latency = board.start_cycle_of[cell_tools::tag_of(cells[3])]
                       - board.accept_cycle_of[cell_tools::tag_of(cells[3])];
        $display("latency trial %2d: input %0d to output %0d, last ingress beat in cycle %0d, first egress beat %0d cycles later, last cell %0d",
                 k, source, destination, board.accept_cycle_of[cell_tools::tag_of(cells[3])], latency, last_latency);
        if (latency > worst) begin
          worst = latency;
        end
        if (last_latency > worst_last) begin
          worst_last = last_latency;
        end
      end
      start += 161;
    end
    $display("FIGURE stripe_latency_cycles %0d", worst);
    $display("FIGURE stripe_last_cell_cycles %0d", worst_last);
  endtask

  // ==========================================================================
  // Reset in mid-traffic
  // ==========================================================================
  // Each output holds the four credits of the first four cycles with
  // fab_ready high and has five cells queued, so exactly four must leave.
  task automatic check_first_credits(string when);
    int start;
    bit waiting;
    start   = cycle;
    waiting = 1'b1;
    while (waiting && cycle - start < 1000) begin
      waiting = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (board.delivered_out[p] < 4) begin
          waiting = 1'b1;
        end
      end
      tick();
    end
    tick(300);
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 4; k++) begin
        if (egress[p].pulse_log.size() <= k || egress[p].pulse_log[k] != ready_rise_cycle + k) begin
          fail($sformatf("bench: output %0d credit pulse %0d not in cycle %0d", p, k, ready_rise_cycle + k));
        end
      end
      if (board.delivered_out[p] != 4) begin
        fail($sformatf("output %0d: %0d cells delivered on the four credits of the first four cycles after %s",
                       p, board.delivered_out[p], when));
      end
    end
  endtask

  task automatic test_reset();
    int  id_timeout;
    int  id_slots;
    real widths [$];

    check_clean_start("power-up");

    // credits right after the first rise of fab_ready
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 5; k++) begin
        void'(offer(p, (p + k) % PORTS, cycle + 1));
      end
    end
    check_first_credits("power-up");

    // the egress peers' small pools and slow returns fill the fabric
    for (int p = 0; p < PORTS; p++) begin
      egress[p].kept         = 0;
      egress[p].hold_returns = 1'b0;
      egress[p].pool         = 3;
      egress[p].owed        += 3;
    end
    reg_write(ADDR_TIMEOUT, 32'd5);
    reg_expect(ADDR_TIMEOUT, 32'd5, "TIMEOUT before reset");
    uniform_traffic(cycle + 1500, 5);

    // reset while the peers, which are not reset, push junk
    for (int p = 0; p < PORTS; p++) begin
      ingress[p].clear_queue();
      ingress[p].junk_while_down = 1'b1;
      egress[p].junk_while_down  = 1'b1;
    end
    assert_reset();
    $display("reset: rst_n falls late in cycle %0d with %0d cells inside the fabric", reset_fall_cycle, board.outstanding);
    void'(reg_submit(1'b0, ADDR_ID, '0, 1'b1));
    tick(4);
    if (board.outstanding != 0) begin
      fail("bench: scoreboard not cleared when fab_ready fell");
    end

    // After reset each output gets four credits, one in each of the first
    // four cycles with fab_ready high, and five cells, so the fifth must wait.
    for (int p = 0; p < PORTS; p++) begin
      egress[p].pool         = 4;
      egress[p].delay        = 4;
      egress[p].hold_returns = 1'b1;
      for (int k = 0; k < 5; k++) begin
        void'(offer(p, (p + k) % PORTS, cycle + 1));
      end
    end
    id_timeout = reg_submit(1'b0, ADDR_TIMEOUT, '0);
    id_slots   = reg_submit(1'b0, ADDR_SLOTS, '0);
    tick(16);
    release_reset();
    wait_ready();
    for (int p = 0; p < PORTS; p++) begin
      ingress[p].junk_while_down = 1'b0;
      egress[p].junk_while_down  = 1'b0;
    end
    reg_wait(id_slots);

    // first access and first credits
    if (reg_issued_at[id_timeout] != ready_rise_cycle) begin
      fail($sformatf("bench: first register request in cycle %0d, fab_ready rose in %0d",
                     reg_issued_at[id_timeout], ready_rise_cycle));
    end
    if (reg_results[id_timeout] != TIMEOUT_RESET) begin
      fail($sformatf("TIMEOUT reads %0d in the first cycle after reset, expected %0d",
                     reg_results[id_timeout], TIMEOUT_RESET));
    end
    if (reg_results[id_slots] > 2) begin
      fail($sformatf("SLOTS reads %0d two cycles after reset", reg_results[id_slots]));
    end
    check_first_credits("the reset");

    // normal credit loop and traffic after reset
    for (int p = 0; p < PORTS; p++) begin
      egress[p].release_kept(12);
      egress[p].pool = 16;
    end
    uniform_traffic(cycle + 1500, 5);

    // One-cycle pulses of rst_n in every slot phase, with stripes crossing
    // to every output. The cells after each pulse must arrive intact.
    for (int phase = 0; phase < SLOT_CYCLES; phase++) begin
      uniform_traffic(cycle + 300, 5);
      for (int p = 0; p < PORTS; p++) begin
        ingress[p].clear_queue();
      end
      while (slot_phase(cycle + 1) != phase) begin
        tick();
      end
      assert_reset();
      release_reset();
      wait_ready();
      uniform_traffic(cycle + 300, 5);
      drain(2000);
    end

    // pulses that no rising edge samples, then every output at its mask
    for (int phase = 0; phase < SLOT_CYCLES; phase++) begin
      unsampled_pulse_trial(phase);
    end

    // pulses while clk is stopped in traffic
    widths = '{0.5, 0.8, 1.5, 3.0, 5.0, 9.0, 14.0, 20.0};
    foreach (widths[k]) begin
      stopped_clock_trial(2 * k + 1, widths[k]);
    end
    $display("reset: fab_ready rose %0d rising edges of clk after rst_n rose, at most", ready_edges_worst);
    $display("FIGURE ready_rise_edges %0d", ready_edges_worst);
  endtask

  // Right after fab_ready rises and before any cell, every register holds
  // its reset value and every counter is zero. A read of SLOTS requested in
  // slot n returns n + 1.
  task automatic check_clean_start(string what);
    logic [11:0] addresses [$];
    logic [31:0] expected  [$];
    int          first;
    logic [31:0] value;

    addresses = '{ADDR_ID, ADDR_TIMEOUT, ADDR_SLOTS, ADDR_MATCH_AGED, ADDR_MATCH_FULL, ADDR_MATCH_PARTIAL};
    expected  = '{FABRIC_ID, TIMEOUT_RESET, 32'd0, 32'd0, 32'd0, 32'd0};
    for (int p = 0; p < PORTS; p++) begin
      addresses.push_back(ADDR_CELLS_IN + 12'(4 * p));
      addresses.push_back(ADDR_CELLS_OUT + 12'(4 * p));
      expected.push_back(32'd0);
      expected.push_back(32'd0);
    end
    first = reg_submitted;
    foreach (addresses[k]) begin
      void'(reg_submit(1'b0, addresses[k], '0));
    end
    reg_wait(reg_submitted - 1);
    if (board.accepted_in.sum() != 0) begin
      fail($sformatf("bench: %s, cells sent before the registers were read", what));
    end
    foreach (addresses[k]) begin
      value = (addresses[k] == ADDR_SLOTS) ? 32'(slot_number(reg_issued_at[first + k]) + 1) : expected[k];
      if (reg_results[first + k] != value) begin
        fail($sformatf("%s: register %03h reads %0d before any cell, expected %0d",
                       what, addresses[k], reg_results[first + k], value));
      end
    end
  endtask

  // With the fabric drained, every input holds all its ingress credits and
  // the cell counters agree with the cells seen since the reset.
  task automatic check_drained(string what);
    tick(80);
    for (int p = 0; p < PORTS; p++) begin
      if (ingress[p].credits != INGRESS_DEPTH) begin
        fail($sformatf("%s: input %0d holds %0d credits with the fabric empty, expected %0d",
                       what, p, ingress[p].credits, INGRESS_DEPTH));
      end
    end
    check_counters();
  endtask

  // After a reset every output holds its egress credits for 1,200 cycles of
  // traffic at 20% load, so each stands at four stripes in flight, and then
  // the fabric is drained. A stripe count left over from before the reset
  // shows as a fifth stripe written over a held one or as a mask that never
  // lifts.
  task automatic hold_and_drain(string what);
    check_clean_start(what);
    for (int p = 0; p < PORTS; p++) begin
      egress[p].hold_returns = 1'b1;
    end
    uniform_traffic(cycle + 1200, 20);
    for (int p = 0; p < PORTS; p++) begin
      egress[p].release_kept(0);
    end
    drain(3000);
    check_drained(what);
    $display("%s: fab_ready rose %0d rising edges of clk after rst_n rose", what, ready_edges_last);
  endtask

  // rst_n falls 3% to 46.5% of a cycle after a rising edge of clk and rises
  // again before the next, so no edge sees it low. Traffic at 20% load goes
  // on up to the pulse.
  task automatic unsampled_pulse_trial(int phase);
    real   fall_part;
    real   width_part;
    string what;

    fall_part  = 0.001 * (30 + 29 * phase);
    width_part = 0.96 - fall_part - 0.1 * (phase % 4);
    what       = $sformatf("reset pulse of %0d ps, %0d ps after the rising edge of phase %0d",
                           int'(1000.0 * width_part * period_ns), int'(1000.0 * fall_part * period_ns), phase);
    reg_write(ADDR_TIMEOUT, 32'd5);
    uniform_traffic(cycle + 200, 20);
    for (int p = 0; p < PORTS; p++) begin
      ingress[p].clear_queue();
    end
    while (slot_phase(cycle + 1) != phase) begin
      tick();
    end
    @(posedge clk);
    #(fall_part * period_ns);
    rst_n            = 1'b0;
    reset_fall_cycle = cycle;
    #(width_part * period_ns);
    rst_n = 1'b1;
    wait_ready();
    hold_and_drain(what);
  endtask

  // clk stops low in traffic at 90% load, rst_n pulses low while it is
  // stopped, and clk restarts two cycles later
  task automatic stopped_clock_trial(int phase, real width_ns);
    string what;

    what = $sformatf("reset pulse of %.1f ns with clk stopped after phase %0d", width_ns, phase);
    reg_write(ADDR_TIMEOUT, 32'd5);
    uniform_traffic(cycle + 300, 5);
    for (int p = 0; p < PORTS; p++) begin
      ingress[p].clear_queue();
    end
    while (slot_phase(cycle) != phase) begin
      tick();
    end
    clock_held = 1'b1;
    #(2.0 * period_ns);
    rst_n            = 1'b0;
    reset_fall_cycle = cycle;
    #(width_ns);
    rst_n = 1'b1;
    #(2.0 * period_ns);
    clock_held = 1'b0;
    wait_ready();
    hold_and_drain(what);
  endtask

  // ==========================================================================
  // Arrival racing the take of a partial stripe
  // ==========================================================================
  // Each lane sends cells A and B, then C, D and E after a gap that sweeps
  // 0 to 39 cycles. Rounds are 113 cycles apart, so the slot phase moves by
  // one each round, and over 80 rounds the eight lanes cover every pair of
  // phase and gap.
  // Flow (source, destination) holds one cell when slot S is matched, and
  // its second cell is appended in phase 10 + offset of slot S. The take in
  // phase 11 holds the second cell only when it was appended by phase 10,
  // and a later one starts the next stripe in plane 0. Cells 3 and 4 follow
  // four slots later as one stripe.
  task automatic take_trial(int source, int destination, int offset);
    cell_t       cells      [4];
    int          base;
    int          grant;
    int          append;
    int          id_before  [3];
    int          id_after   [3];
    int          matched;
    queue_t      expected;
    string       what;

    for (int k = 0; k < 3; k++) begin
      id_before[k] = reg_submit(1'b0, ADDR_MATCH_AGED + 12'(4 * k), '0);
    end
    start_served('{source});
    base   = next_slot_start(4);
    grant  = base + SLOT_CYCLES + 10;
    append = grant + offset;
    what   = $sformatf("take trial, input %0d to output %0d, cell 2 appended at grant %s%0d",
                       source, destination, (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);

    cells[0] = offer(source, destination, base + 1);
    cells[1] = offer(source, destination, append - APPEND_DELAY);
    cells[2] = offer(source, destination, base + 5 * SLOT_CYCLES + 1);
    cells[3] = offer(source, destination, base + 5 * SLOT_CYCLES + 5);
    wait_until(base + 10 * SLOT_CYCLES);
    stop_served();
    for (int k = 0; k < 3; k++) begin
      id_after[k] = reg_submit(1'b0, ADDR_MATCH_AGED + 12'(4 * k), '0);
    end
    reg_wait(id_after[2]);

    // served counts and grants
    if (offset <= 0) begin
      expected = '{2, 2};
    end else begin
      expected = '{1, 1, 2};
    end
    expect_served(source, expected, what);
    matched = 0;
    for (int k = 0; k < 3; k++) begin
      matched += int'(reg_results[id_after[k]] - reg_results[id_before[k]]);
    end
    if (matched != served_steps[source].size()) begin
      fail($sformatf("%s: %0d stripes matched for %0d takes (a grant found its flow empty)",
                     what, matched, served_steps[source].size()));
    end

    // stripes at egress
    for (int k = 0; k < 4; k++) begin
      if (!board.start_cycle_of.exists(cell_tools::tag_of(cells[k]))) begin
        fail($sformatf("%s: cell %0d not delivered", what, k + 1));
        return;
      end
    end
    if (offset <= 0 && board.start_cycle_of[cell_tools::tag_of(cells[1])]
                       != board.start_cycle_of[cell_tools::tag_of(cells[0])] + 4) begin
      fail($sformatf("%s: cells 1 and 2 of one stripe left %0d cycles apart",
                     what, board.start_cycle_of[cell_tools::tag_of(cells[1])] - board.start_cycle_of[cell_tools::tag_of(cells[0])]));
    end
    if (board.start_cycle_of[cell_tools::tag_of(cells[3])] != board.start_cycle_of[cell_tools::tag_of(cells[2])] + 4) begin
      fail($sformatf("%s: cells 3 and 4 of one stripe left %0d cycles apart",
                     what, board.start_cycle_of[cell_tools::tag_of(cells[3])] - board.start_cycle_of[cell_tools::tag_of(cells[2])]));
    end
    if (slot_phase(append) != (10 + offset) % SLOT_CYCLES) begin
      fail($sformatf("bench: %s lands in phase %0d", what, slot_phase(append)));
    end
    $display("%s (phase %0d): served%s, %0d matched", what, 10 + offset, step_list(source), matched);
  endtask

  // Input one sends a single cell and input two a pair to one output, all
  // appended in the slot before the match, the single cell in the given
  // phase. The pair has the larger partial request, so it leaves first.
  task automatic partial_trials(int phase, int rotation, bit swap);
    int    ones         [4];
    int    twos         [4];
    int    destinations [4];
    cell_t single       [4];
    cell_t pair         [4][2];
    int    base;
    string what;

    base = next_slot_start(8);
    for (int j = 0; j < 4; j++) begin
      ones[j]         = swap ? j + 4 : j;
      twos[j]         = swap ? j : j + 4;
      destinations[j] = (j + rotation) % PORTS;
      pair[j][0]      = offer(twos[j], destinations[j], base + 10 - APPEND_DELAY);
      pair[j][1]      = offer(twos[j], destinations[j], base + 14 - APPEND_DELAY);
      single[j]       = offer(ones[j], destinations[j], base + phase - APPEND_DELAY);
    end
    wait_until(base + 6 * SLOT_CYCLES);

    for (int j = 0; j < 4; j++) begin
      what = $sformatf("partial trial, input %0d one cell appended in phase %0d, input %0d two cells, output %0d",
                       ones[j], phase, twos[j], destinations[j]);
      if (!board.start_cycle_of.exists(cell_tools::tag_of(single[j]))
          || !board.start_cycle_of.exists(cell_tools::tag_of(pair[j][0]))) begin
        fail($sformatf("%s: cells not delivered", what));
      end else if (board.start_cycle_of[cell_tools::tag_of(single[j])]
                   < board.start_cycle_of[cell_tools::tag_of(pair[j][0])]) begin
        fail($sformatf("%s: the single cell left in cycle %0d, before the pair in cycle %0d",
                       what, board.start_cycle_of[cell_tools::tag_of(single[j])],
                       board.start_cycle_of[cell_tools::tag_of(pair[j][0])]));
      end
    end
  endtask

  task automatic test_race();
    int round_start;
    int destination;
    int gap;
    int stream_next [PORTS];

    // one lane at a time, the second cell swept over the take
    board.keep_times = 1'b1;
    for (int lane = 0; lane < 2; lane++) begin
      for (int offset = -2; offset <= 8; offset++) begin
        take_trial((lane == 0) ? 0 : 5, (lane == 0) ? 5 : 2, offset);
      end
    end
    board.keep_times = 1'b0;

    reg_write(ADDR_TIMEOUT, 32'd1);

    // idle fabric, eight lanes
    round_start = cycle + 8;
    for (int r = 0; r < 80; r++) begin
      for (int s = 0; s < PORTS; s++) begin
        destination = (s + 1 + r % 7) % PORTS;
        gap         = (r + 11 * s) % 40;
        offer_cells(s, destination, 2, round_start);
        offer_cells(s, destination, 3, round_start + 8 + gap);
      end
      round_start += 113;
      wait_until(round_start - 2);
    end
    drain(2000);

    // inputs 4 to 7 keep outputs 4 to 7 busy, so the lanes' stripes age
    for (int p = 4; p < PORTS; p++) begin
      stream_next[p] = cycle + 1 + p;
    end
    round_start = cycle + 8;
    for (int r = 0; r < 40; r++) begin
      for (int s = 0; s < 4; s++) begin
        destination = 4 + (s + r) % 4;
        gap         = (3 * r + 11 * s) % 40;
        offer_cells(s, destination, 2, round_start);
        offer_cells(s, destination, 3, round_start + 8 + gap);
      end
      round_start += 113;
      while (cycle < round_start - 2) begin
        for (int p = 4; p < PORTS; p++) begin
          while (stream_next[p] <= cycle + 1) begin
            void'(offer(p, p, stream_next[p]));
            stream_next[p] += 5;
          end
        end
        tick();
      end
    end
    drain(2000);

    // a single cell against a pair at the snapshot
    reg_write(ADDR_TIMEOUT, TIMEOUT_RESET);
    board.keep_times = 1'b1;
    for (int phase = 12; phase <= 15; phase++) begin
      for (int rotation = 0; rotation < PORTS; rotation++) begin
        partial_trials(phase, rotation, 1'b0);
        partial_trials(phase, rotation, 1'b1);
      end
    end
  endtask

  // ==========================================================================
  // Count FIFO of outputs 2 and 3
  // ==========================================================================
  // Outputs 2 and 3 share one count FIFO macro. Each trial sends a short
  // stripe and a full stripe to each of them in opposite orders, sweeping
  // the slot phase, the spacing and the short stripe's count. In half the
  // trials inputs 4 and 5 stream to outputs 2 and 3, so short stripes wait
  // to age instead of taking the partial pass.
  // Output 2 gets a one-cell stripe and a four-cell stripe in consecutive
  // slots, or the reverse, and holds no credit until both have arrived. One
  // credit per cycle then starts them. A one-cell stripe leaves no slack, so
  // the second stripe's count must be in the tile the cycle it can start.
  task automatic pop_trial(bit short_first);
    int     base;
    int     between;
    queue_t order;
    string  what;

    what = short_first ? "count trial, one-cell then four-cell stripe" : "count trial, four-cell then one-cell stripe";
    withhold_credits(2, 6);
    start_served('{0, 1});
    start_log();
    base = next_slot_start(4);
    if (short_first) begin
      void'(offer(0, 2, base + 1));
      offer_cells(1, 2, 4, base + 12);
      order = '{0, 1, 1, 1, 1};
    end else begin
      offer_cells(1, 2, 4, base + 1);
      void'(offer(0, 2, base + SLOT_CYCLES));
      order = '{1, 1, 1, 1, 0};
    end
    wait_until(base + 8 * SLOT_CYCLES);
    give_credits(2, 5);
    wait_until(cycle + 64);
    stop_served();
    board.record_sources = 1'b0;

    // the snapshot of the long-first case sees three cells, the take four
    expect_served(0, '{1}, what);
    expect_served(1, '{4}, what);
    if (served_steps[0].size() == 1 && served_steps[1].size() == 1) begin
      between = short_first ? served_cycles[1][0] - served_cycles[0][0] : served_cycles[0][0] - served_cycles[1][0];
      if (between < 8 || between > 24) begin
        fail($sformatf("bench: %s, takes %0d cycles apart, not in consecutive slots", what, between));
      end
    end
    if (!same_list(board.source_log[2], order)) begin
      fail($sformatf("%s: output 2 sent%s, expected%s", what,
                     stripe_list(board.source_log[2]), stripe_list(order)));
    end
    expect_back_to_back(2, 5, what);
    egress[2].release_kept(0);
    $display("%s: takes of%s and%s, output 2 sent%s from cycle %0d",
             what, step_list(short_first ? 0 : 1), step_list(short_first ? 1 : 0),
             stripe_list(board.source_log[2]),
             (board.cycle_log[2].size() != 0) ? board.cycle_log[2][0] : -1);
  endtask

  // Inputs 0 and 1 send one-cell stripes to outputs 2 and 3 in the same
  // slots, so both reports reach the pair's count FIFO in one cycle. Each
  // cell is appended in phase 12, after the take of the cell before. With
  // the credits held, the first two counts of each output fill its count
  // registers and the later ones meet at the macro's write port.
  task automatic collision_trial(int stripes);
    int    base;
    string what;

    what = $sformatf("count collision, %0d one-cell stripes to each of outputs 2 and 3", stripes);
    withhold_credits(2, 6);
    withhold_credits(3, 7);
    start_served('{0, 1});
    start_log();
    base = next_slot_start(4);
    for (int k = 0; k < stripes; k++) begin
      void'(offer(0, 2, base + 12 - APPEND_DELAY + SLOT_CYCLES * k));
      void'(offer(1, 3, base + 12 - APPEND_DELAY + SLOT_CYCLES * k));
    end
    wait_until(base + (stripes + 6) * SLOT_CYCLES);
    give_credits(2, stripes);
    give_credits(3, stripes);
    wait_until(cycle + 64);
    stop_served();
    board.record_sources = 1'b0;

    for (int s = 0; s < 2; s++) begin
      if (served_steps[s].size() != stripes) begin
        fail($sformatf("bench: %s, input %0d took%s", what, s, step_list(s)));
      end
    end
    for (int k = 0; k < stripes && k < served_steps[0].size() && k < served_steps[1].size(); k++) begin
      if (served_cycles[0][k] - served_cycles[1][k] > 7 || served_cycles[1][k] - served_cycles[0][k] > 7) begin
        fail($sformatf("bench: %s, take %0d of inputs 0 and 1 not in one slot (cycles %0d and %0d)",
                       what, k, served_cycles[0][k], served_cycles[1][k]));
      end
    end
    for (int o = 2; o < 4; o++) begin
      if (board.source_log[o].size() != stripes) begin
        fail($sformatf("%s: output %0d sent %0d cells, expected %0d", what, o, board.source_log[o].size(), stripes));
      end
      expect_back_to_back(o, stripes, what);
      egress[o].release_kept(0);
    end
    $display("%s: takes of%s and%s, cells from cycles %0d and %0d", what, step_list(0), step_list(1),
             (board.cycle_log[2].size() != 0) ? board.cycle_log[2][0] : -1,
             (board.cycle_log[3].size() != 0) ? board.cycle_log[3][0] : -1);
  endtask

  task automatic test_count();
    int start;
    int short_count;
    int spacing;
    bit mirror;
    bit busy;
    int stream_next [PORTS];

    reg_write(ADDR_TIMEOUT, 32'd1);
    start = cycle + 8;
    for (int k = 0; k < 64; k++) begin
      short_count = 1 + k % 3;
      mirror      = ((k / 16) % 2) != 0;
      spacing     = 8 * ((k / 32) % 2);
      busy        = ((k / 8) % 2) != 0;
      if (!mirror) begin
        offer_cells(0, 2, short_count, start);
        offer_cells(1, 2, 4, start + 4 * short_count + spacing);
        offer_cells(2, 3, 4, start);
        offer_cells(3, 3, short_count, start + 16 + spacing);
      end else begin
        offer_cells(1, 2, 4, start);
        offer_cells(0, 2, short_count, start + 16 + spacing);
        offer_cells(3, 3, short_count, start);
        offer_cells(2, 3, 4, start + 4 * short_count + spacing);
      end
      stream_next[4] = start;
      stream_next[5] = start + 3;
      start += 129;
      while (cycle < start - 2) begin
        for (int p = 4; p < 6; p++) begin
          while (busy && stream_next[p] <= cycle + 1 && stream_next[p] < start - 40) begin
            void'(offer(p, p - 2, stream_next[p]));
            stream_next[p] += 6;
          end
        end
        tick();
      end
    end
    drain(2000);

    // stripes that wait for credits
    reg_write(ADDR_TIMEOUT, TIMEOUT_RESET);
    pop_trial(1'b1);
    pop_trial(1'b0);
    collision_trial(3);
    collision_trial(4);
  endtask

  // ==========================================================================
  // Aged trickle against full stripes
  // ==========================================================================
  // Bound on any cell's wait: timeout + 1 slots to age, then at most eight
  // stripes at or ahead of it in its flow, each matched within one round of
  // the aged round robin over eight inputs (eight slots), and four slots for
  // snapshot, grant, link and egress, so 16 x (timeout + 69) cycles.
  task automatic test_trickle();
    int timeouts      [3];
    int lengths       [3];
    int trickle_input [7];
    int next_trickle  [7];
    int effective;
    int stop;

    timeouts      = '{0, 1, 255};
    lengths       = '{2000, 2000, 6000};
    trickle_input = '{0, 2, 3, 4, 5, 6, 7};
    for (int phase = 0; phase < 3; phase++) begin
      reg_write(ADDR_TIMEOUT, timeouts[phase]);
      effective = (timeouts[phase] == 0) ? 1 : timeouts[phase];
      reg_expect(ADDR_TIMEOUT, effective, "TIMEOUT after write");
      board.wait_bound   = SLOT_CYCLES * (effective + 69);
      board.wait_longest = 0;
      progress_bound     = board.wait_bound;
      clear_stalls();
      stop = cycle + 4 + lengths[phase];
      for (int j = 0; j < 7; j++) begin
        next_trickle[j] = cycle + 4 + SLOT_CYCLES * j;
      end
      while (cycle < stop) begin
        for (int j = 0; j < 7; j++) begin
          if (next_trickle[j] <= cycle + 1) begin
            void'(offer(trickle_input[j], 3, next_trickle[j]));
            next_trickle[j] += 7 * SLOT_CYCLES;
          end
        end
        while (ingress[1].queue.size() < 2) begin
          void'(offer(1, 3, cycle + 1));
        end
        tick();
      end
      drain(board.wait_bound + 2000);
      $display("trickle at TIMEOUT %0d: longest wait %0d cycles against a bound of %0d, longest stall of input 1 %0d cycles",
               timeouts[phase], board.wait_longest, board.wait_bound, ingress[1].stall_longest);
      $display("FIGURE r4_wait_cycles_timeout%0d %0d", timeouts[phase], board.wait_longest);
    end
    board.wait_bound = 0;
    progress_bound   = 0;

    // aged flows that one rotation for grants and accepts would starve
    starve_triples(1, '{0, 4, 6, 4, 2, 1, 5, 1});
    starve_triples(2, '{0, 6, 2, 4, 1, 3, 4, 7});
    starve_triples(3, '{2, 1, 3, 7, 1, 6, 0, 0});
    starve_triples(4, '{4, 1, 3, 2, 0, 4, 5, 7});
    starve_set('{0, 4, 1, 3, 3, 4, 4, 3, 5, 4, 6, 3, 1, 4});
    starve_set('{0, 1, 1, 2, 2, 1, 3, 2, 4, 1, 6, 2, 7, 1, 7, 2});
  endtask

  // ==========================================================================
  // Aged flows that a single rotation starves
  // ==========================================================================
  // A cell waits from the latest of its last ingress beat, the first egress
  // beat of the cell before it in its flow and six slots after a credit
  // hold ends. It must leave within timeout + 1 slots to age, 64 slots to
  // the match and seven slots from the match to its first egress beat.
  function automatic int starve_bound(int timeout);
    return SLOT_CYCLES * (timeout + 72);
  endfunction

  task automatic starve_begin(int timeout);
    reg_write(ADDR_TIMEOUT, timeout);
    reg_expect(ADDR_TIMEOUT, timeout, "TIMEOUT after write");
    board.wait_bound   = starve_bound(timeout);
    board.wait_longest = 0;
    board.wait_in_flow = 1'b1;
    board.wait_from    = cycle;
    progress_bound     = 0;
    for (int f = 0; f < FLOWS; f++) begin
      board.flow_wait_longest[f] = 0;
    end
  endtask

  // pairs of source and destination
  task automatic starve_end(string what, int timeout, queue_t flows);
    string waits;
    drain(4 * starve_bound(timeout));
    waits = "";
    for (int f = 0; f < flows.size(); f += 2) begin
      waits = {waits, $sformatf(" %0d>%0d %0d", flows[f], flows[f + 1], board.flow_wait_longest[PORTS * flows[f] + flows[f + 1]])};
    end
    $display("%s at TIMEOUT %0d: longest waits%s, bound %0d cycles", what, timeout, waits, board.wait_bound);
    board.wait_bound   = 0;
    board.wait_in_flow = 1'b0;
  endtask

  // Each set of four is a triple of aged flows (i, e), (i, d) and (j, d)
  // on ports of its own. Outputs e and d hold no credit while input i
  // streams to e and input j to d, one cell every four cycles, so each
  // stream builds a backlog of about 30 cells. Input i sends a lone cell to
  // d once both outputs are masked, ten slots into the hold, so that the
  // cell stays in the input buffer. After the hold every output has plenty
  // of credit and both streams go on at the same rate, so all three flows
  // stay aged. Output d gets its credits two slots after e, because while e
  // is still masked input i is offered d alone and the lone cell would
  // leave at once.
  localparam int STARVE_HOLD   = 1200;
  localparam int STARVE_WINDOW = 1600;

  task automatic starve_triples(int timeout, queue_t ports);
    int     stream_next;
    int     resume;
    queue_t flows;
    string  what;

    what = "triples";
    for (int t = 0; t < ports.size(); t += 4) begin
      flows = {flows, ports[t], ports[t + 1], ports[t], ports[t + 2], ports[t + 3], ports[t + 2]};
      what  = $sformatf("%s %0d>%0d %0d>%0d %0d>%0d", what, ports[t], ports[t + 1], ports[t], ports[t + 2],
                        ports[t + 3], ports[t + 2]);
      withhold_credits(ports[t + 1], (ports[t] + 1) % PORTS);
      withhold_credits(ports[t + 2], (ports[t] + 1) % PORTS);
    end
    starve_begin(timeout);
    stream_next = cycle + 2;
    resume      = cycle + STARVE_HOLD;
    while (cycle < resume + STARVE_WINDOW) begin
      for (int t = 0; t < ports.size(); t += 4) begin
        if (cycle == resume - STARVE_HOLD + 10 * SLOT_CYCLES) begin
          void'(offer(ports[t], ports[t + 2], cycle + 1));
        end
        if (cycle == resume) begin
          egress[ports[t + 1]].release_kept(0);
        end
        if (cycle == resume + 2 * SLOT_CYCLES) begin
          egress[ports[t + 2]].release_kept(0);
        end
      end
      if (cycle == resume) begin
        board.wait_from = resume + 6 * SLOT_CYCLES;
      end
      while (stream_next <= cycle + 1) begin
        for (int t = 0; t < ports.size(); t += 4) begin
          void'(offer(ports[t], ports[t + 1], stream_next));
          void'(offer(ports[t + 3], ports[t + 2], stream_next));
        end
        stream_next += 4;
      end
      tick();
    end
    for (int p = 0; p < PORTS; p++) begin
      ingress[p].clear_queue();
    end
    starve_end(what, timeout, flows);
  endtask

  // At the reset value of TIMEOUT, each flow of the set is fed at 1.25
  // times the rate at which the match serves it while every flow of the
  // set is backlogged and aged, which the match model gives. The outputs of
  // the set first hold no credit, so that every flow is aged when they
  // return. The last flow listed is the one that one rotation starves, and
  // its output gets its credits two slots after the others.
  localparam int STARVE_FEED = 2400;

  task automatic starve_set(queue_t flows);
    real    period [PORTS][PORTS];
    real    next   [PORTS][PORTS];
    bit     held   [PORTS];
    int     last;
    int     resume;
    string  what;

    what = "set";
    last = flows[flows.size() - 1];
    model.clear();
    for (int f = 0; f < flows.size(); f += 2) begin
      what = $sformatf("%s %0d>%0d", what, flows[f], flows[f + 1]);
      model.cells[flows[f]][flows[f + 1]]     = 4 * ROTATION_SLOTS + 4;
      model.old_cells[flows[f]][flows[f + 1]] = 4 * ROTATION_SLOTS + 4;
      if (!held[flows[f + 1]]) begin
        withhold_credits(flows[f + 1], (flows[f + 1] + 1) % PORTS);
        held[flows[f + 1]] = 1'b1;
      end
    end
    model.backlog_service();
    starve_begin(int'(TIMEOUT_RESET));
    for (int f = 0; f < flows.size(); f += 2) begin
      if (model.served_stripes[flows[f]][flows[f + 1]] == 0) begin
        fail($sformatf("bench: the match model never serves flow %0d to %0d of the %s", flows[f], flows[f + 1], what));
        return;
      end
      period[flows[f]][flows[f + 1]] = real'(SLOT_CYCLES * ROTATION_SLOTS)
                                       / (1.25 * 4.0 * model.served_stripes[flows[f]][flows[f + 1]]);
      next[flows[f]][flows[f + 1]]   = real'(cycle + 1 + f);
      $display("%s: flow %0d>%0d served %0d stripes in 64 slots, fed one cell every %.1f cycles",
               what, flows[f], flows[f + 1], model.served_stripes[flows[f]][flows[f + 1]], period[flows[f]][flows[f + 1]]);
    end

    resume = cycle + STARVE_HOLD;
    while (cycle < resume + STARVE_FEED) begin
      for (int p = 0; p < PORTS; p++) begin
        if (held[p] && cycle == resume + ((p == last) ? 2 * SLOT_CYCLES : 0)) begin
          egress[p].release_kept(0);
        end
      end
      if (cycle == resume) begin
        board.wait_from = resume + 6 * SLOT_CYCLES;
      end
      for (int f = 0; f < flows.size(); f += 2) begin
        while (next[flows[f]][flows[f + 1]] <= real'(cycle + 1)) begin
          void'(offer(flows[f], flows[f + 1], int'(next[flows[f]][flows[f + 1]])));
          next[flows[f]][flows[f + 1]] += period[flows[f]][flows[f + 1]];
        end
      end
      tick();
    end
    for (int p = 0; p < PORTS; p++) begin
      ingress[p].clear_queue();
    end
    starve_end(what, int'(TIMEOUT_RESET), flows);
  endtask

  // ==========================================================================
  // Egress back-pressure
  // ==========================================================================
  // The peers return only their first pool of one to four credits, so each
  // output stalls inside a stripe while six stripes wait for it. Then they
  // return one credit at a time.
  task automatic test_backpressure();
    int next_time [PORTS];

    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 6; k++) begin
        offer_cells(p, (p + 1 + k) % PORTS, 4, cycle + 1);
      end
    end
    tick(500);
    for (int p = 0; p < PORTS; p++) begin
      if (board.delivered_out[p] != egress[p].pool) begin
        fail($sformatf("output %0d: %0d cells delivered on %0d credits", p, board.delivered_out[p], egress[p].pool));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      egress[p].gap   = 17 + 2 * p;
      egress[p].delay = 0;
      egress[p].release_kept(0);
    end
    drain(3000);

    // all inputs to output 2 on every other cell, with random return delays
    for (int p = 0; p < PORTS; p++) begin
      egress[p].gap    = 0;
      egress[p].delay  = 2;
      egress[p].jitter = 12;
      egress[p].owed  += 8 - egress[p].pool;
      egress[p].pool   = 8;
      next_time[p]     = cycle + 1 + p % 5;
    end
    for (int k = 0; k < 80; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(offer(p, (k % 2 == 0) ? 2 : $urandom_range(PORTS - 1), next_time[p]));
        next_time[p] += 5;
      end
    end
    drain(4000);

    // The egress credit count holds 255, so output 6 takes 255 cells on
    // credits given in advance and returns none until all have left.
    egress[6].owed        += 255 - egress[6].pool;
    egress[6].pool         = 255;
    tick(260);
    egress[6].hold_returns = 1'b1;
    for (int k = 0; k < 255; k++) begin
      void'(offer(k % PORTS, 6, cycle + 1));
    end
    drain(2000);
    egress[6].release_kept(0);

    release_trial();
  endtask

  // Inputs 0, 2, 3 and 4 fill output 0's four stripe slots with two-cell
  // stripes while it holds no credit, and input 1 waits with a fifth. One
  // credit starts the first stripe, which stalls after its first cell. Its
  // stripe slot stays in flight until its last read, so input 1 must not be
  // granted before the second credit.
  task automatic release_trial();
    int     base;
    int     first_sources [4];
    int     last_read;
    int     seen;
    string  what;

    what          = "release trial";
    last_read     = 0;
    first_sources = '{0, 2, 3, 4};
    withhold_credits(0, 7);
    start_served('{1});
    start_log();
    base = next_slot_start(4);
    foreach (first_sources[k]) begin
      offer_cells(first_sources[k], 0, 2, base + 1);
    end
    offer_cells(1, 0, 2, base + 6 * SLOT_CYCLES + 1);

    // first stripe started and stalled
    wait_until(base + 10 * SLOT_CYCLES);
    give_credits(0, 1);
    wait_until(cycle + 10 * SLOT_CYCLES);
    if (board.source_log[0].size() != 1) begin
      fail($sformatf("%s: output 0 sent %0d cells on one credit", what, board.source_log[0].size()));
    end
    if (served_steps[1].size() != 0) begin
      fail($sformatf("%s: input 1 took its stripe to output 0 (read issued in cycle %0d) while the first stripe, stalled after its first cell, still held its stripe slot",
                     what, served_cycles[1][0]));
    end

    // first stripe read out, its slot released
    give_credits(0, 1);
    wait_until(cycle + 6 * SLOT_CYCLES);
    if (board.cycle_log[0].size() == 2) begin
      last_read = board.cycle_log[0][1];
      if (served_steps[1].size() == 0 || served_cycles[1][0] <= last_read
          || served_cycles[1][0] > last_read + 4 * SLOT_CYCLES) begin
        fail($sformatf("%s: input 1 took its stripe in cycle %0d, the first stripe's last cell left in cycle %0d",
                       what, (served_steps[1].size() != 0) ? served_cycles[1][0] : -1, last_read));
      end
    end else begin
      fail($sformatf("%s: output 0 sent %0d cells on two credits", what, board.source_log[0].size()));
    end

    // the rest, stripe by stripe
    give_credits(0, 8);
    drain(2000);
    stop_served();
    board.record_sources = 1'b0;
    seen = board.source_log[0].size();
    if (seen != 10 || board.source_log[0][8] != 1 || board.source_log[0][9] != 1) begin
      fail($sformatf("%s: output 0 sent%s, expected four two-cell stripes and then input 1's",
                     what, stripe_list(board.source_log[0])));
    end else begin
      for (int k = 0; k < 8; k += 2) begin
        if (board.source_log[0][k] == 1 || board.source_log[0][k + 1] != board.source_log[0][k]) begin
          fail($sformatf("%s: output 0 sent%s, expected four two-cell stripes and then input 1's",
                         what, stripe_list(board.source_log[0])));
          break;
        end
      end
    end
    egress[0].release_kept(0);
    $display("%s: output 0 sent%s, input 1 took its stripe in cycle %0d, %0d cycles after the first stripe's last cell",
             what, stripe_list(board.source_log[0]), (served_steps[1].size() != 0) ? served_cycles[1][0] : -1,
             (served_steps[1].size() != 0) ? served_cycles[1][0] - last_read : -1);
  endtask

  // ==========================================================================
  // Repeating destination pattern 0 to 7
  // ==========================================================================
  task automatic pattern_traffic(int length, bit staggered);
    int start;
    start = cycle + 1;
    for (int k = 0; k < length / 5; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(offer(p, staggered ? (p + k) % PORTS : k % PORTS, start + 5 * k));
      end
    end
    wait_until(start + length);
  endtask

  task automatic test_pattern();
    int staggered;
    int aligned;
    clear_stalls();
    pattern_traffic(4000, 1'b1);
    drain(2000);
    staggered = total_stalls();
    clear_stalls();
    pattern_traffic(4000, 1'b0);
    drain(2000);
    aligned = total_stalls();
    $display("pattern: %0d stall cycles with inputs staggered, %0d with inputs aligned", staggered, aligned);
    $display("FIGURE r1_stall_cycles %0d", staggered + aligned);
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================
  task automatic write_then_read(logic [11:0] addr, logic [31:0] data, logic [31:0] expected);
    int id_write;
    int id_read;
    id_write = reg_submit(1'b1, addr, data);
    id_read  = reg_submit(1'b0, addr, '0);
    reg_wait(id_read);
    if (reg_issued_at[id_read] != reg_issued_at[id_write] + 2) begin
      fail("bench: read not issued in the acknowledge cycle of the write");
    end
    if (reg_results[id_read] != expected) begin
      fail($sformatf("register %03h reads %08h after a write of %08h, expected %08h",
                     addr, reg_results[id_read], data, expected));
    end
  endtask

  task automatic read_match(output logic [31:0] total);
    logic [31:0] aged;
    logic [31:0] full;
    logic [31:0] partial;
    reg_read(ADDR_MATCH_AGED, aged);
    reg_read(ADDR_MATCH_FULL, full);
    reg_read(ADDR_MATCH_PARTIAL, partial);
    $display("stripes matched: %0d aged, %0d full, %0d partial", aged, full, partial);
    total = aged + full + partial;
  endtask

  task automatic test_registers();
    logic [11:0] unmapped  [24];
    logic [11:0] read_only [7];
    logic [31:0] snapshot  [7];
    logic [31:0] timeout_value [4];
    logic [31:0] value;
    logic [31:0] slots_first;
    logic [31:0] slots_second;
    logic [31:0] match_before;
    logic [31:0] match_after;
    int          id_first;
    int          id_second;
    int          elapsed;
    int          stripes_before;
    int          burst_start;
    int          next_time  [PORTS];
    int          id_timeout [4];
    int          id_cells   [$];

    unmapped  = '{12'h002, 12'h005, 12'h008, 12'h00C, 12'h020, 12'h024, 12'h028, 12'h02C,
                  12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h080, 12'h0FC, 12'h101,
                  12'h120, 12'h13C, 12'h142, 12'h160, 12'h200, 12'h404, 12'h800, 12'hFFC};
    read_only = '{ADDR_ID, ADDR_SLOTS, ADDR_MATCH_AGED, ADDR_MATCH_FULL, ADDR_MATCH_PARTIAL,
                  ADDR_CELLS_IN + 12'd12, ADDR_CELLS_OUT + 12'd20};

    // identity and timeout
    reg_expect(ADDR_ID, FABRIC_ID, "ID");
    reg_expect(ADDR_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after reset");
    write_then_read(ADDR_TIMEOUT, 32'hABCD_EF05, 32'd5);
    write_then_read(ADDR_TIMEOUT, 32'd0, 32'd1);
    write_then_read(ADDR_TIMEOUT, 32'd255, 32'd255);
    write_then_read(ADDR_TIMEOUT, 32'h0000_0100, 32'd1);
    write_then_read(ADDR_TIMEOUT, 32'd16, 32'd16);

    // unmapped and read-only addresses
    foreach (unmapped[a]) begin
      reg_expect(unmapped[a], '0, "unmapped read");
    end
    for (int a = 2; a < 7; a++) begin
      reg_read(read_only[a], snapshot[a]);
    end
    foreach (unmapped[a]) begin
      reg_write(unmapped[a], 32'hFFFF_FFFF);
    end
    foreach (read_only[a]) begin
      reg_write(read_only[a], 32'h5A5A_5A5A);
    end
    reg_expect(ADDR_ID, FABRIC_ID, "ID after writes");
    reg_expect(ADDR_TIMEOUT, 32'd16, "TIMEOUT after writes elsewhere");
    for (int a = 2; a < 7; a++) begin
      reg_expect(read_only[a], snapshot[a], "read-only register after writes");
    end

    // slot counter
    id_first = reg_submit(1'b0, ADDR_SLOTS, '0);
    reg_wait(id_first);
    tick(1000);
    id_second = reg_submit(1'b0, ADDR_SLOTS, '0);
    reg_wait(id_second);
    slots_first  = reg_results[id_first];
    slots_second = reg_results[id_second];
    elapsed      = reg_issued_at[id_second] - reg_issued_at[id_first];
    if (slots_second - slots_first < elapsed / SLOT_CYCLES || slots_second - slots_first > elapsed / SLOT_CYCLES + 1) begin
      fail($sformatf("SLOTS advanced by %0d in %0d cycles", slots_second - slots_first, elapsed));
    end
    elapsed = reg_issued_at[id_first] - ready_rise_cycle;
    if (slots_first + 2 < elapsed / SLOT_CYCLES || slots_first > elapsed / SLOT_CYCLES + 2) begin
      fail($sformatf("SLOTS reads %0d, %0d cycles after reset", slots_first, elapsed));
    end

    // match counters against the stripes seen at egress, under light traffic
    read_match(match_before);
    stripes_before = board.stripes_seen;
    burst_start    = cycle + 4;
    for (int b = 0; b < 6; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        offer_cells(p, $urandom_range(PORTS - 1), $urandom_range(1, 4), burst_start + 200 * b + 25 * p);
      end
    end
    drain(3000);
    tick(50);
    read_match(match_after);
    if (match_after - match_before != board.stripes_seen - stripes_before) begin
      fail($sformatf("MATCH counters rose by %0d, %0d stripes seen at egress",
                     match_after - match_before, board.stripes_seen - stripes_before));
    end

    // timeout written and counters read during traffic
    timeout_value = '{32'd3, 32'd40, 32'd0, 32'd16};
    for (int p = 0; p < PORTS; p++) begin
      next_time[p] = cycle + 1 + $urandom_range(6);
    end
    for (int k = 0; k < 3000; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        while (next_time[p] <= cycle + 1) begin
          void'(offer(p, $urandom_range(PORTS - 1), next_time[p]));
          next_time[p] += 7;
        end
      end
      if (k % 700 == 350) begin
        void'(reg_submit(1'b1, ADDR_TIMEOUT, timeout_value[k / 700]));
        id_timeout[k / 700] = reg_submit(1'b0, ADDR_TIMEOUT, '0);
      end
      if (k % 400 == 0) begin
        id_cells.push_back(reg_submit(1'b0, ADDR_CELLS_IN, '0));
      end
      tick();
    end
    reg_wait(reg_submitted - 1);
    for (int k = 0; k < 4; k++) begin
      value = (timeout_value[k] == 0) ? 32'd1 : timeout_value[k];
      if (reg_results[id_timeout[k]] != value) begin
        fail($sformatf("TIMEOUT reads %0d during traffic, expected %0d", reg_results[id_timeout[k]], value));
      end
    end
    for (int k = 1; k < id_cells.size(); k++) begin
      if (reg_results[id_cells[k]] < reg_results[id_cells[k - 1]]) begin
        fail($sformatf("CELLS_IN[0] went down from %0d to %0d", reg_results[id_cells[k - 1]], reg_results[id_cells[k]]));
      end
    end
    drain(3000);

    // timeout raised and lowered around a slot start
    for (int p = 0; p < PORTS; p++) begin
      ingress[p].gap_percent = 0;
    end
    for (int offset = -20; offset <= 2; offset++) begin
      timeout_trial(4, 8, 4, offset);
    end
    for (int offset = -18; offset <= 2; offset++) begin
      timeout_trial(8, 4, 6, offset);
    end
    reg_write(ADDR_TIMEOUT, TIMEOUT_RESET);
  endtask

  // ==========================================================================
  // Timeout written around a slot start
  // ==========================================================================
  // Input SWEEP_STREAM sends output SWEEP_OUTPUT one cell every four cycles,
  // appended in phases 3, 7, 11 and 15. That alignment leaves a full stripe
  // at every snapshot, so the output is matched to the stream in every slot
  // and a lone cell can win it only as aged. The lone cell of SWEEP_LONE is
  // appended in phase 5 of slot k, so its head stripe is j slots old at the
  // start of slot k + j. A write requested in cycle c takes effect at the
  // edge that ends cycle c + 1, and the new timeout applies from the first
  // slot that starts after that edge, the first that starts in cycle c + 3
  // or later. An aged head stays aged, and it is matched in the next slot.
  localparam int SWEEP_STREAM = 2;
  localparam int SWEEP_LONE   = 5;
  localparam int SWEEP_OUTPUT = 7;

  task automatic timeout_trial(int old_timeout, int new_timeout, int boundary, int offset);
    int    base;
    int    slot_k;
    int    request;
    int    first_new;
    int    aged_slot;
    int    expected;
    int    seen;
    int    id_write;
    int    id_before [3];
    int    id_after  [3];
    int    counted   [3];
    string side;
    string what;

    reg_write(ADDR_TIMEOUT, old_timeout);
    base    = next_slot_start(4 * SLOT_CYCLES);
    slot_k  = slot_number(base);
    request = slot_start_cycle(slot_k + boundary) + offset;
    if (offset < 0) begin
      side = $sformatf("%0d cycles before", -offset);
    end else begin
      side = $sformatf("%0d cycles after", offset);
    end
    what = $sformatf("TIMEOUT %0d to %0d requested %s the start of slot k + %0d", old_timeout, new_timeout, side, boundary);

    // stream from phase 10 of slot k - 3 to slot k + 10, then the lone cell
    for (int m = 0; m < 52; m++) begin
      void'(offer(SWEEP_STREAM, SWEEP_OUTPUT, base - 3 * SLOT_CYCLES + 10 + 4 * m));
    end
    wait_until(base - SLOT_CYCLES);
    for (int k = 0; k < 3; k++) begin
      id_before[k] = reg_submit(1'b0, ADDR_MATCH_AGED + 12'(4 * k), '0);
    end
    void'(offer(SWEEP_LONE, SWEEP_OUTPUT, base));

    // the write in cycle c, then the take of the lone cell
    wait_until(request - 1);
    id_write = reg_submit(1'b1, ADDR_TIMEOUT, new_timeout);
    reg_wait(id_write);
    if (reg_issued_at[id_write] != request) begin
      fail($sformatf("bench: %s, write issued in cycle %0d, not %0d", what, reg_issued_at[id_write], request));
    end
    start_served('{SWEEP_LONE});
    wait_until(base + 12 * SLOT_CYCLES);
    stop_served();
    for (int k = 0; k < 3; k++) begin
      id_after[k] = reg_submit(1'b0, ADDR_MATCH_AGED + 12'(4 * k), '0);
    end
    reg_wait(id_after[2]);
    drain(1000);

    // slot of the take against the rule
    first_new = slot_number(request + 3 + SLOT_CYCLES - 1);
    aged_slot = slot_k;
    while (aged_slot - slot_k < ((aged_slot < first_new) ? old_timeout : new_timeout)) begin
      aged_slot++;
    end
    expected = aged_slot + 1 - slot_k;
    seen     = (served_steps[SWEEP_LONE].size() != 0)
               ? slot_number(served_cycles[SWEEP_LONE][0] - 8) - slot_k : -1;
    for (int k = 0; k < 3; k++) begin
      counted[k] = int'(reg_results[id_after[k]] - reg_results[id_before[k]]);
    end
    if (!same_list(served_steps[SWEEP_LONE], '{1})) begin
      fail($sformatf("%s: CELLS_IN[%0d] stepped by%s, expected one take of the lone cell",
                     what, SWEEP_LONE, step_list(SWEEP_LONE)));
    end else if (seen != expected) begin
      fail($sformatf("%s: the lone cell of input %0d was matched in slot k + %0d, expected k + %0d (aged from slot k + %0d, new timeout from slot k + %0d)",
                     what, SWEEP_LONE, seen, expected, aged_slot - slot_k, first_new - slot_k));
    end
    if (counted[0] != 1) begin
      fail($sformatf("%s: MATCH_AGED rose by %0d, expected 1 (the lone cell, matched as aged)", what, counted[0]));
    end
    $display("%s: lone cell matched in slot k + %0d, %0d aged, %0d full, %0d partial",
             what, seen, counted[0], counted[1], counted[2]);
  endtask

  // ==========================================================================
  // Requests that meet in one snapshot
  // ==========================================================================
  // Each output first takes four one-cell stripes while it holds no egress
  // credit, so all eight are masked with four stripes in flight. The trial's
  // cells then wait in the input buffers, aged flows first. At the release
  // every output gets exactly the credits for its cells, so all outputs
  // leave the mask in the same slot and hold no credit afterwards.

  // With stripes_in_turn set, an input sends the first stripe of every flow
  // before any second stripe, else its cells come in random order.
  cell_t trial_head [PORTS][PORTS];

  function automatic void offer_trial_cells(bit old_batch);
    int    order [$];
    int    count;
    bit    seen  [PORTS];
    cell_t cell_bits;
    if (spread_cells && old_batch) begin
      for (int i = 0; i < PORTS; i++) begin
        order.delete();
        for (int d = 0; d < PORTS; d++) begin
          if (model.old_cells[i][d] != 0) begin
            order.push_back(d);
          end
        end
        order.sort() with (spread_rank[i][item]);
        foreach (order[k]) begin
          trial_head[i][order[k]] = offer(i, order[k], spread_start + SLOT_CYCLES * spread_rank[i][order[k]]);
        end
      end
      return;
    end
    for (int i = 0; i < PORTS; i++) begin
      order.delete();
      for (int d = 0; d < PORTS; d++) begin
        count = old_batch ? model.old_cells[i][d] : model.cells[i][d] - model.old_cells[i][d];
        for (int c = 0; c < count; c++) begin
          order.push_back(stripes_in_turn ? 64 * (c / 4) + 8 * d + c % 4 : d);
        end
      end
      if (stripes_in_turn) begin
        order.sort();
        foreach (order[k]) begin
          order[k] = (order[k] / 8) % PORTS;
        end
      end else begin
        order.shuffle();
      end
      seen = '{default: 1'b0};
      foreach (order[k]) begin
        cell_bits = offer(i, order[k], cycle + 1);
        if (old_batch && !seen[order[k]]) begin
          trial_head[i][order[k]] = cell_bits;
          seen[order[k]]          = 1'b1;
        end
      end
    end
  endfunction

  // The wait of an old flow starts with the snapshot of the slot in which
  // its first cell reaches the timeout, counted in slots of the bench.
  function automatic void set_first_waits(int timeout);
    int appended;
    for (int i = 0; i < PORTS; i++) begin
      for (int d = 0; d < PORTS; d++) begin
        model.first_wait[i][d] = 0;
        if (model.old_cells[i][d] != 0) begin
          appended = board.accept_cycle_of[cell_tools::tag_of(trial_head[i][d])] + APPEND_DELAY - 3;
          model.first_wait[i][d] = slot_number(appended) + ((timeout == 0) ? 1 : timeout);
        end
      end
    end
  endfunction

  function automatic bit order_matches(int destination);
    if (board.source_log[destination].size() != 4 + model.expected[destination].size()) begin
      return 1'b0;
    end
    for (int k = 0; k < board.source_log[destination].size(); k++) begin
      if (board.source_log[destination][k] != ((k < 4) ? destination : model.expected[destination][k - 4])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic queue_t expected_order(int destination);
    queue_t order;
    order = '{destination, destination, destination, destination};
    foreach (model.expected[destination][k]) begin
      order.push_back(model.expected[destination][k]);
    end
    return order;
  endfunction

  function automatic string stripe_list(queue_t sources);
    string text;
    int    run;
    text = "";
    run  = 0;
    for (int k = 0; k < sources.size(); k++) begin
      run++;
      if (k == sources.size() - 1 || sources[k + 1] != sources[k] || run == 4) begin
        text = {text, $sformatf(" %0dx%0d", sources[k], run)};
        run  = 0;
      end
    end
    return (text == "") ? " none" : text;
  endfunction

  // first slot of a release modulo 64, from the offset the match trials
  // agree on
  function automatic int first_slot(logic [31:0] slots_read);
    for (int k = 0; k < ROTATION_SLOTS; k++) begin
      if (offsets_left[k]) begin
        return (int'(slots_read % ROTATION_SLOTS) + k) % ROTATION_SLOTS;
      end
    end
    return -1;
  endfunction

  // The order at every output must be the model's for one number of the
  // first slot modulo 64, and that number must keep one offset from SLOTS
  // over the whole run, since every release lies at the same slot phase.
  task automatic snapshot_trial(string name, int timeout, int old_age);
    int                      filler_start;
    int                      old_done;
    int                      release_cycle;
    int                      id_slots;
    int                      id_before [3];
    int                      id_after  [3];
    logic [31:0]             counted   [3];
    logic [31:0]             slots_read;
    bit                      fresh_flows;
    bit [ROTATION_SLOTS-1:0] offsets;
    int                      fits;
    int                      fit_slot;
    int                      counters_fit;
    int                      best_slot;
    int                      best_score;
    int                      score;
    int                      position;
    int                      cells_total;
    int                      wait_slots;

    if (timeout != timeout_now) begin
      reg_write(ADDR_TIMEOUT, timeout);
      timeout_now = timeout;
    end

    // mask every output
    filler_start = cycle + 2;
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(offer(p, p, filler_start + 64 * k));
      end
    end
    wait_until(filler_start + 4 * 64 + 16);

    // old cells, then the fresh ones
    fresh_flows = 1'b0;
    for (int i = 0; i < PORTS; i++) begin
      for (int d = 0; d < PORTS; d++) begin
        if (model.cells[i][d] > model.old_cells[i][d]) begin
          fresh_flows = 1'b1;
        end
      end
    end
    spread_start = next_slot_start(SLOT_CYCLES) + 4;
    offer_trial_cells(1'b1);
    while (peers_busy()) begin
      tick();
    end
    old_done = cycle;
    if (fresh_flows) begin
      wait_until(old_done + SLOT_CYCLES * (old_age - 14));
      offer_trial_cells(1'b0);
      while (peers_busy()) begin
        tick();
      end
    end
    wait_until(cycle + 80);
    wait_until(old_done + SLOT_CYCLES * old_age);

    for (int k = 0; k < 3; k++) begin
      id_before[k] = reg_submit(1'b0, ADDR_MATCH_AGED + 12'(4 * k), '0);
    end
    reg_wait(id_before[2]);

    // release at one phase of the slot grid
    ready_slots = -1;
    forever begin
      while (cycle % SLOT_CYCLES != 0) begin
        tick();
      end
      id_slots = reg_submit(1'b0, ADDR_SLOTS, '0);
      reg_wait(id_slots);
      slots_read = reg_results[id_slots];
      if (ready_slots < 0) begin
        ready_slots = slots_read;
      end

      // Hold until every old flow is urgent, counted as if each wait had
      // started two slots late, so a slot of doubt in the offset from SLOTS
      // cannot release a flow that the fabric still holds as aged.
      if (hold_for_urgent) begin
        set_first_waits(timeout);
        for (int i = 0; i < PORTS; i++) begin
          for (int d = 0; d < PORTS; d++) begin
            model.first_wait[i][d] += 2;
          end
        end
        model.release_slot = slot_number(reg_issued_at[id_slots] + SLOT_CYCLES);
        if (model.short_waits(first_slot(slots_read)) == 0) begin
          break;
        end
        continue;
      end
      if (release_group < 0) begin
        break;
      end

      // Hold the release until the first slot opens the accept group asked
      // for, so all eight slots of the trial share one accept rotation.
      wait_slots = (PORTS * release_group - first_slot(slots_read) + ROTATION_SLOTS) % ROTATION_SLOTS;
      if (wait_slots == 0) begin
        break;
      end
      wait_until(cycle + SLOT_CYCLES * (wait_slots - 1));
    end
    release_slots = slots_read;
    release_cycle = reg_issued_at[id_slots] + SLOT_CYCLES;
    if (reg_issued_at[id_slots] % SLOT_CYCLES != 1) begin
      fail($sformatf("bench: SLOTS read issued at phase %0d of the bench's grid", reg_issued_at[id_slots] % SLOT_CYCLES));
    end
    wait_until(release_cycle);
    for (int p = 0; p < PORTS; p++) begin
      board.source_log[p].delete();
      board.cycle_log[p].delete();
      egress[p].owed += 4 + model.cells_to(p);
    end
    board.record_sources = 1'b1;
    drain(4000);
    board.record_sources = 1'b0;

    for (int k = 0; k < 3; k++) begin
      id_after[k] = reg_submit(1'b0, ADDR_MATCH_AGED + 12'(4 * k), '0);
    end
    reg_wait(id_after[2]);
    for (int k = 0; k < 3; k++) begin
      counted[k] = reg_results[id_after[k]] - reg_results[id_before[k]];
    end

    // fit the number of the first slot, modulo 64
    set_first_waits(timeout);
    model.release_slot = slot_number(release_cycle);
    cells_total = 0;
    for (int i = 0; i < PORTS; i++) begin
      cells_total += model.cells_from(i);
    end
    fits         = 0;
    fit_slot     = -1;
    counters_fit = -1;
    offsets      = '0;
    best_slot    = 0;
    best_score   = -1;
    for (int n = 0; n < ROTATION_SLOTS; n++) begin
      model.predict(n);
      score = 0;
      for (int d = 0; d < PORTS; d++) begin
        if (order_matches(d)) begin
          score++;
        end
      end
      if (score > best_score) begin
        best_score = score;
        best_slot  = n;
      end
      if (score == PORTS) begin
        fits++;
        fit_slot = n;
        offsets[(n - int'(slots_read % ROTATION_SLOTS) + ROTATION_SLOTS) % ROTATION_SLOTS] = 1'b1;
        if (counted[0] == model.matched_aged && counted[1] == model.matched_full
            && counted[2] == model.matched_partial) begin
          counters_fit = n;
        end
      end
    end

    if (fits == 0) begin
      model.predict(best_slot);
      for (int d = 0; d < PORTS; d++) begin
        if (!order_matches(d)) begin
          position = -1;
          for (int k = 0; k < board.source_log[d].size() && position < 0; k++) begin
            if (k >= 4 + model.expected[d].size()
                || board.source_log[d][k] != ((k < 4) ? d : model.expected[d][k - 4])) begin
              position = k;
            end
          end
          if (position < 0) begin
            position = board.source_log[d].size();
          end
          fail($sformatf("match trial %s, TIMEOUT %0d: output %0d cell %0d (egress cycle %0d) breaks the order of the match from slot %0d mod 64 (%0d of 8 outputs agree): seen%s, expected%s",
                         name, timeout, d, position,
                         (position < board.cycle_log[d].size()) ? board.cycle_log[d][position] : -1,
                         best_slot, best_score, stripe_list(board.source_log[d]), stripe_list(expected_order(d))));
        end
      end
    end else begin
      if (counters_fit < 0) begin
        model.predict(fit_slot);
        fail($sformatf("match trial %s, TIMEOUT %0d: MATCH counters rose by %0d aged, %0d full, %0d partial, the match from slot %0d mod 64 gives %0d, %0d, %0d",
                       name, timeout, counted[0], counted[1], counted[2], fit_slot,
                       model.matched_aged, model.matched_full, model.matched_partial));
      end
      offsets_left &= offsets;
      if (offsets_left == '0) begin
        fail($sformatf("match trial %s: the first slot fits at %0d values mod 64 but none keeps the offset from SLOTS (read %0d) of the earlier trials",
                       name, fits, slots_read));
      end
    end
    trials_run++;
    $display("match trial %0d %s: TIMEOUT %0d, %0d cells, %0d first slots fit mod 64 (last %0d), SLOTS %0d, %0d slots, matched %0d aged %0d full %0d partial",
             trials_run, name, timeout, cells_total, fits, fit_slot, slots_read, model.slots,
             counted[0], counted[1], counted[2]);
  endtask

  // Random flows of one input, budget cells in all. A flow is old, fresh,
  // or old with fresh cells behind it.
  function automatic void random_flows(int source, int budget, int largest, int old_percent, int split_percent);
    int destination;
    int count;
    int draw;
    int last;
    last = -1;
    for (int tries = 0; tries < 64 && budget > 0; tries++) begin
      destination = $urandom_range(PORTS - 1);
      if (model.cells[source][destination] == 0) begin
        count = $urandom_range(1, largest);
        count = (count > budget) ? budget : count;
        draw  = $urandom_range(99);
        model.cells[source][destination] = count;
        if (draw < old_percent) begin
          model.old_cells[source][destination] = count;
        end else if (draw < old_percent + split_percent && count > 1) begin
          model.old_cells[source][destination] = $urandom_range(1, count - 1);
        end
        budget -= count;
        last    = destination;
      end
    end

    // rest of the budget behind the last flow
    if (budget > 0 && last >= 0) begin
      if (model.old_cells[source][last] == model.cells[source][last]) begin
        model.old_cells[source][last] += budget;
      end
      model.cells[source][last] += budget;
    end
  endfunction

  task automatic test_match();
    int chosen [$];

    // equal requests everywhere, then a few inputs against all outputs
    for (int t = 0; t < 3; t++) begin
      model.clear();
      for (int i = 0; i < PORTS; i++) begin
        for (int d = 0; d < PORTS; d++) begin
          model.cells[i][d] = 4;
        end
      end
      snapshot_trial("ties", 255, 0);
    end
    for (int n = 2; n < 6; n++) begin
      model.clear();
      chosen = '{0, 1, 2, 3, 4, 5, 6, 7};
      chosen.shuffle();
      for (int k = 0; k < n; k++) begin
        for (int d = 0; d < PORTS; d++) begin
          model.cells[chosen[k]][d] = 4;
        end
      end
      snapshot_trial("inputs", 255, 0);
    end

    // one 32-cell flow per input, so every flow counts eight full stripes
    for (int s = 0; s < PORTS; s++) begin
      model.clear();
      for (int i = 0; i < PORTS; i++) begin
        model.cells[i][(i + s) % PORTS] = 32;
      end
      snapshot_trial("deep", 255, 0);
    end

    // weights and partial stripes
    for (int t = 0; t < 10; t++) begin
      model.clear();
      for (int i = 0; i < PORTS; i++) begin
        random_flows(i, $urandom_range(20, 32), 12, 0, 0);
      end
      snapshot_trial("random", 255, 0);
    end

    // every flow aged
    for (int t = 0; t < 3; t++) begin
      model.clear();
      for (int i = 0; i < PORTS; i++) begin
        random_flows(i, $urandom_range(20, 32), 12, 100, 0);
      end
      snapshot_trial("aged", 2, 5);
    end

    // One flow of two stripes per input and output, aged barely past the
    // timeout. The second stripe is rebuilt from its stamp at the take of the
    // first and must be matched as aged in the very next slot.
    for (int t = 0; t < 16; t++) begin
      model.clear();
      for (int i = 0; i < PORTS; i++) begin
        model.cells[i][(i + t) % PORTS]     = 8;
        model.old_cells[i][(i + t) % PORTS] = 8;
      end
      snapshot_trial("reload", (t < 8) ? 3 : 9, (t < 8) ? 4 : 10);
    end

    // Every flow holds cells. Half the flows are old partial stripes, the
    // other half an old stripe with a fresh stripe behind, which must not
    // inherit the age of the first. Flows swap halves from one trial to the
    // next.
    for (int t = 0; t < 4; t++) begin
      model.clear();
      for (int i = 0; i < PORTS; i++) begin
        for (int d = 0; d < PORTS; d++) begin
          if ((i + d + t) % 2 == 0) begin
            model.cells[i][d]     = $urandom_range(1, 2);
            model.old_cells[i][d] = model.cells[i][d];
          end else begin
            model.cells[i][d]     = $urandom_range(5, 6);
            model.old_cells[i][d] = 4;
          end
        end
      end
      snapshot_trial("mixed", (t < 2) ? 48 : 128, (t < 2) ? 60 : 131);
    end
    for (int k = 0; k < ROTATION_SLOTS; k++) begin
      if (offsets_left[k]) begin
        $display("match: every trial fits with its first slot %0d slots after the SLOTS read, modulo 64", k);
      end
    end

    accept_sweep();
    urgent_sweep();
  endtask

  // ==========================================================================
  // Accept order
  // ==========================================================================
  // One input holds a full stripe for every output and no other input holds
  // cells, so every output grants it and its accept order alone picks one
  // stripe a slot. The release opens an accept group, so the eight takes
  // share one rotation and the outputs must start their stripes in the
  // input's order from output (group + source) mod 8.
  task automatic accept_trial(int source, int group);
    int    first;
    int    leave [PORTS];
    int    seen  [$];
    int    order [$];
    string seen_text;
    string order_text;

    model.clear();
    for (int d = 0; d < PORTS; d++) begin
      model.cells[source][d] = 4;
    end
    release_group = group;
    snapshot_trial($sformatf("accept %0d", source), 255, 0);
    release_group = -1;

    first = first_slot(release_slots);
    model.record_order = 1'b1;
    model.predict(first);
    model.record_order = 1'b0;

    // first egress beat of every stripe
    for (int d = 0; d < PORTS; d++) begin
      if (board.cycle_log[d].size() != 8) begin
        fail($sformatf("accept trial, input %0d: output %0d sent %0d cells, expected 8", source, d, board.cycle_log[d].size()));
      end
      leave[d] = board.cycle_log[d][4];
      seen.push_back(d);
      order.push_back(d);
    end
    seen.sort() with (leave[item]);
    order.sort() with (model.taken_slot[source][item]);

    seen_text  = "";
    order_text = "";
    foreach (seen[k]) begin
      seen_text  = {seen_text, $sformatf(" %0d@%0d", seen[k], leave[seen[k]])};
      order_text = {order_text, $sformatf(" %0d", order[k])};
    end
    for (int k = 1; k < PORTS; k++) begin
      if (seen[k] != order[k] || leave[seen[k]] <= leave[seen[k - 1]]) begin
        fail($sformatf("accept trial, input %0d, first slot %0d mod 64: outputs started their stripes in the order%s, the accept order gives%s",
                       source, first, seen_text, order_text));
        break;
      end
    end
    $display("accept trial input %0d group %0d: first slot %0d, outputs%s", source, group, first, seen_text);
  endtask

  task automatic accept_sweep();
    bit [PORTS-1:0] groups_done [PORTS];
    logic [31:0]    slots_now;
    int             lead;
    int             group;
    int             source;
    int             missing;

    if ($countones(offsets_left) != 1) begin
      fail($sformatf("accept trials: the match trials left %0d offsets from SLOTS, expected one", $countones(offsets_left)));
    end
    for (int i = 0; i < PORTS; i++) begin
      groups_done[i] = '0;
      for (int a = 0; a < PORTS; a++) begin
        for (int b = 0; b < PORTS; b++) begin
          model.preferred[i][a][b] = 1'b0;
        end
      end
    end

    // Pick the input from the group the release is expected to open, so
    // few trials wait for their group.
    lead = 24;
    for (int t = 0; t < 2 * ROTATION_SLOTS; t++) begin
      reg_read(ADDR_SLOTS, slots_now);
      group  = ((first_slot(slots_now) + lead + PORTS - 1) / PORTS) % PORTS;
      source = -1;
      for (int i = 0; i < PORTS && source < 0; i++) begin
        if (!groups_done[i][group]) begin
          source = i;
        end
      end
      for (int i = 0; i < PORTS && source < 0; i++) begin
        for (int g = 0; g < PORTS && source < 0; g++) begin
          if (!groups_done[i][g]) begin
            source = i;
            group  = g;
          end
        end
      end
      if (source < 0) begin
        break;
      end
      accept_trial(source, group);
      groups_done[source][group] = 1'b1;
      lead = ready_slots - int'(slots_now);
    end

    // every tie of two outputs decided both ways at every input
    missing = 0;
    for (int i = 0; i < PORTS; i++) begin
      if (groups_done[i] != '1) begin
        fail($sformatf("accept trials: input %0d missed accept groups %b", i, ~groups_done[i]));
      end
      for (int a = 0; a < PORTS; a++) begin
        for (int b = 0; b < PORTS; b++) begin
          if (a != b && !model.preferred[i][a][b]) begin
            missing++;
          end
        end
      end
    end
    if (missing != 0) begin
      fail($sformatf("accept trials: %0d ordered pairs of outputs never decided by the accept order", missing));
    end
    $display("accept: %0d inputs, every pair of outputs preferred both ways in all %0d accept groups", PORTS, PORTS);
  endtask

  // ==========================================================================
  // Urgent order
  // ==========================================================================
  // Every flow holds one old cell, and the hold turns all 64 urgent. The
  // lead input sends first, one cell a slot in the order given, and the
  // other inputs follow in a Latin square of slots, so no two waits at one
  // port start in the same slot. Every output grants the lead input while
  // it holds a cell there, so the lead accepts its outputs in the order of
  // their waits, and the other inputs give the outputs their ties.
  localparam int URGENT_TIMEOUT = 2;

  task automatic urgent_trial(int lead, queue_t order);
    queue_t input_shift;
    queue_t output_shift;
    int     first;

    input_shift  = '{0, 1, 2, 3, 4, 5, 6, 7};
    output_shift = '{0, 1, 2, 3, 4, 5, 6, 7};
    input_shift.shuffle();
    output_shift.shuffle();
    model.clear();
    for (int i = 0; i < PORTS; i++) begin
      for (int d = 0; d < PORTS; d++) begin
        model.cells[i][d]     = 1;
        model.old_cells[i][d] = 1;
        spread_rank[i][d]     = (i == lead) ? order[d] : PORTS + (input_shift[i] + output_shift[d]) % PORTS;
      end
    end
    spread_cells    = 1'b1;
    hold_for_urgent = 1'b1;
    snapshot_trial($sformatf("urgent %0d", lead), URGENT_TIMEOUT, URGENT_TIMEOUT + 2);
    spread_cells    = 1'b0;
    hold_for_urgent = 1'b0;

    first = first_slot(release_slots);
    model.record_urgent = 1'b1;
    model.predict(first);
    model.record_urgent = 1'b0;
    if (model.urgent_flows != PORTS * PORTS) begin
      fail($sformatf("urgent trial, lead input %0d: %0d of %0d flows urgent at the release from slot %0d mod 64",
                     lead, model.urgent_flows, PORTS * PORTS, first));
    end
  endtask

  // Each input leads twice, in one order of its outputs and then in the
  // reverse order. The other inputs' slots are drawn at random, so pairs
  // that these trials leave undecided get further trials, up to a limit.
  localparam int URGENT_EXTRA_TRIALS = 16;

  function automatic int urgent_missing();
    urgent_missing = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int a = 0; a < PORTS; a++) begin
        for (int b = 0; b < PORTS; b++) begin
          if (a != b && !model.output_won[p][a][b]) begin
            urgent_missing++;
          end
          if (a != b && !model.input_won[p][a][b]) begin
            urgent_missing++;
          end
        end
      end
    end
  endfunction

  task automatic urgent_sweep();
    queue_t order   [PORTS];
    queue_t reverse;
    queue_t extra;
    int     missing_outputs;
    int     missing_inputs;
    int     extra_trials;

    for (int p = 0; p < PORTS; p++) begin
      for (int a = 0; a < PORTS; a++) begin
        for (int b = 0; b < PORTS; b++) begin
          model.output_won[p][a][b] = 1'b0;
          model.input_won[p][a][b]  = 1'b0;
        end
      end
    end

    for (int lead = 0; lead < PORTS; lead++) begin
      order[lead] = '{0, 1, 2, 3, 4, 5, 6, 7};
      order[lead].shuffle();
      urgent_trial(lead, order[lead]);
    end
    for (int lead = 0; lead < PORTS; lead++) begin
      reverse.delete();
      foreach (order[lead][d]) begin
        reverse.push_back(PORTS - 1 - order[lead][d]);
      end
      urgent_trial(lead, reverse);
    end

    extra_trials = 0;
    while (urgent_missing() != 0 && extra_trials < URGENT_EXTRA_TRIALS) begin
      extra = '{0, 1, 2, 3, 4, 5, 6, 7};
      extra.shuffle();
      urgent_trial(extra_trials % PORTS, extra);
      extra_trials++;
    end

    // every urgent tie decided both ways at every port
    missing_outputs = 0;
    missing_inputs  = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int a = 0; a < PORTS; a++) begin
        for (int b = 0; b < PORTS; b++) begin
          if (a != b && !model.output_won[p][a][b]) begin
            missing_outputs++;
          end
          if (a != b && !model.input_won[p][a][b]) begin
            missing_inputs++;
          end
        end
      end
    end
    if (missing_outputs != 0 || missing_inputs != 0) begin
      fail($sformatf("urgent trials: %0d ordered pairs of inputs at an output and %0d of outputs at an input never decided by the wait order after %0d further trials",
                     missing_outputs, missing_inputs, extra_trials));
    end else begin
      $display("urgent: every pair of inputs at every output and of outputs at every input decided both ways by the wait order, %0d further trials",
               extra_trials);
    end
  endtask

  // ==========================================================================
  // Partial stripes that only aging can serve
  // ==========================================================================
  // Four feeders keep output hot matched in the first pass of every slot.
  // Each of the other four inputs streams full stripes to an output of its
  // own, or to the first feeder's output when its own is the hot one. It
  // sends the hot output a stripe A of four cells with a cell B right
  // behind it, and later a lone cell C once B has left. Only their age can
  // win them the hot output. Each must leave at least timeout slots after
  // its oldest cell came in and at most eight slots later: one slot for the
  // count of slot starts, one to the snapshot, one to the grant, one to the
  // first egress beat, three stripes ahead in the output queue and one of
  // margin. B is aged by the take of A, so it follows A directly.
  task automatic aging_phase(int timeout, int hot, int first_feeder);
    int          feeders      [4];
    int          victims      [4];
    int          streams      [4];
    cell_t       stripe_a     [4];
    cell_t       cell_b       [4];
    cell_t       cell_c       [4];
    int          victim_time  [4];
    int          lone_time    [4];
    int          waits        [3];
    cell_t       firsts       [3];
    int          id_before;
    int          id_after;
    int          stop;
    int          index;
    logic [31:0] aged_matches;

    reg_write(ADDR_TIMEOUT, timeout);
    timeout_now = timeout;
    id_before   = reg_submit(1'b0, ADDR_MATCH_AGED, '0);
    reg_wait(id_before);
    for (int j = 0; j < 4; j++) begin
      feeders[j]     = (first_feeder + j) % PORTS;
      victims[j]     = (first_feeder + 4 + j) % PORTS;
      streams[j]     = (victims[j] == hot) ? (first_feeder % PORTS) : victims[j];
      victim_time[j] = cycle + 400 + 8 * SLOT_CYCLES * j + 5 * j;
      lone_time[j]   = victim_time[j] + SLOT_CYCLES * timeout + 480 + 7 * j;
    end
    stop = lone_time[3] + SLOT_CYCLES * timeout + 400;
    for (int p = 0; p < PORTS; p++) begin
      board.source_log[p].delete();
      board.cycle_log[p].delete();
    end
    board.record_sources = 1'b1;

    while (cycle < stop) begin
      for (int j = 0; j < 4; j++) begin
        while (ingress[feeders[j]].queue.size() < 2) begin
          void'(offer(feeders[j], hot, cycle + 1));
        end
        if (cycle + 1 == victim_time[j]) begin
          stripe_a[j] = offer(victims[j], hot, cycle + 1);
          offer_cells(victims[j], hot, 3, cycle + 1);
          cell_b[j] = offer(victims[j], hot, cycle + 1);
        end
        if (cycle + 1 == lone_time[j]) begin
          cell_c[j] = offer(victims[j], hot, cycle + 1);
        end
        while (ingress[victims[j]].queue.size() < 2) begin
          void'(offer(victims[j], streams[j], cycle + 1));
        end
      end
      tick();
    end
    drain(3000);
    board.record_sources = 1'b0;
    id_after = reg_submit(1'b0, ADDR_MATCH_AGED, '0);
    reg_wait(id_after);
    aged_matches = reg_results[id_after] - reg_results[id_before];

    for (int j = 0; j < 4; j++) begin
      firsts = '{stripe_a[j], cell_b[j], cell_c[j]};
      for (int k = 0; k < 3; k++) begin
        if (!board.start_cycle_of.exists(cell_tools::tag_of(firsts[k]))) begin
          waits[k] = -1;
          continue;
        end
        waits[k] = board.start_cycle_of[cell_tools::tag_of(firsts[k])]
                   - board.accept_cycle_of[cell_tools::tag_of(firsts[k])];
        if (waits[k] < SLOT_CYCLES * timeout || waits[k] > SLOT_CYCLES * (timeout + 8)) begin
          fail($sformatf("aging at TIMEOUT %0d: stripe %s of input %0d to output %0d (cell %s) left after %0d cycles, outside %0d to %0d",
                         timeout, (k == 0) ? "A" : (k == 1) ? "B" : "C", victims[j], hot,
                         cell_tools::name_of(firsts[k]), waits[k],
                         SLOT_CYCLES * timeout, SLOT_CYCLES * (timeout + 8)));
        end
      end

      // B right behind A at the hot output
      index = -1;
      for (int k = 0; k < board.source_log[hot].size() && index < 0; k++) begin
        if (board.source_log[hot][k] == victims[j]) begin
          index = k;
        end
      end
      if (index >= 0 && index + 4 < board.source_log[hot].size() && board.source_log[hot][index + 4] != victims[j]) begin
        fail($sformatf("aging at TIMEOUT %0d: output %0d sent a cell of input %0d in cycle %0d between stripe A and cell B of input %0d, though B was aged by the take of A",
                       timeout, hot, board.source_log[hot][index + 4], board.cycle_log[hot][index + 4], victims[j]));
      end
      $display("aging at TIMEOUT %0d: input %0d to output %0d, stripe A left after %0d cycles, B after %0d, C after %0d",
               timeout, victims[j], hot, waits[0], waits[1], waits[2]);
    end
    if (aged_matches != 12) begin
      fail($sformatf("aging at TIMEOUT %0d: MATCH_AGED rose by %0d, expected 12 (stripes A, B and C of four inputs)",
                     timeout, aged_matches));
    end
  endtask

  // ==========================================================================
  // Aged flow behind a masked output
  // ==========================================================================
  // The last flow listed sends one cell, and the others stay backlogged and
  // aged at TIMEOUT 1, each fed at 1.25 times what the match model serves
  // it in 64 slots. The hot output keeps three credits and gets none back
  // for 40 cycles from the start of every slot pause_slot mod 64, so it has
  // four stripes in flight at the snapshots of the next two slots and is
  // masked in slots pause_slot + 2 and pause_slot + 3. A rotation alone puts
  // the lone flow first at its output and its input only in the second.
  // Every source other than the lone one feeds the hot output alone, so a
  // take seen at one of them is a grant of that output.
  localparam int MASK_WARMUP   = 3000;
  localparam int MASK_PAUSE    = 40;
  localparam int MASK_CREDITS  = 3;
  localparam int TAKE_SEEN     = 8;

  function automatic bit output_masked(int slot, int pause_slot);
    return (slot - pause_slot - 2 + ROTATION_SLOTS) % ROTATION_SLOTS < 2;
  endfunction

  task automatic masked_output_trial(queue_t flows, int pause_slot);
    real    period  [PORTS][PORTS];
    real    next    [PORTS][PORTS];
    int     grants  [int];
    queue_t sources;
    int     lone;
    int     hot;
    int     first_pause;
    int     send_at;
    cell_t  lone_cell;
    longint lone_tag;
    int     accepted;
    int     aged_slot;
    int     match_limit;
    int     unmasked;
    int     bound_cycle;
    int     window_first;
    int     window_end;
    int     waited;
    int     slot;
    int     cells_out;
    string  what;

    lone = flows[flows.size() - 2];
    hot  = flows[flows.size() - 1];
    what = $sformatf("masked output %0d", hot);
    reg_write(ADDR_TIMEOUT, 1);
    timeout_now = 1;
    withhold_credits(hot, (hot + 1) % PORTS);

    // service of the backlogged flows
    model.clear();
    for (int f = 0; f < flows.size(); f += 2) begin
      if (f < flows.size() - 2) begin
        model.cells[flows[f]][flows[f + 1]]     = 4 * ROTATION_SLOTS + 4;
        model.old_cells[flows[f]][flows[f + 1]] = 4 * ROTATION_SLOTS + 4;
      end
      if (flows[f + 1] == hot) begin
        sources.push_back(flows[f]);
      end
    end
    model.backlog_service();
    for (int f = 0; f < flows.size() - 2; f += 2) begin
      if (model.served_stripes[flows[f]][flows[f + 1]] == 0) begin
        fail($sformatf("bench: the match model never serves flow %0d to %0d of the %s", flows[f], flows[f + 1], what));
        return;
      end
      period[flows[f]][flows[f + 1]] = real'(SLOT_CYCLES * ROTATION_SLOTS)
                                       / (1.25 * 4.0 * model.served_stripes[flows[f]][flows[f + 1]]);
      next[flows[f]][flows[f + 1]]   = real'(cycle + 1 + f);
      what = $sformatf("%s, %0d>%0d every %.1f", what, flows[f], flows[f + 1], period[flows[f]][flows[f + 1]]);
    end
    $display("%s cycles", what);

    // credit pattern of the hot output
    first_pause = slot_number(cycle) + 1;
    while (first_pause % ROTATION_SLOTS != pause_slot) begin
      first_pause++;
    end
    egress[hot].lend(MASK_CREDITS);
    egress[hot].pause_from   = slot_start_cycle(first_pause);
    egress[hot].pause_every  = SLOT_CYCLES * ROTATION_SLOTS;
    egress[hot].pause_cycles = MASK_PAUSE;

    send_at      = cycle + MASK_WARMUP;
    accepted     = -1;
    bound_cycle  = cycle + 100000;
    window_end   = cycle + 100000;
    lone_tag     = -1;
    start_served(sources);
    while (cycle < window_end || (accepted >= 0 && !board.start_cycle_of.exists(lone_tag)
                                  && cycle < bound_cycle + 2 * SLOT_CYCLES)) begin
      if (cycle + 1 == send_at) begin
        lone_cell = offer(lone, hot, cycle + 1);
        lone_tag  = cell_tools::tag_of(lone_cell);
      end

      // The wait starts with the snapshot of the slot in which the cell
      // ages, the request is urgent from the second snapshot after it that
      // ends a slot 63 mod 64, and 64 unmasked slots later the match has
      // taken it. Its first egress beat follows the match slot's start
      // within 37 cycles into an empty output, 48 behind three stripes in
      // flight and 40 more if a pause of the credits falls in between.
      if (accepted < 0 && lone_tag >= 0 && board.accept_cycle_of.exists(lone_tag)) begin
        accepted    = board.accept_cycle_of[lone_tag];
        aged_slot   = slot_number(accepted + APPEND_DELAY - 3) + 1;
        match_limit = aged_slot;
        for (int marks = 0; marks < URGENT_MARKS; ) begin
          match_limit++;
          if (match_limit % ROTATION_SLOTS == ROTATION_SLOTS - 1) begin
            marks++;
          end
        end
        unmasked = 0;
        while (unmasked < ROTATION_SLOTS) begin
          match_limit++;
          if (!output_masked(match_limit, pause_slot)) begin
            unmasked++;
          end
        end
        bound_cycle  = slot_start_cycle(match_limit) + 37 + 3 * 4 * 4 + MASK_PAUSE;
        window_first = slot_number(accepted) + 1;
        window_end   = slot_start_cycle(window_first + ROTATION_SLOTS + 1);
      end

      for (int f = 0; f < flows.size() - 2; f += 2) begin
        while (next[flows[f]][flows[f + 1]] <= real'(cycle + 1)) begin
          void'(offer(flows[f], flows[f + 1], int'(next[flows[f]][flows[f + 1]])));
          next[flows[f]][flows[f + 1]] += period[flows[f]][flows[f + 1]];
        end
      end
      tick();
    end
    stop_served();
    for (int p = 0; p < PORTS; p++) begin
      ingress[p].clear_queue();
    end

    // lone cell within the bound
    if (accepted < 0) begin
      fail($sformatf("%s: the lone cell of flow %0d to %0d was never sent", what, lone, hot));
    end else if (!board.start_cycle_of.exists(lone_tag)) begin
      fail($sformatf("%s: the aged cell of flow %0d to %0d has waited %0d cycles and not left, bound %0d (match by slot %0d, aged in slot %0d)",
                     what, lone, hot, cycle - accepted, bound_cycle - accepted, match_limit, aged_slot));
    end else begin
      waited = board.start_cycle_of[lone_tag] - accepted;
      if (board.start_cycle_of[lone_tag] > bound_cycle) begin
        fail($sformatf("%s: the aged cell of flow %0d to %0d waited %0d cycles, bound %0d",
                       what, lone, hot, waited, bound_cycle - accepted));
      end
      $display("%s: the aged cell of flow %0d to %0d waited %0d cycles, bound %0d", what, lone, hot,
               waited, bound_cycle - accepted);
    end

    // The output must be granted in every slot of one rotation but the two
    // masked ones. Steps of one at the lone input are the lone cell.
    foreach (sources[k]) begin
      foreach (served_steps[sources[k]][n]) begin
        slot = slot_number(served_cycles[sources[k]][n] - TAKE_SEEN);
        if (sources[k] != lone || served_steps[sources[k]][n] == 1) begin
          grants[slot] = grants.exists(slot) ? grants[slot] + 1 : 1;
        end
      end
    end
    if (accepted >= 0) begin
      for (int n = window_first; n < window_first + ROTATION_SLOTS; n++) begin
        if (output_masked(n, pause_slot) == grants.exists(n) || (grants.exists(n) && grants[n] != 1)) begin
          fail($sformatf("%s: %0d takes for output %0d in slot %0d (%0d mod 64), expected %0d",
                         what, grants.exists(n) ? grants[n] : 0, hot, n, n % ROTATION_SLOTS,
                         output_masked(n, pause_slot) ? 0 : 1));
          break;
        end
      end
      cells_out = 0;
      foreach (board.cycle_log[hot][k]) begin
        if (board.cycle_log[hot][k] >= slot_start_cycle(window_first)
            && board.cycle_log[hot][k] < slot_start_cycle(window_first + ROTATION_SLOTS)) begin
          cells_out++;
        end
      end
      $display("%s: masked in slots %0d and %0d mod 64, %0d cells out in 64 slots, %.1f%% of line rate",
               what, (pause_slot + 2) % ROTATION_SLOTS, (pause_slot + 3) % ROTATION_SLOTS, cells_out,
               100.0 * cells_out / (ROTATION_SLOTS * SLOT_CYCLES / 4));
    end

    egress[hot].pause_every = 0;
    egress[hot].release_kept(0);
    drain(4000);
  endtask

  task automatic test_aging();
    int old_counts [4][3];

    // Held past the maximum age with one stripe in every flow, then past
    // the range of the stamps with two stripes in half the flows. The cell
    // slots are reused after each hold.
    for (int h = 0; h < 2; h++) begin
      model.clear();
      for (int i = 0; i < PORTS; i++) begin
        for (int d = 0; d < PORTS; d++) begin
          if (h == 0 || (i + d) % 2 == 0) begin
            model.cells[i][d]     = 4 * (h + 1);
            model.old_cells[i][d] = 4 * (h + 1);
          end
        end
      end
      snapshot_trial("held", 255, (h == 0) ? 300 : 600);

      // Some cell slots stay unused, so a mark that an append failed to
      // clear stays visible. Second stripes come in last, so their cells
      // take the highest slots in use.
      model.clear();
      for (int i = 0; i < PORTS; i++) begin
        for (int k = 0; k < 3 + 2 * h; k++) begin
          model.cells[i][(i + 1 + k) % PORTS] = 5;
        end
      end
      stripes_in_turn = 1'b1;
      snapshot_trial("reuse", 255, 0);
      stripes_in_turn = 1'b0;
    end

    // Old stripes whose second stripes came in last, with fresh cells added
    // near the end of a hold past the stamp range. The fresh cells take the
    // slots right after the old ones, and an append must clear the expiry
    // mark of its own slot only.
    old_counts = '{'{5, 5, 0}, '{5, 4, 0}, '{5, 5, 2}, '{5, 5, 6}};
    model.clear();
    for (int i = 0; i < PORTS; i++) begin
      for (int k = 0; k < 3; k++) begin
        model.cells[i][(i + 1 + 2 * k) % PORTS]     = old_counts[i % 4][k];
        model.old_cells[i][(i + 1 + 2 * k) % PORTS] = old_counts[i % 4][k];
        model.cells[i][(i + 2 + 2 * k) % PORTS]     = 4;
      end
    end
    stripes_in_turn = 1'b1;
    snapshot_trial("held", 255, 600);
    stripes_in_turn = 1'b0;

    // the victims need credits again
    for (int p = 0; p < PORTS; p++) begin
      egress[p].hold_returns = 1'b0;
      egress[p].owed        += 16;
    end
    aging_phase(128, 2, 0);
    aging_phase(128, 5, 4);
    aging_phase(255, 2, 0);
    aging_phase(255, 5, 4);

    // aged flows that a masked output starves under a rotation alone
    start_log();
    masked_output_trial('{1, 2, 2, 3, 3, 2, 5, 2, 7, 3, 3, 3}, 61);
    masked_output_trial('{0, 7, 1, 6, 2, 7, 6, 6, 7, 7, 1, 7}, 47);
    board.record_sources = 1'b0;
  endtask

  // ==========================================================================
  // Cell slots reused after a hold
  // ==========================================================================
  // Every output is masked while each input fills its 32 cell slots, in the
  // order below, so the slot of a cell is its place in that order. The hold
  // lasts past the maximum age, so every slot is marked as expired. Each
  // step then frees one slot per input by releasing its holder's output, and
  // the fifth cell of a held stripe's flow takes that slot. When the stripe
  // leaves, the fifth cell is the plane 0 cell of the new head stripe, whose
  // age must count from its own arrival.
  localparam int REUSE_LOW_FLOW  = 1;
  localparam int REUSE_HIGH_FLOW = 2;
  localparam int REUSE_LOW_HOLE  = 3;
  localparam int REUSE_HIGH_HOLE = 4;
  localparam int REUSE_KEEP      = 5;

  task automatic wait_delivered(int port, int count, string what);
    int target;
    int start;
    target = board.delivered_out[port] + count;
    start  = cycle;
    while (board.delivered_out[port] < target && cycle - start < 3000) begin
      tick();
    end
    if (board.delivered_out[port] < target) begin
      fail($sformatf("%s: output %0d delivered %0d of %0d cells", what, port,
                     count - (target - board.delivered_out[port]), count));
    end
  endtask

  // The hole's cells and the held stripes are aged, the fifth cells are not.
  task automatic reuse_step(int hole, int flow, int slot);
    int          id_before [3];
    int          id_after  [3];
    int          counted   [3];
    cell_t       fifth     [PORTS];
    string       what;

    what = $sformatf("reuse of cell slot %0d", slot);
    for (int k = 0; k < 3; k++) begin
      id_before[k] = reg_submit(1'b0, ADDR_MATCH_AGED + 12'(4 * k), '0);
    end
    reg_wait(id_before[2]);

    // free the slot
    give_credits(hole, 4 + PORTS);
    wait_delivered(hole, 4 + PORTS, what);

    // fifth cells, then the held stripes leave
    for (int i = 0; i < PORTS; i++) begin
      fifth[i] = offer(i, flow, cycle + 1);
    end
    while (peers_busy()) begin
      tick();
    end
    tick(2 * SLOT_CYCLES);
    give_credits(flow, 4 + 5 * PORTS);
    wait_delivered(flow, 4 + 5 * PORTS, what);

    for (int k = 0; k < 3; k++) begin
      id_after[k] = reg_submit(1'b0, ADDR_MATCH_AGED + 12'(4 * k), '0);
    end
    reg_wait(id_after[2]);
    for (int k = 0; k < 3; k++) begin
      counted[k] = int'(reg_results[id_after[k]] - reg_results[id_before[k]]);
    end
    if (counted[0] != 2 * PORTS || counted[1] != 0 || counted[2] != PORTS) begin
      fail($sformatf("%s: MATCH counters rose by %0d aged, %0d full, %0d partial, expected %0d, 0, %0d (the fifth cells in slot %0d are young)",
                     what, counted[0], counted[1], counted[2], 2 * PORTS, PORTS, slot));
    end
    for (int i = 0; i < PORTS; i++) begin
      if (board.start_cycle_of.exists(cell_tools::tag_of(fifth[i]))
          && board.start_cycle_of[cell_tools::tag_of(fifth[i])] - board.accept_cycle_of[cell_tools::tag_of(fifth[i])]
             >= SLOT_CYCLES * timeout_now) begin
        fail($sformatf("bench: %s, cell %s waited past the timeout", what, cell_tools::name_of(fifth[i])));
      end
    end
    $display("%s: matched %0d aged, %0d full, %0d partial", what, counted[0], counted[1], counted[2]);
  endtask

  task automatic test_reuse();
    int layout [$];
    int filler_start;
    int fill_done;

    reg_write(ADDR_TIMEOUT, 32'd255);
    timeout_now = 255;

    // mask every output
    filler_start = cycle + 2;
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(offer(p, p, filler_start + 64 * k));
      end
    end
    wait_until(filler_start + 4 * 64 + 16);

    // slots 2 and 19 hold the holes, 3 to 6 and 7 to 10 the stripes
    layout = '{REUSE_KEEP, REUSE_KEEP, REUSE_LOW_HOLE};
    repeat (4) layout.push_back(REUSE_LOW_FLOW);
    repeat (4) layout.push_back(REUSE_HIGH_FLOW);
    repeat (8) layout.push_back(REUSE_KEEP);
    layout.push_back(REUSE_HIGH_HOLE);
    repeat (12) layout.push_back(REUSE_KEEP);
    for (int i = 0; i < PORTS; i++) begin
      foreach (layout[k]) begin
        void'(offer(i, layout[k], cycle + 1));
      end
    end
    while (peers_busy()) begin
      tick();
    end
    fill_done = cycle;
    wait_until(fill_done + SLOT_CYCLES * 260);

    // high slot first, so no slot below it is written in between
    reuse_step(REUSE_HIGH_HOLE, REUSE_HIGH_FLOW, 19);
    reuse_step(REUSE_LOW_HOLE, REUSE_LOW_FLOW, 2);

    // the rest of the hold
    give_credits(REUSE_KEEP, 4 + 22 * PORTS);
    for (int p = 0; p < PORTS; p++) begin
      if (p != REUSE_KEEP && !(p >= REUSE_LOW_FLOW && p <= REUSE_HIGH_HOLE)) begin
        give_credits(p, 4);
      end
    end
    drain(6000);

    // every output from the input of its number and the next three
    for (int p = 0; p < PORTS; p++) begin
      egress[p].hold_returns = 1'b0;
      egress[p].owed        += 16;
    end
    for (int hot = 0; hot < PORTS; hot++) begin
      aging_phase(128, hot, (hot + 4) % PORTS);
    end
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  function automatic void configure(string test);
    board = new();
    for (int p = 0; p < PORTS; p++) begin
      ingress[p] = new(p, board);
      egress[p]  = new(p, board);
    end
    model            = new();
    timeout_now      = int'(TIMEOUT_RESET);
    offsets_left     = '1;
    cycle_limit      = 30000;
    reset_fall_cycle = -1;
    reg_last_issue   = -100;
    reg_due          = -1;
    case (test)
      "trickle": begin
        cycle_limit = 60000;
      end
      "reset": begin
        cycle_limit = 80000;
        for (int p = 0; p < PORTS; p++) begin
          egress[p].pool         = 4;
          egress[p].delay        = 40;
          egress[p].hold_returns = 1'b1;
        end
      end
      "backpressure": begin
        for (int p = 0; p < PORTS; p++) begin
          egress[p].pool         = 1 + p % 4;
          egress[p].hold_returns = 1'b1;
        end
      end
      "match", "aging", "reuse": begin
        cycle_limit = (test == "match") ? 160000 : 100000;
        board.keep_times = 1'b1;
        for (int p = 0; p < PORTS; p++) begin
          egress[p].pool         = 0;
          egress[p].hold_returns = 1'b1;
        end
      end
      "registers": begin
        cycle_limit = 40000;
        bus_noise   = 1'b1;
        for (int p = 0; p < PORTS; p++) begin
          ingress[p].gap_percent   = 20;
          ingress[p].stray_percent = 5;
          ingress[p].noise         = 1'b1;
        end
      end
      default: begin
      end
    endcase
  endfunction

  initial begin
    string test;
    rst_n      = 1'b1;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    ing_valid  = '0;
    ing_sop    = '0;
    ing_data   = '0;
    egr_credit = '0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    configure(test);
    if (test == "reset") begin
      power_up_held(0.5);
    end else begin
      power_up();
    end
    case (test)
      "workload":     test_workload();
      "latency":      test_latency();
      "reset":        test_reset();
      "race":         test_race();
      "count":        test_count();
      "trickle":      test_trickle();
      "backpressure": test_backpressure();
      "pattern":      test_pattern();
      "registers":    test_registers();
      "match":        test_match();
      "aging":        test_aging();
      "reuse":        test_reuse();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    finish_run(6000);
  end

endmodule
