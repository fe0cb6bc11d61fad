// ============================================================================
// bargello_tb_pkg.sv  Peer models and scoreboard of the testbench
// ============================================================================
package bargello_tb_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int          PORTS         = 8;
  localparam int          FLOWS         = 64;
  localparam int          INGRESS_DEPTH = 32;
  localparam int          SLOT_CYCLES   = 16;
  localparam int          PAYLOAD_BYTES = 56;
  localparam int          MAX_ERRORS    = 10;
  localparam logic [15:0] CELL_MARK     = 16'hCE11;

  // match of the specification
  localparam int          ITER_FULL     = 2;
  localparam int          ITER_PARTIAL  = 2;
  localparam int          KEY_AGED      = 16;
  localparam int          WEIGHT_MAX    = 15;

  typedef logic [511:0] cell_t;
  typedef logic [127:0] beat_t;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  class bench_log;
    static int    cycle;
    static int    errors;
    static string first_error;
    static bit    finished;

    // A run completes its time step after $finish, so later calls are
    // dropped to keep the verdict the last line.
    static function void finish_fail();
      if (!finished) begin
        $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
        finished = 1'b1;
      end
      $finish;
    endfunction

    static function void fail(string text);
      if (finished) begin
        return;
      end
      errors++;
      if (errors == 1) begin
        first_error = $sformatf("cycle %0d: %s", cycle, text);
      end
      $display("ERROR cycle %0d: %s", cycle, text);
      if (errors >= MAX_ERRORS) begin
        finish_fail();
      end
    endfunction
  endclass

  // ==========================================================================
  // Cells
  // ==========================================================================
  // Header: [2:0] destination, [10:8] source, [31:16] mark, [63:32] sequence
  // number within the flow. Bits [7:3] and [15:11] are random, since the
  // fabric must read only bits [2:0].
  class cell_tools;
    static int next_seq [FLOWS];

    static function bit chance(int percent);
      return $urandom_range(99) < percent;
    endfunction

    static function beat_t random_beat();
      return {$urandom(), $urandom(), $urandom(), $urandom()};
    endfunction

    static function longint tag_of(cell_t cell_bits);
      return {cell_bits[10:8], cell_bits[2:0], cell_bits[63:32]};
    endfunction

    static function string name_of(cell_t cell_bits);
      return $sformatf("input %0d output %0d seq %0d", cell_bits[10:8], cell_bits[2:0], cell_bits[63:32]);
    endfunction

    static function cell_t make(int source, int destination);
      cell_t cell_bits;
      int    flow;
      flow = source * PORTS + destination;
      for (int w = 0; w < 16; w++) begin
        cell_bits[32*w +: 32] = $urandom();
      end
      cell_bits[2:0]   = destination[2:0];
      cell_bits[10:8]  = source[2:0];
      cell_bits[31:16] = CELL_MARK;
      cell_bits[63:32] = next_seq[flow];
      next_seq[flow]++;
      return cell_bits;
    endfunction
  endclass

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  class scoreboard;
    cell_t expected      [FLOWS][$];
    int    expected_time [FLOWS][$];
    int    outstanding;
    int    outstanding_in [PORTS];
    int    accepted_in    [PORTS];
    int    delivered_out  [PORTS];
    int    last_progress  [PORTS];
    int    wait_bound;
    int    wait_longest;
    bit    wait_in_flow;
    int    wait_from;
    int    flow_last_start   [FLOWS];
    int    flow_wait_longest [FLOWS];
    int    window_start;
    int    window_end;
    int    window_cells;
    bit    keep_times;
    int    accept_cycle_of [longint];
    int    start_cycle_of  [longint];

    // stripes seen at egress
    int    stripe_flow  [PORTS];
    int    stripe_end   [PORTS];
    int    stripe_cells [PORTS];
    int    stripes_seen;

    // source of every cell delivered, per output
    bit    record_sources;
    int    source_log [PORTS][$];
    int    cycle_log  [PORTS][$];

    function new();
      window_start = -1;
      window_end   = -1;
      forget();
    endfunction

    function void accept(int port, cell_t cell_bits);
      int flow;
      flow = port * PORTS + int'(cell_bits[2:0]);
      expected[flow].push_back(cell_bits);
      expected_time[flow].push_back(bench_log::cycle);
      if (outstanding_in[port] == 0) begin
        last_progress[port] = bench_log::cycle;
      end
      outstanding++;
      outstanding_in[port]++;
      accepted_in[port]++;
      if (keep_times) begin
        accept_cycle_of[cell_tools::tag_of(cell_bits)] = bench_log::cycle;
      end
    endfunction

    // A new stripe starts on a change of flow, after an idle cycle or after
    // four cells. This holds only while egress credits are plentiful.
    function void count_stripe(int port, int flow, int start);
      if (flow == stripe_flow[port] && start == stripe_end[port] + 1 && stripe_cells[port] < 4) begin
        stripe_cells[port]++;
      end else begin
        stripes_seen++;
        stripe_cells[port] = 1;
      end
      stripe_flow[port] = flow;
      stripe_end[port]  = bench_log::cycle;
    endfunction

    function void deliver(int port, cell_t cell_bits, int start);
      int source;
      int flow;
      int found;
      int waited;
      if (cell_bits[31:16] != CELL_MARK) begin
        bench_log::fail($sformatf("output %0d: unknown cell, header %016h", port, cell_bits[63:0]));
        return;
      end
      source = int'(cell_bits[10:8]);
      flow   = source * PORTS + port;
      if (int'(cell_bits[2:0]) != port) begin
        bench_log::fail($sformatf("output %0d: cell %s delivered to the wrong port",
                                  port, cell_tools::name_of(cell_bits)));
        return;
      end
      if (expected[flow].size() == 0) begin
        bench_log::fail($sformatf("output %0d: cell %s not expected (duplicate, or accepted before a reset)",
                                  port, cell_tools::name_of(cell_bits)));
        return;
      end
      if (expected[flow][0] != cell_bits) begin
        found = -1;
        for (int k = 1; k < expected[flow].size(); k++) begin
          if (expected[flow][k] == cell_bits) begin
            found = k;
            break;
          end
        end
        if (found > 0) begin
          bench_log::fail($sformatf("output %0d: cell %s arrived ahead of seq %0d of its flow (lost or out of order)",
                                    port, cell_tools::name_of(cell_bits), expected[flow][0][63:32]));
          expected[flow].delete(found);
          expected_time[flow].delete(found);
        end else begin
          for (int b = 0; b < 4; b++) begin
            if (cell_bits[128*b +: 128] != expected[flow][0][128*b +: 128]) begin
              found = b;
              break;
            end
          end
          bench_log::fail($sformatf("output %0d: cell %s corrupted or lost, expected %s, first bad beat %0d",
                                    port, cell_tools::name_of(cell_bits),
                                    cell_tools::name_of(expected[flow][0]), found));
        end
        return;
      end

      // In order and intact. With wait_in_flow set, a cell waits from the
      // latest of its last ingress beat, the first egress beat of the cell
      // before it in its flow, and wait_from.
      waited = start - expected_time[flow][0];
      if (wait_in_flow) begin
        waited = start - max_of(max_of(expected_time[flow][0], flow_last_start[flow]), wait_from);
        flow_wait_longest[flow] = max_of(flow_wait_longest[flow], waited);
      end
      flow_last_start[flow] = start;
      void'(expected[flow].pop_front());
      void'(expected_time[flow].pop_front());
      outstanding--;
      outstanding_in[source]--;
      delivered_out[port]++;
      last_progress[source] = bench_log::cycle;
      if (waited > wait_longest) begin
        wait_longest = waited;
      end
      if (wait_bound > 0 && waited > wait_bound) begin
        bench_log::fail($sformatf("output %0d: cell %s waited %0d cycles, bound %0d",
                                  port, cell_tools::name_of(cell_bits), waited, wait_bound));
      end
      if (start >= window_start && start < window_end) begin
        window_cells++;
      end
      if (keep_times) begin
        start_cycle_of[cell_tools::tag_of(cell_bits)] = start;
      end
      if (record_sources) begin
        source_log[port].push_back(source);
        cycle_log[port].push_back(start);
      end
      count_stripe(port, flow, start);
    endfunction

    function int max_of(int first, int second);
      return (first > second) ? first : second;
    endfunction

    // A reset drops every cell inside the fabric and clears its counters.
    function void forget();
      for (int f = 0; f < FLOWS; f++) begin
        expected[f].delete();
        expected_time[f].delete();
      end
      outstanding = 0;
      for (int p = 0; p < PORTS; p++) begin
        outstanding_in[p] = 0;
        accepted_in[p]    = 0;
        delivered_out[p]  = 0;
        stripe_flow[p]    = -1;
      end
    endfunction

    function void report_missing(int limit);
      int reported;
      reported = 0;
      for (int f = 0; f < FLOWS && reported < limit; f++) begin
        if (expected[f].size() != 0) begin
          bench_log::fail($sformatf("cell %s accepted at cycle %0d never delivered (%0d cells of the flow missing)",
                                    cell_tools::name_of(expected[f][0]), expected_time[f][0], expected[f].size()));
          reported++;
        end
      end
    endfunction
  endclass

  // ==========================================================================
  // Match model
  // ==========================================================================
  // Replays the match slot after slot for requests that all stand in one
  // snapshot, with no output masked and no cell arriving later. The first
  // old_cells cells of a flow are old enough to age, the rest are not, so a
  // head stripe is aged while it holds one of them. The grant orders turn
  // with the slot number and the accept orders with the slot number over 8,
  // so the order of a slot repeats every ROTATION_SLOTS.
  //
  // An aged request turns urgent with the second snapshot of its wait that
  // ends a slot 63 mod 64. Urgent requests go by the snapshot that started
  // their wait, then by the lower port number, and other aged ties by the
  // rotation. first_wait gives the slot whose snapshot started the wait of
  // each flow aged before the replay and release_slot the first slot of the
  // replay, both in slots of the bench. A flow that is matched and stays
  // aged starts again behind all of them. With record_urgent set, every
  // urgent tie that the wait order decides and whose winner is matched is
  // noted in output_won and input_won.
  localparam int ROTATION_SLOTS = PORTS * PORTS;
  localparam int REPLAY_WAIT    = 1 << 24;
  localparam int KEY_URGENT     = KEY_AGED + 1;
  localparam int URGENT_MARKS   = 2;

  class match_model;
    int cells          [PORTS][PORTS];
    int old_cells      [PORTS][PORTS];
    int left           [PORTS][PORTS];
    int served_stripes [PORTS][PORTS];
    int taken_slot     [PORTS][PORTS];
    int first_wait     [PORTS][PORTS];
    int wait_start     [PORTS][PORTS];
    bit was_aged       [PORTS][PORTS];
    int marks          [PORTS][PORTS];
    int release_slot;
    int replay_step;
    int expected       [PORTS][$];
    bit record_order;
    bit preferred      [PORTS][PORTS][PORTS];
    bit record_urgent;
    bit output_won     [PORTS][PORTS][PORTS];
    bit input_won      [PORTS][PORTS][PORTS];
    int urgent_flows;
    int aged_flows;
    int matched_aged;
    int matched_full;
    int matched_partial;
    int slots;

    function void clear();
      for (int i = 0; i < PORTS; i++) begin
        for (int d = 0; d < PORTS; d++) begin
          cells[i][d]      = 0;
          old_cells[i][d]  = 0;
          first_wait[i][d] = 0;
        end
      end
    endfunction

    function int cells_from(int source);
      int total;
      total = 0;
      for (int d = 0; d < PORTS; d++) begin
        total += cells[source][d];
      end
      return total;
    endfunction

    function int cells_to(int destination);
      int total;
      total = 0;
      for (int i = 0; i < PORTS; i++) begin
        total += cells[i][destination];
      end
      return total;
    endfunction

    function bit aged(int source, int destination);
      return left[source][destination] != 0
             && cells[source][destination] - left[source][destination] < old_cells[source][destination];
    endfunction

    // key of a request, 0 when not eligible in the pass
    function int key(int source, int destination, bit full_pass);
      int n;
      n = left[source][destination];
      if (n == 0) begin
        return 0;
      end
      if (full_pass) begin
        if (aged(source, destination)) begin
          return (marks[source][destination] >= URGENT_MARKS) ? KEY_URGENT : KEY_AGED;
        end
        return (n / 4 > WEIGHT_MAX) ? WEIGHT_MAX : n / 4;
      end
      return (n < 4) ? n : 0;
    endfunction

    // wait of flow (a_source, a_destination) started before that of
    // (b_source, b_destination), which shares one port with it
    function bit waited_longer(int a_source, int a_destination, int b_source, int b_destination);
      if (wait_start[a_source][a_destination] != wait_start[b_source][b_destination]) begin
        return wait_start[a_source][a_destination] < wait_start[b_source][b_destination];
      end
      return (a_source == b_source) ? a_destination < b_destination : a_source < b_source;
    endfunction

    // first_slot is taken modulo 64 nearest to release_slot
    function void start_waits(int first_slot);
      int first;
      first       = release_slot + ((first_slot - release_slot) % ROTATION_SLOTS + ROTATION_SLOTS + 32) % ROTATION_SLOTS - 32;
      replay_step  = 0;
      urgent_flows = 0;
      aged_flows   = 0;
      for (int i = 0; i < PORTS; i++) begin
        for (int d = 0; d < PORTS; d++) begin
          was_aged[i][d]   = aged(i, d);
          wait_start[i][d] = first_wait[i][d];
          marks[i][d]      = 0;
          if (was_aged[i][d]) begin
            for (int n = first_wait[i][d] + 1; n < first; n++) begin
              if (n % ROTATION_SLOTS == ROTATION_SLOTS - 1) begin
                marks[i][d]++;
              end
            end
            aged_flows++;
            if (marks[i][d] >= URGENT_MARKS) begin
              urgent_flows++;
            end
          end
        end
      end
    endfunction

    // aged flows not yet urgent if the replay started at first_slot
    function int short_waits(int first_slot);
      for (int i = 0; i < PORTS; i++) begin
        for (int d = 0; d < PORTS; d++) begin
          left[i][d] = cells[i][d];
        end
      end
      start_waits(first_slot);
      return aged_flows - urgent_flows;
    endfunction

    // urgent tie at one port that the wait order decides
    function bit wait_decides(int a_source, int a_destination, int b_source, int b_destination);
      return key(a_source, a_destination, 1'b1) == KEY_URGENT && key(b_source, b_destination, 1'b1) == KEY_URGENT
             && wait_start[a_source][a_destination] != wait_start[b_source][b_destination];
    endfunction

    function void match_slot(int slot);
      int grant_start;
      int accept_start;
      int input_partner  [PORTS];
      int output_partner [PORTS];
      int grant          [PORTS];
      bit rival          [PORTS][PORTS];
      int best;
      int choice;
      int source;
      int destination;
      int take;
      bit full_pass;

      grant_start  = slot % PORTS;
      accept_start = (slot / PORTS) % PORTS;
      for (int p = 0; p < PORTS; p++) begin
        input_partner[p]  = -1;
        output_partner[p] = -1;
      end

      for (int pass = 0; pass < 2; pass++) begin
        full_pass = (pass == 0);
        for (int iteration = 0; iteration < (full_pass ? ITER_FULL : ITER_PARTIAL); iteration++) begin

          // output grant
          for (int d = 0; d < PORTS; d++) begin
            grant[d] = -1;
            best     = 0;
            if (output_partner[d] < 0) begin
              for (int k = 0; k < PORTS; k++) begin
                source = (grant_start + d + k) % PORTS;
                if (input_partner[source] < 0
                    && (key(source, d, full_pass) > best
                        || (best == KEY_URGENT && key(source, d, full_pass) == KEY_URGENT
                            && waited_longer(source, d, grant[d], d)))) begin
                  best     = key(source, d, full_pass);
                  grant[d] = source;
                end
              end
            end
            for (int k = 0; k < PORTS; k++) begin
              rival[d][k] = full_pass && grant[d] >= 0 && k != grant[d] && input_partner[k] < 0
                            && wait_decides(grant[d], d, k, d);
            end
          end

          // input accept
          for (int i = 0; i < PORTS; i++) begin
            if (input_partner[i] < 0) begin
              choice = -1;
              best   = 0;
              for (int k = 0; k < PORTS; k++) begin
                destination = (accept_start + i + k) % PORTS;
                if (grant[destination] == i
                    && (key(i, destination, full_pass) > best
                        || (best == KEY_URGENT && key(i, destination, full_pass) == KEY_URGENT
                            && waited_longer(i, destination, i, choice)))) begin
                  best   = key(i, destination, full_pass);
                  choice = destination;
                end
              end
              if (choice >= 0 && record_order && best != KEY_URGENT) begin
                for (int e = 0; e < PORTS; e++) begin
                  if (e != choice && grant[e] == i && key(i, e, full_pass) == best) begin
                    preferred[i][choice][e] = 1'b1;
                  end
                end
              end
              if (choice >= 0 && record_urgent && full_pass) begin
                for (int e = 0; e < PORTS; e++) begin
                  if (e != choice && grant[e] == i && wait_decides(i, choice, i, e)) begin
                    input_won[i][choice][e] = 1'b1;
                  end
                end
                for (int k = 0; k < PORTS; k++) begin
                  if (rival[choice][k]) begin
                    output_won[choice][i][k] = 1'b1;
                  end
                end
              end
              if (choice >= 0) begin
                input_partner[i]       = choice;
                output_partner[choice] = i;
                if (!full_pass) begin
                  matched_partial++;
                end else if (aged(i, choice)) begin
                  matched_aged++;
                end else begin
                  matched_full++;
                end
              end
            end
          end
        end
      end

      // stripes taken
      for (int i = 0; i < PORTS; i++) begin
        if (input_partner[i] >= 0) begin
          destination = input_partner[i];
          take        = (left[i][destination] < 4) ? left[i][destination] : 4;
          served_stripes[i][destination]++;
          taken_slot[i][destination] = slots;
          for (int c = 0; c < take; c++) begin
            expected[destination].push_back(i);
          end
          left[i][destination] -= take;
        end
      end

      // waits started by the snapshot at the end of the slot
      replay_step++;
      for (int i = 0; i < PORTS; i++) begin
        for (int d = 0; d < PORTS; d++) begin
          if (!aged(i, d)) begin
            marks[i][d] = 0;
          end else if (!was_aged[i][d] || input_partner[i] == d) begin
            wait_start[i][d] = REPLAY_WAIT + replay_step;
            marks[i][d]      = 0;
          end else if (slot % ROTATION_SLOTS == ROTATION_SLOTS - 1) begin
            marks[i][d]++;
          end
          was_aged[i][d] = aged(i, d);
        end
      end
    endfunction

    // Stripes of each flow matched over one rotation while every flow that
    // holds cells stays aged and keeps full stripes, which needs more than
    // 4 x ROTATION_SLOTS cells per flow, all of them old.
    function void backlog_service();
      for (int i = 0; i < PORTS; i++) begin
        expected[i].delete();
        for (int d = 0; d < PORTS; d++) begin
          left[i][d]           = cells[i][d];
          served_stripes[i][d] = 0;
        end
      end
      release_slot = 0;
      start_waits(0);
      for (int n = 0; n < ROTATION_SLOTS; n++) begin
        match_slot(n);
      end
    endfunction

    // service order at every output when the first match is that of
    // first_slot
    function void predict(int first_slot);
      bit waiting;
      matched_aged    = 0;
      matched_full    = 0;
      matched_partial = 0;
      waiting         = 1'b0;
      for (int i = 0; i < PORTS; i++) begin
        expected[i].delete();
        for (int d = 0; d < PORTS; d++) begin
          left[i][d]           = cells[i][d];
          served_stripes[i][d] = 0;
          if (cells[i][d] != 0) begin
            waiting = 1'b1;
          end
        end
      end
      start_waits(first_slot);
      slots = 0;
      while (waiting && slots < 200) begin
        match_slot((first_slot + slots) % ROTATION_SLOTS);
        slots++;
        waiting = 1'b0;
        for (int i = 0; i < PORTS; i++) begin
          for (int d = 0; d < PORTS; d++) begin
            if (left[i][d] != 0) begin
              waiting = 1'b1;
            end
          end
        end
      end
    endfunction
  endclass

  // ==========================================================================
  // Ingress peer
  // ==========================================================================
  // Sends queued cells on credits. Credit counts are held at zero while
  // fab_ready is low, and a pulse counts from the cycle after it is seen.
  class ingress_peer;
    int        port;
    scoreboard board;
    cell_t     queue      [$];
    int        release_at [$];
    cell_t     current;
    int        beat;
    int        credits;
    int        returned;
    int        done;
    int        stalls;
    int        stall_run;
    int        stall_longest;
    int        gap_percent;
    int        stray_percent;
    bit        noise;
    bit        junk_while_down;
    int        junk_beat;

    function new(int port_number, scoreboard shared_board);
      port      = port_number;
      board     = shared_board;
      junk_beat = port_number % 4;
    endfunction

    function void offer(cell_t cell_bits, int release_cycle);
      queue.push_back(cell_bits);
      release_at.push_back(release_cycle);
    endfunction

    function void clear_queue();
      queue.delete();
      release_at.delete();
    endfunction

    function bit busy();
      return queue.size() != 0 || beat != 0;
    endfunction

    function void clear_stalls();
      stalls        = 0;
      stall_longest = 0;
    endfunction

    // One cycle: drive the beat, then take the fabric's credit. The tiles'
    // registered outputs follow a reset two cycles late, so reset_tail marks
    // the first two cycles after the first rising edge of clk after rst_n
    // falls, in which a credit is allowed with fab_ready low.
    function void step(bit armed, bit ready, bit checking, bit first_ready_cycle, bit reset_tail, bit credit,
                       output logic valid, output logic sop, output beat_t data);
      int done_before;
      valid       = 1'b0;
      sop         = 1'b0;
      data        = noise ? cell_tools::random_beat() : '0;
      done_before = done;
      if (!armed) begin
        data = '0;
      end else if (!ready) begin
        credits     = 0;
        returned    = 0;
        done        = 0;
        beat        = 0;
        stall_run   = 0;
        done_before = 0;
        if (junk_while_down) begin
          valid     = 1'b1;
          sop       = junk_beat == 0;
          data      = cell_tools::random_beat();
          junk_beat = (junk_beat + 1) % 4;
        end
      end else if (beat != 0) begin
        if (!cell_tools::chance(gap_percent)) begin
          valid = 1'b1;
          data  = current[128*beat +: 128];
          beat++;
          if (beat == 4) begin
            beat = 0;
            done++;
            board.accept(port, current);
          end
        end
      end else if (queue.size() != 0 && release_at[0] <= bench_log::cycle) begin
        if (credits > 0) begin
          current = queue.pop_front();
          void'(release_at.pop_front());
          credits--;
          stall_run = 0;
          valid     = 1'b1;
          sop       = 1'b1;
          data      = current[127:0];
          beat      = 1;
        end else begin
          stalls++;
          stall_run++;
          if (stall_run > stall_longest) begin
            stall_longest = stall_run;
          end
        end
      end else if (cell_tools::chance(stray_percent)) begin
        valid = 1'b1;
        data  = cell_tools::random_beat();
      end

      // credits
      if (checking && credit && !ready && !reset_tail) begin
        bench_log::fail($sformatf("input %0d: credit returned while fab_ready is low", port));
      end
      if (checking && credit && first_ready_cycle) begin
        bench_log::fail($sformatf("input %0d: credit in the cycle in which fab_ready rose", port));
      end
      if (armed && ready && credit) begin
        credits++;
        returned++;
        if (checking && returned > INGRESS_DEPTH + done_before) begin
          bench_log::fail($sformatf("input %0d: %0d credits returned for %0d cells received, more than %0d cell slots allow",
                                    port, returned, done_before, INGRESS_DEPTH));
        end
      end
    endfunction
  endclass

  // ==========================================================================
  // Egress peer
  // ==========================================================================
  // Checks the egress stream and returns a credit for each cell after a
  // delay, from a pool that is offered again whenever fab_ready rises.
  class egress_peer;
    int        port;
    scoreboard board;
    int        beat;
    cell_t     current;
    int        start;
    int        held;
    int        owed;
    int        kept;
    int        due [$];
    int        pool;
    int        delay;
    int        jitter;
    int        gap;
    int        last_pulse;
    int        pulse_log [$];
    bit        hold_returns;
    bit        junk_while_down;
    int        pause_from;
    int        pause_every;
    int        pause_cycles;

    function new(int port_number, scoreboard shared_board);
      port       = port_number;
      board      = shared_board;
      pool       = 16;
      delay      = 3;
      last_pulse = -1000;
    endfunction

    function void release_kept(int extra);
      hold_returns = 1'b0;
      owed        += kept + extra;
      kept         = 0;
    endfunction

    // hand count of the kept credits back and return every later one
    function void lend(int count);
      hold_returns = 1'b0;
      owed        += count;
      kept        -= count;
    endfunction

    // no return for pause_cycles from pause_from, every pause_every cycles
    function bit paused();
      return pause_every > 0 && bench_log::cycle >= pause_from
             && (bench_log::cycle - pause_from) % pause_every < pause_cycles;
    endfunction

    function void schedule_return();
      int due_cycle;
      due_cycle = bench_log::cycle + delay + ((jitter > 0) ? $urandom_range(jitter) : 0);
      if (due.size() != 0 && due_cycle < due[$]) begin
        due_cycle = due[$];
      end
      due.push_back(due_cycle);
    endfunction

    function void watch(bit ready, bit reset_tail, logic valid, logic sop, beat_t data);
      if (!valid && (sop || data != '0)) begin
        bench_log::fail($sformatf("output %0d: sop or data not zero while valid is low", port));
      end
      if (!ready) begin
        if (valid && !reset_tail) begin
          bench_log::fail($sformatf("output %0d: egress beat while fab_ready is low", port));
        end
        beat = 0;
      end else if (valid) begin
        if (beat == 0) begin
          if (!sop) begin
            bench_log::fail($sformatf("output %0d: beat without sop outside a cell", port));
          end else begin
            if (held == 0) begin
              bench_log::fail($sformatf("output %0d: cell started without an egress credit", port));
            end else begin
              held--;
            end
            current[127:0] = data;
            start          = bench_log::cycle;
            beat           = 1;
          end
        end else begin
          if (sop) begin
            bench_log::fail($sformatf("output %0d: sop on beat %0d of a cell", port, beat));
          end
          current[128*beat +: 128] = data;
          beat++;
          if (beat == 4) begin
            beat = 0;
            board.deliver(port, current, start);
            if (hold_returns) begin
              kept++;
            end else begin
              schedule_return();
            end
          end
        end
      end else if (beat != 0) begin
        bench_log::fail($sformatf("output %0d: idle cycle after beat %0d of a cell", port, beat));
        beat = 0;
      end
    endfunction

    function logic drive(bit armed, bit ready);
      logic pulse;
      pulse = 1'b0;
      if (!armed) begin
        pulse = 1'b0;
      end else if (!ready) begin
        held = 0;
        owed = pool;
        kept = 0;
        due.delete();
        pulse_log.delete();
        pulse = junk_while_down && cell_tools::chance(50);
      end else begin
        while (due.size() != 0 && due[0] <= bench_log::cycle) begin
          void'(due.pop_front());
          owed++;
        end
        if (owed > 0 && bench_log::cycle - last_pulse >= gap && !paused()) begin
          pulse = 1'b1;
          owed--;
          held++;
          last_pulse = bench_log::cycle;
          if (pulse_log.size() < 8) begin
            pulse_log.push_back(bench_log::cycle);
          end
        end
      end
      return pulse;
    endfunction
  endclass

endpackage
