// ============================================================================
// matcher_tb.sv  Matcher against a behavioural match model
// ============================================================================
`timescale 1ns / 1ps

module matcher_tb;
  import fab_pkg::*;

  localparam int SLOTS_TO_RUN = 8000;
  localparam int AGED         = 0;
  localparam int FULL         = 1;
  localparam int PARTIAL      = 2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] req_weight = '0;
  logic [63:0]  req_aged = '0;
  logic [127:0] req_partial = '0;
  logic [7:0]   slot_release = '0;

  logic [3:0]   phase;
  logic         slot_start;
  logic [7:0]   grant_valid;
  logic [23:0]  grant_port;
  logic [7:0]   select_valid;
  logic [23:0]  select_input;
  logic [7:0]   rx_start;
  logic [23:0]  inflight;
  logic         match_valid;
  logic [3:0]   match_aged;
  logic [3:0]   match_full;
  logic [3:0]   match_partial;

  spine_matcher dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .req_weight    (req_weight),
    .req_aged      (req_aged),
    .req_partial   (req_partial),
    .slot_release  (slot_release),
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

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Model state
  // ==========================================================================
  int weight   [8][8];
  bit aged     [8][8];
  int partial  [8][8];
  bit masked   [8];
  int in_flight[8];
  int rr;
  int accept_rr;
  int wait_start[8][8];
  bit waited    [8][8];
  bit urgent    [8][8];

  bit in_matched [8];
  bit out_matched[8];
  int out_partner[8];
  int out_pass   [8];
  int pass_count [3];

  bit expect_select_valid[8];
  int expect_select_input[8];
  int expect_counts      [3];

  int errors;
  int slots_seen;
  int grants_seen;
  int masked_seen;
  int count_seen [3];
  int urgent_seen;
  int urgent_ties;
  int wait_decided;

  function automatic bit first_in_rotation(int a, int b, int start);
    return ((a - start + 8) % 8) < ((b - start + 8) % 8);
  endfunction

  function automatic bit requested(int pass, int i, int d);
    case (pass)
      AGED:    return aged[i][d];
      FULL:    return aged[i][d] || weight[i][d] > 0;
      default: return partial[i][d] > 0;
    endcase
  endfunction

  // two urgent requests go by the snapshot that started their wait, then by the lower number
  function automatic bit by_wait(int pass, int i, int d);
    return pass != PARTIAL && urgent[i][d];
  endfunction

  function automatic bit output_prefers(int pass, int i, int j, int d);
    if (!by_wait(pass, i, d)) return first_in_rotation(i, j, (rr + d) % 8);
    return wait_start[i][d] < wait_start[j][d] || (wait_start[i][d] == wait_start[j][d] && i < j);
  endfunction

  function automatic bit input_prefers(int pass, int i, int d, int e);
    if (!by_wait(pass, i, d)) return first_in_rotation(d, e, (accept_rr + i) % 8);
    return wait_start[i][d] < wait_start[i][e] || (wait_start[i][d] == wait_start[i][e] && d < e);
  endfunction

  function automatic int key_of(int pass, int i, int d);
    case (pass)
      AGED:    return urgent[i][d] ? 1 : 0;
      FULL:    return urgent[i][d] ? KEY_AGED + 1 : aged[i][d] ? KEY_AGED : weight[i][d];
      default: return partial[i][d];
    endcase
  endfunction

  // ==========================================================================
  // Reference match
  // ==========================================================================
  task automatic run_match();
    int schedule[$];
    bit grant[8][8];

    for (int k = 0; k < ITER_AGED; k++) schedule.push_back(AGED);
    for (int k = 0; k < ITER_FULL; k++) schedule.push_back(FULL);
    for (int k = 0; k < ITER_PARTIAL; k++) schedule.push_back(PARTIAL);

    for (int n = 0; n < 8; n++) begin
      in_matched[n]  = 0;
      out_matched[n] = 0;
      out_partner[n] = 0;
      out_pass[n]    = 0;
    end
    for (int p = 0; p < 3; p++) pass_count[p] = 0;

    foreach (schedule[k]) begin
      int pass;
      pass = schedule[k];

      // output grant
      for (int d = 0; d < 8; d++) begin
        int best;
        best = -1;
        for (int i = 0; i < 8; i++) grant[d][i] = 0;
        if (out_matched[d] || masked[d]) continue;
        for (int i = 0; i < 8; i++) begin
          int key_i;
          int key_best;
          if (in_matched[i] || !requested(pass, i, d)) continue;
          key_i = key_of(pass, i, d);
          if (best < 0) begin
            best = i;
            continue;
          end
          key_best = key_of(pass, best, d);
          if (key_i == key_best && by_wait(pass, i, d)) begin
            urgent_ties++;
            if (output_prefers(pass, i, best, d) != first_in_rotation(i, best, (rr + d) % 8)) wait_decided++;
          end
          if (key_i > key_best || (key_i == key_best && output_prefers(pass, i, best, d))) best = i;
        end
        if (best >= 0) grant[d][best] = 1;
      end

      // input accept
      for (int i = 0; i < 8; i++) begin
        int best;
        best = -1;
        for (int d = 0; d < 8; d++) begin
          int key_d;
          int key_best;
          if (!grant[d][i]) continue;
          key_d = key_of(pass, i, d);
          if (best < 0) begin
            best = d;
            continue;
          end
          key_best = key_of(pass, i, best);
          if (key_d == key_best && by_wait(pass, i, d)) begin
            urgent_ties++;
            if (input_prefers(pass, i, d, best) != first_in_rotation(d, best, (accept_rr + i) % 8)) wait_decided++;
          end
          if (key_d > key_best || (key_d == key_best && input_prefers(pass, i, d, best))) best = d;
        end
        if (best >= 0) begin
          in_matched[i]     = 1;
          out_matched[best] = 1;
          out_partner[best] = i;
          out_pass[best]    = (pass == FULL && aged[i][best]) ? AGED : pass;
          pass_count[out_pass[best]]++;
        end
      end
    end
  endtask

  // ==========================================================================
  // Slot record for the reference model
  // ==========================================================================
  // One line per slot: slot number, rr, accept_rr, mask, the aged, weight
  // and partial tables, the granted output of every input (-1 for none) and
  // the three match counts.
  task automatic write_slot();
    string line;
    line = $sformatf("%0d %0d %0d %02x ", slots_seen, rr, accept_rr, {masked[7], masked[6], masked[5], masked[4], masked[3], masked[2], masked[1], masked[0]});
    for (int i = 0; i < 8; i++) begin
      for (int d = 0; d < 8; d++) line = {line, $sformatf("%0d", aged[i][d])};
    end
    line = {line, " "};
    for (int i = 0; i < 8; i++) begin
      for (int d = 0; d < 8; d++) line = {line, $sformatf("%x", 4'(weight[i][d]))};
    end
    line = {line, " "};
    for (int i = 0; i < 8; i++) begin
      for (int d = 0; d < 8; d++) line = {line, $sformatf("%0d", partial[i][d])};
    end
    for (int i = 0; i < 8; i++) begin
      line = {line, $sformatf(" %0d", grant_valid[i] ? int'(grant_port[3*i +: 3]) : -1)};
    end
    line = {line, $sformatf(" %0d %0d %0d", match_aged, match_full, match_partial)};
    $fwrite(dump, "%s\n", line);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  int density;
  int weight_range;
  int release_rate;
  int aged_rate;
  int full_rate;
  bit hold_aged;
  bit paced;
  int reage_rate;
  bit aged_held[8][8];
  bit blocked  [8][64];

  // Paced epochs hold most flows aged and release every output once per slot
  // except in blocked match slots, so each output is masked in the same
  // slots of every 8 or 64. The flows those slots serve in the rotation
  // wait until they turn urgent.
  task automatic new_epoch();
    hold_aged    = $urandom_range(0, 3) != 0;
    paced        = hold_aged && $urandom_range(0, 3) != 0;
    density      = hold_aged ? $urandom_range(60, 100) : $urandom_range(5, 90);
    weight_range = ($urandom_range(0, 1) == 1) ? 2 : 15;
    release_rate = hold_aged ? $urandom_range(16, 64) : $urandom_range(4, 48);
    aged_rate    = hold_aged ? $urandom_range(40, 100) : $urandom_range(0, 40);
    full_rate    = ($urandom_range(0, 2) == 0) ? 10 : 100;
    reage_rate   = $urandom_range(70, 100);
    for (int d = 0; d < 8; d++) begin
      int period;
      int share;
      period = ($urandom_range(0, 1) == 1) ? 8 : 64;
      share  = $urandom_range(20, 60);
      for (int n = 0; n < period; n++) blocked[d][n] = $urandom_range(0, 99) < share;
      for (int n = period; n < 64; n++) blocked[d][n] = blocked[d][n % period];
    end
  endtask

  // A matched flow mostly stays aged at the next snapshot, which restarts its
  // wait. Held flows are rarely dropped, so waits run past 128 slots.
  task automatic update_held(bit matched[8][8]);
    for (int i = 0; i < 8; i++) begin
      for (int d = 0; d < 8; d++) begin
        if (matched[i][d]) aged_held[i][d] = $urandom_range(0, 99) < reage_rate;
        else if (aged_held[i][d]) aged_held[i][d] = $urandom_range(0, 999) >= 2;
        else aged_held[i][d] = $urandom_range(0, 99) < aged_rate / 4;
      end
    end
  endtask

  task automatic drive_releases(int slot_phase);
    for (int d = 0; d < 8; d++) begin
      if (paced) slot_release[d] = (in_flight[d] > 0) && slot_phase == 2 && !blocked[d][(slots_seen + 1) % 64];
      else slot_release[d] = (in_flight[d] > 0) && ($urandom_range(1, release_rate) == 1);
    end
  endtask

  task automatic drive_requests();
    for (int i = 0; i < 8; i++) begin
      for (int d = 0; d < 8; d++) begin
        bit present;
        present = $urandom_range(0, 99) < density;
        req_weight[4*(8*i+d) +: 4] = (present && $urandom_range(0, 99) < full_rate) ? 4'($urandom_range(0, weight_range)) : 4'd0;
        req_aged[8*i+d]            = hold_aged ? aged_held[i][d] : present && ($urandom_range(0, 99) < aged_rate);
        req_partial[2*(8*i+d) +: 2] = present ? 2'($urandom_range(0, 3)) : 2'd0;
      end
    end
  endtask

  // ==========================================================================
  // Checks, one per cycle
  // ==========================================================================
  int    cycle;
  int    seed;
  string dump_name;
  int    dump;

  initial begin
    int slot_phase;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    dump = 0;
    if ($value$plusargs("dump=%s", dump_name)) dump = $fopen(dump_name, "w");
    errors = 0;
    for (int d = 0; d < 8; d++) begin
      in_flight[d]           = 0;
      expect_select_valid[d] = 0;
      expect_select_input[d] = 0;
    end
    for (int p = 0; p < 3; p++) expect_counts[p] = 0;
    rr = 0;
    accept_rr = 0;
    for (int i = 0; i < 8; i++) begin
      for (int d = 0; d < 8; d++) begin
        wait_start[i][d] = 0;
        waited[i][d]     = 0;
        urgent[i][d]     = 0;
        aged_held[i][d]  = 0;
      end
    end
    new_epoch();

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    slot_phase = 0;

    for (cycle = 0; slots_seen < SLOTS_TO_RUN; cycle++) begin

      // slot timer
      if (phase != 4'(slot_phase)) begin
        $display("ERROR cycle %0d: phase %0d, expected %0d", cycle, phase, slot_phase);
        errors++;
      end
      if (slot_start != (slot_phase == 0)) begin
        $display("ERROR cycle %0d: slot_start %0b in phase %0d", cycle, slot_start, slot_phase);
        errors++;
      end

      // grants and selects
      if (slot_phase == PHASE_GRANT) begin
        if (dump != 0) write_slot();
        for (int i = 0; i < 8; i++) begin
          if (grant_valid[i] != in_matched[i]) begin
            $display("ERROR cycle %0d: grant_valid[%0d] %0b, expected %0b", cycle, i, grant_valid[i], in_matched[i]);
            errors++;
          end
        end
        for (int d = 0; d < 8; d++) begin
          if (out_matched[d] && grant_port[3*out_partner[d] +: 3] != 3'(d)) begin
            $display("ERROR cycle %0d: grant_port[%0d] %0d, expected %0d", cycle, out_partner[d], grant_port[3*out_partner[d] +: 3], d);
            errors++;
          end
          expect_select_valid[d] = out_matched[d];
          expect_select_input[d] = out_partner[d];
          if (out_matched[d]) grants_seen++;
        end
        for (int p = 0; p < 3; p++) begin
          expect_counts[p] = pass_count[p];
          count_seen[p] += pass_count[p];
        end
        if (!match_valid || match_aged != 4'(expect_counts[AGED]) || match_full != 4'(expect_counts[FULL]) || match_partial != 4'(expect_counts[PARTIAL])) begin
          $display("ERROR cycle %0d: match counts %0d/%0d/%0d valid %0b, expected %0d/%0d/%0d", cycle, match_aged, match_full, match_partial, match_valid, expect_counts[AGED], expect_counts[FULL], expect_counts[PARTIAL]);
          errors++;
        end
      end else begin
        if (grant_valid != '0 || match_valid) begin
          $display("ERROR cycle %0d: grant_valid %b or match_valid outside phase %0d", cycle, grant_valid, PHASE_GRANT);
          errors++;
        end
      end

      for (int d = 0; d < 8; d++) begin
        if (select_valid[d] != expect_select_valid[d] || (expect_select_valid[d] && select_input[3*d +: 3] != 3'(expect_select_input[d]))) begin
          $display("ERROR cycle %0d: select of output %0d is %0b/%0d, expected %0b/%0d", cycle, d, select_valid[d], select_input[3*d +: 3], expect_select_valid[d], expect_select_input[d]);
          errors++;
        end
        if (rx_start[d] != (slot_phase == 0 && expect_select_valid[d])) begin
          $display("ERROR cycle %0d: rx_start[%0d] %0b in phase %0d", cycle, d, rx_start[d], slot_phase);
          errors++;
        end
        if (inflight[3*d +: 3] != 3'(in_flight[d])) begin
          $display("ERROR cycle %0d: in-flight count of output %0d is %0d, expected %0d", cycle, d, inflight[3*d +: 3], in_flight[d]);
          errors++;
        end
      end

      if (errors > 20) break;

      // inputs of this cycle
      drive_requests();
      drive_releases(slot_phase);

      // model at the edge that ends this cycle
      if (slot_phase == 15) begin
        bit matched[8][8];
        bit cycle_start;

        // wait starts and urgency at this snapshot, from the match of this slot
        cycle_start = slots_seen % 64 == 63;
        for (int i = 0; i < 8; i++) begin
          for (int d = 0; d < 8; d++) begin
            bit start;
            matched[i][d] = out_matched[d] && out_partner[d] == i;
            start = req_aged[8*i+d] && (!aged[i][d] || matched[i][d]);
            if (start) wait_start[i][d] = slots_seen;
            if (!req_aged[8*i+d] || start) begin
              waited[i][d] = 0;
              urgent[i][d] = 0;
            end else if (cycle_start) begin
              urgent[i][d] = waited[i][d];
              waited[i][d] = 1;
            end
            if (urgent[i][d]) urgent_seen++;
          end
        end
        update_held(matched);

        for (int i = 0; i < 8; i++) begin
          for (int d = 0; d < 8; d++) begin
            weight[i][d]  = req_weight[4*(8*i+d) +: 4];
            aged[i][d]    = req_aged[8*i+d];
            partial[i][d] = req_partial[2*(8*i+d) +: 2];
          end
        end
        for (int d = 0; d < 8; d++) begin
          masked[d] = (in_flight[d] == 4);
          if (masked[d]) masked_seen++;
        end
        if (rr == 7) accept_rr = (accept_rr + 1) % 8;
        rr = (rr + 1) % 8;
        slots_seen++;
        if (slots_seen % 400 == 0) new_epoch();
      end
      if (slot_phase == 0 && cycle > 0) run_match();

      for (int d = 0; d < 8; d++) begin
        if (slot_release[d]) in_flight[d]--;
        if (slot_phase == PHASE_GRANT - 1 && out_matched[d]) in_flight[d]++;
      end

      slot_phase = (slot_phase + 1) % 16;
      @(negedge clk);
    end

    $display("slots %0d, grants %0d (aged %0d, full %0d, partial %0d), masked outputs %0d, urgent requests %0d, urgent ties %0d (%0d against the rotation), errors %0d",
             slots_seen, grants_seen, count_seen[AGED], count_seen[FULL], count_seen[PARTIAL], masked_seen, urgent_seen, urgent_ties, wait_decided, errors);
    if (dump != 0) $fclose(dump);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2000000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
