// ============================================================================
// spine_matcher.sv  Slot timer and iterative stripe matcher
// ============================================================================
module spine_matcher
  import fab_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // requests of every global input, straight from the tile ports
  input  logic [PORTS*PORTS*WEIGHT_BITS-1:0]  req_weight,
  input  logic [PORTS*PORTS-1:0]              req_aged,
  input  logic [PORTS*PORTS*PARTIAL_BITS-1:0] req_partial,
  input  logic [PORTS-1:0]                    slot_release,

  // slot timer
  output logic [PHASE_BITS-1:0]               phase,
  output logic                                slot_start,

  // grants per input, selects per output
  output logic [PORTS-1:0]                    grant_valid,
  output logic [PORTS*PORT_BITS-1:0]          grant_port,
  output logic [PORTS-1:0]                    select_valid,
  output logic [PORTS*PORT_BITS-1:0]          select_input,
  output logic [PORTS-1:0]                    rx_start,
  output logic [PORTS*PORT_BITS-1:0]          inflight,

  // matches of the slot, by pass
  output logic                                match_valid,
  output logic [3:0]                          match_aged,
  output logic [3:0]                          match_full,
  output logic [3:0]                          match_partial
);

  // Assertions start after four cycles of reset, so a random start state is
  // never judged.
  logic [2:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (reset_cycles != 3'd4) begin
      reset_cycles <= rst_n ? 3'd0 : reset_cycles + 3'd1;
    end
  end

  localparam int PAIRS       = PORTS * (PORTS - 1) / 2;
  localparam int ITERATIONS  = ITER_FULL + ITER_PARTIAL;
  localparam int LAST_ACCEPT = 2 * ITERATIONS;

  localparam logic [1:0] PASS_AGED    = 2'd0;
  localparam logic [1:0] PASS_FULL    = 2'd1;
  localparam logic [1:0] PASS_PARTIAL = 2'd2;

  localparam logic [PHASE_BITS-1:0] PHASE_LAST     = PHASE_BITS'(SLOT_CYCLES - 1);
  localparam logic [PHASE_BITS-1:0] PHASE_SNAPSHOT = PHASE_LAST;
  localparam logic [PHASE_BITS-1:0] PHASE_LOAD     = PHASE_BITS'(PHASE_GRANT - 1);

  // index of the unordered pair (a, b), a < b
  function automatic int pair_index(input int a, input int b);
    pair_index = a * (2 * PORTS - a - 1) / 2 + (b - a - 1);
  endfunction

  // a comes before b (a < b) in the rotation that starts at start
  function automatic logic rotation_first(input int a, input int b, input logic [PORT_BITS-1:0] start);
    rotation_first = !((int'(start) > a) && (int'(start) <= b));
  endfunction

  // ==========================================================================
  // Slot timer
  // ==========================================================================
  // rr rotates the grant orders every slot and accept_rr the accept orders
  // every eight slots, so every pair of orders recurs once in 64 slots.
  logic [PORT_BITS-1:0] rr;
  logic [PORT_BITS-1:0] accept_rr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= '0;
      rr         <= '0;
      accept_rr  <= '0;
      slot_start <= 1'b1;
    end else begin
      phase      <= phase + 1'b1;
      slot_start <= (phase == PHASE_LAST);
      if (phase == PHASE_LAST) begin
        rr <= rr + 1'b1;
      end
      if (phase == PHASE_LAST && rr == PORT_BITS'(PORTS - 1)) begin
        accept_rr <= accept_rr + 1'b1;
      end
    end
  end

  // iteration schedule
  function automatic logic grant_at(input logic [PHASE_BITS-1:0] p);
    grant_at = p[0] && (int'(p) < LAST_ACCEPT);
  endfunction

  // aged requests take part in the full pass, so there is no aged pass
  function automatic logic full_at(input logic [PHASE_BITS-1:0] p);
    full_at = ((int'(p) - 1) / 2 < ITER_FULL);
  endfunction

  // The pass is decoded two phases ahead, because the pair order of an
  // iteration is loaded in the cycle before its grant cycle.
  logic order_load;
  logic order_full;
  logic grant_cycle;
  logic pass_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_load  <= grant_at(PHASE_BITS'(1));
      order_full  <= full_at(PHASE_BITS'(1));
      grant_cycle <= 1'b0;
      pass_full   <= 1'b0;
    end else begin
      order_load  <= grant_at(phase + PHASE_BITS'(2));
      order_full  <= full_at(phase + PHASE_BITS'(2));
      grant_cycle <= order_load;
      pass_full   <= order_full;
    end
  end

  // ==========================================================================
  // Request snapshot
  // ==========================================================================
  logic                                snapshot_clk;
  logic [PORTS*PORTS*WEIGHT_BITS-1:0]  snap_weight;
  logic [PORTS*PORTS-1:0]              snap_aged;
  logic [PORTS*PORTS*PARTIAL_BITS-1:0] snap_partial;
  logic [PORTS-1:0]                    snap_mask;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      ((phase == PHASE_SNAPSHOT) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!rst_n) begin
      snap_weight  <= '0;
      snap_aged    <= '0;
      snap_partial <= '0;
      snap_mask    <= '0;
    end else begin
      snap_weight  <= req_weight;
      snap_aged    <= req_aged;
      snap_partial <= req_partial;
      for (int d = 0; d < PORTS; d++) begin
        snap_mask[d] <= (inflight[PORT_BITS*d +: PORT_BITS] == PORT_BITS'(STRIPE_SLOTS));
      end
    end
  end

  // ==========================================================================
  // Aged order
  // ==========================================================================
  // A flow's wait starts at the first snapshot that sees it aged, and again
  // at the snapshot after each of its matches while it stays aged. A wait
  // that spans two starts of the 64-slot cycle turns the request urgent,
  // above every aged key, because a mask that recurs in a flow's slot of the
  // rotation would otherwise hold it for ever. Urgent requests are ordered
  // by the start of their wait, so one can only be passed by flows that
  // started before it, and each of those restarts behind it once matched.
  // Waits that start together go by the lower number. Bit N of slice k
  // holds whether flow a or flow b of pair N started first, at output k
  // (inputs a and b) and at input k (outputs a and b).
  logic [PORTS-1:0]           matched_output;
  logic [PORTS*PORT_BITS-1:0] output_partner;
  logic [PORTS*PORTS-1:0]     matched_flow;
  logic [PORTS*PORTS-1:0]     wait_start;
  logic                       cycle_start;
  logic [PORTS*PORTS-1:0]     snap_waited;
  logic [PORTS*PORTS-1:0]     snap_urgent;
  logic [PORTS*PAIRS-1:0]     output_age;
  logic [PORTS*PAIRS-1:0]     input_age;
  logic                       wait_clk;

  // Loaded with the snapshot on a gate of its own, which halves the load of
  // each gated clock net.
  clock_gate u_wait_gate (
    .clk         (clk),
    .enable      ((phase == PHASE_SNAPSHOT) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  assign cycle_start = (rr == PORT_BITS'(PORTS - 1)) && (accept_rr == PORT_BITS'(PORTS - 1));

  for (genvar i = 0; i < PORTS; i++) begin : g_flow_input
    for (genvar d = 0; d < PORTS; d++) begin : g_flow_output
      localparam int F = PORTS * i + d;

      assign matched_flow[F] = matched_output[d] && (output_partner[PORT_BITS*d +: PORT_BITS] == PORT_BITS'(i));
      assign wait_start[F]   = req_aged[F] && (!snap_aged[F] || matched_flow[F]);

      always_ff @(posedge wait_clk) begin
        if (!rst_n) begin
          snap_waited[F] <= 1'b0;
          snap_urgent[F] <= 1'b0;
        end else if (!req_aged[F] || wait_start[F]) begin
          snap_waited[F] <= 1'b0;
          snap_urgent[F] <= 1'b0;
        end else if (cycle_start) begin
          snap_waited[F] <= 1'b1;
          snap_urgent[F] <= snap_waited[F];
        end
      end
    end
  end

  for (genvar k = 0; k < PORTS; k++) begin : g_age
    for (genvar a = 0; a < PORTS; a++) begin : g_first
      for (genvar b = a + 1; b < PORTS; b++) begin : g_second
        localparam int N = PAIRS * k + pair_index(a, b);

        always_ff @(posedge wait_clk) begin
          if (!rst_n) begin
            output_age[N] <= 1'b0;
            input_age[N]  <= 1'b0;
          end else begin
            if (wait_start[PORTS*b+k]) begin
              output_age[N] <= 1'b1;
            end else if (wait_start[PORTS*a+k]) begin
              output_age[N] <= 1'b0;
            end
            if (wait_start[PORTS*k+b]) begin
              input_age[N] <= 1'b1;
            end else if (wait_start[PORTS*k+a]) begin
              input_age[N] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Pair order
  // ==========================================================================
  // The order of every pair is resolved for the coming pass before each
  // grant cycle, so the grant and accept cycles see one order bit per pair
  // and no pass select. Two urgent requests go by their wait. Other ties go
  // by the rotations, from rr + k for the inputs of output k and from
  // accept_rr + k for the outputs of input k.
  localparam int KEY_BITS = WEIGHT_BITS + 1;

  logic                            order_clk;
  logic [PORTS*PORTS*KEY_BITS-1:0] key;
  logic [PORTS*PORTS-1:0]          urgent;
  logic [PORTS*PAIRS-1:0]          output_order;
  logic [PORTS*PAIRS-1:0]          output_order_next;
  logic [PORTS*PAIRS-1:0]          input_order;
  logic [PORTS*PAIRS-1:0]          input_order_next;

  // key of flow (i, d) in the coming pass, aged above every weight and
  // urgent above aged
  for (genvar f = 0; f < PORTS * PORTS; f++) begin : g_key
    assign key[KEY_BITS*f +: KEY_BITS] = !order_full  ? KEY_BITS'(snap_partial[PARTIAL_BITS*f +: PARTIAL_BITS]) :
                                         snap_aged[f] ? KEY_BITS'(KEY_AGED) :
                                                        KEY_BITS'(snap_weight[WEIGHT_BITS*f +: WEIGHT_BITS]);
    assign urgent[f] = order_full && snap_urgent[f];
  end

  for (genvar k = 0; k < PORTS; k++) begin : g_order
    logic [PORT_BITS-1:0] grant_start;
    logic [PORT_BITS-1:0] accept_start;

    assign grant_start  = rr + PORT_BITS'(k);
    assign accept_start = accept_rr + PORT_BITS'(k);

    for (genvar a = 0; a < PORTS; a++) begin : g_first
      for (genvar b = a + 1; b < PORTS; b++) begin : g_second
        localparam int N = PAIRS * k + pair_index(a, b);

        logic [KEY_BITS-1:0] output_a;
        logic [KEY_BITS-1:0] output_b;
        logic [KEY_BITS-1:0] input_a;
        logic [KEY_BITS-1:0] input_b;
        logic                grant_rotation;
        logic                accept_rotation;
        logic                urgent_output_a;
        logic                urgent_output_b;
        logic                urgent_input_a;
        logic                urgent_input_b;

        assign urgent_output_a = urgent[PORTS*a+k];
        assign urgent_output_b = urgent[PORTS*b+k];
        assign urgent_input_a  = urgent[PORTS*k+a];
        assign urgent_input_b  = urgent[PORTS*k+b];
        assign output_a        = key[KEY_BITS*(PORTS*a+k) +: KEY_BITS];
        assign output_b        = key[KEY_BITS*(PORTS*b+k) +: KEY_BITS];
        assign input_a         = key[KEY_BITS*(PORTS*k+a) +: KEY_BITS];
        assign input_b         = key[KEY_BITS*(PORTS*k+b) +: KEY_BITS];
        assign grant_rotation  = rotation_first(a, b, grant_start);
        assign accept_rotation = rotation_first(a, b, accept_start);

        assign output_order_next[N] = (urgent_output_a != urgent_output_b) ? urgent_output_a :
                                      (output_a != output_b)               ? (output_a > output_b) :
                                      urgent_output_a                      ? output_age[N] :
                                                                             grant_rotation;
        assign input_order_next[N]  = (urgent_input_a != urgent_input_b)   ? urgent_input_a :
                                      (input_a != input_b)                 ? (input_a > input_b) :
                                      urgent_input_a                       ? input_age[N] :
                                                                             accept_rotation;
      end
    end
  end

  clock_gate u_order_gate (
    .clk         (clk),
    .enable      (order_load),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    output_order <= output_order_next;
    input_order  <= input_order_next;
  end

  // ==========================================================================
  // Output grant
  // ==========================================================================
  // Bit PORTS*d + i of eligible, output_wins and granted is output d and
  // input i, bit PORTS*i + d of accepted is input i and output d.
  logic [PORTS-1:0]       matched_input;
  logic [PORTS*PORTS-1:0] eligible;
  logic [PORTS*PORTS-1:0] output_wins;
  logic [PORTS*PORTS-1:0] granted;
  logic [PORTS*PORTS-1:0] accepted;

  for (genvar d = 0; d < PORTS; d++) begin : g_output
    for (genvar i = 0; i < PORTS; i++) begin : g_input
      logic             requested;
      logic [PORTS-1:0] beats;

      assign requested = pass_full ? (snap_aged[PORTS*i+d] || |snap_weight[WEIGHT_BITS*(PORTS*i+d) +: WEIGHT_BITS]) :
                                     |snap_partial[PARTIAL_BITS*(PORTS*i+d) +: PARTIAL_BITS];

      assign eligible[PORTS*d+i] = requested && !matched_input[i] && !matched_output[d] && !snap_mask[d];

      // input i beats input j, or j is not eligible
      for (genvar j = 0; j < PORTS; j++) begin : g_other
        if (j > i) begin : g_after
          assign beats[j] = !eligible[PORTS*d+j] || output_order[PAIRS*d+pair_index(i, j)];
        end else if (j < i) begin : g_before
          assign beats[j] = !eligible[PORTS*d+j] || !output_order[PAIRS*d+pair_index(j, i)];
        end else begin : g_self
          assign beats[j] = 1'b1;
        end
      end

      assign output_wins[PORTS*d+i] = eligible[PORTS*d+i] && (&beats);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= '0;
    end else begin
      granted <= grant_cycle ? output_wins : '0;
    end
  end

  // ==========================================================================
  // Input accept
  // ==========================================================================
  for (genvar i = 0; i < PORTS; i++) begin : g_accept
    for (genvar d = 0; d < PORTS; d++) begin : g_output
      logic [PORTS-1:0] beats;

      // grant of output d beats that of output e, or e gave none
      for (genvar e = 0; e < PORTS; e++) begin : g_other
        if (e > d) begin : g_after
          assign beats[e] = !granted[PORTS*e+i] || input_order[PAIRS*i+pair_index(d, e)];
        end else if (e < d) begin : g_before
          assign beats[e] = !granted[PORTS*e+i] || !input_order[PAIRS*i+pair_index(e, d)];
        end else begin : g_self
          assign beats[e] = 1'b1;
        end
      end

      assign accepted[PORTS*i+d] = granted[PORTS*d+i] && (&beats);
    end
  end

  // ==========================================================================
  // Match state
  // ==========================================================================
  // an aged request matched in the full pass counts as aged
  logic [PORTS*2-1:0]         output_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matched_input  <= '0;
      matched_output <= '0;
      output_partner <= '0;
      output_pass    <= '0;
    end else if (phase == '0) begin
      matched_input  <= '0;
      matched_output <= '0;
      output_partner <= '0;
      output_pass    <= '0;
    end else begin
      for (int i = 0; i < PORTS; i++) begin
        if (|accepted[PORTS*i +: PORTS]) begin
          matched_input[i] <= 1'b1;
        end
      end
      for (int d = 0; d < PORTS; d++) begin
        for (int i = 0; i < PORTS; i++) begin
          if (accepted[PORTS*i+d]) begin
            matched_output[d]                        <= 1'b1;
            output_partner[PORT_BITS*d +: PORT_BITS] <= PORT_BITS'(i);
            output_pass[2*d +: 2]                    <= !pass_full            ? PASS_PARTIAL :
                                                        snap_aged[PORTS*i+d] ? PASS_AGED :
                                                                               PASS_FULL;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Grant register
  // ==========================================================================
  logic                       grant_clk;
  logic [PORTS*PORT_BITS-1:0] input_partner;
  logic [3:0]                 count_aged;
  logic [3:0]                 count_full;
  logic [3:0]                 count_partial;

  always_comb begin
    input_partner = '0;
    count_aged    = '0;
    count_full    = '0;
    count_partial = '0;
    for (int d = 0; d < PORTS; d++) begin
      if (matched_output[d]) begin
        count_aged    = count_aged + 4'(output_pass[2*d +: 2] == PASS_AGED);
        count_full    = count_full + 4'(output_pass[2*d +: 2] == PASS_FULL);
        count_partial = count_partial + 4'(output_pass[2*d +: 2] == PASS_PARTIAL);
        for (int i = 0; i < PORTS; i++) begin
          if (output_partner[PORT_BITS*d +: PORT_BITS] == PORT_BITS'(i)) begin
            input_partner[PORT_BITS*i +: PORT_BITS] = input_partner[PORT_BITS*i +: PORT_BITS] | PORT_BITS'(d);
          end
        end
      end
    end
  end

  clock_gate u_grant_gate (
    .clk         (clk),
    .enable      ((phase == PHASE_LOAD) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    if (!rst_n) begin
      select_valid  <= '0;
      select_input  <= '0;
      grant_port    <= '0;
      match_aged    <= '0;
      match_full    <= '0;
      match_partial <= '0;
    end else begin
      select_valid  <= matched_output;
      select_input  <= output_partner;
      grant_port    <= input_partner;
      match_aged    <= count_aged;
      match_full    <= count_full;
      match_partial <= count_partial;
    end
  end

  // one-cycle strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
      match_valid <= 1'b0;
      rx_start    <= '0;
    end else begin
      grant_valid <= (phase == PHASE_LOAD) ? matched_input : '0;
      match_valid <= (phase == PHASE_LOAD);
      rx_start    <= (phase == PHASE_LAST) ? select_valid : '0;
    end
  end

  // ==========================================================================
  // Stripes in flight
  // ==========================================================================
  logic [PORTS-1:0] inflight_up;

  assign inflight_up = (phase == PHASE_LOAD) ? matched_output : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= '0;
    end else begin
      for (int d = 0; d < PORTS; d++) begin
        if (inflight_up[d] && !slot_release[d]) begin
          inflight[PORT_BITS*d +: PORT_BITS] <= inflight[PORT_BITS*d +: PORT_BITS] + 1'b1;
        end else if (!inflight_up[d] && slot_release[d]) begin
          inflight[PORT_BITS*d +: PORT_BITS] <= inflight[PORT_BITS*d +: PORT_BITS] - 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  function automatic int partner_of(input int d);
    partner_of = int'(output_partner[PORT_BITS*d +: PORT_BITS]);
  endfunction

  always @(posedge clk) begin
    if (rst_n && reset_cycles == 3'd4) begin
      assert (LAST_ACCEPT <= int'(PHASE_LOAD) - 1)
        else $error("matcher: %0d iterations do not fit before the grant register", ITERATIONS);
      assert (ITER_AGED == 0)
        else $error("matcher: built without a separate aged pass, ITER_AGED must be 0");

      for (int d = 0; d < PORTS; d++) begin
        assert (inflight[PORT_BITS*d +: PORT_BITS] <= PORT_BITS'(STRIPE_SLOTS))
          else $error("matcher: output %0d has %0d stripes in flight", d, inflight[PORT_BITS*d +: PORT_BITS]);
        assert (!(slot_release[d] && !inflight_up[d] && inflight[PORT_BITS*d +: PORT_BITS] == '0))
          else $error("matcher: release of output %0d with no stripe in flight", d);
      end

      if (phase == PHASE_LOAD) begin
        for (int d = 0; d < PORTS; d++) begin
          if (matched_output[d]) begin
            assert (!snap_mask[d])
              else $error("matcher: masked output %0d granted", d);
            case (output_pass[2*d +: 2])
              PASS_AGED:
                assert (snap_aged[PORTS*partner_of(d)+d])
                  else $error("matcher: aged grant %0d -> %0d with no aged request", partner_of(d), d);
              PASS_FULL:
                assert (|snap_weight[WEIGHT_BITS*(PORTS*partner_of(d)+d) +: WEIGHT_BITS])
                  else $error("matcher: full grant %0d -> %0d with no full stripe", partner_of(d), d);
              default:
                assert (|snap_partial[PARTIAL_BITS*(PORTS*partner_of(d)+d) +: PARTIAL_BITS])
                  else $error("matcher: partial grant %0d -> %0d with no partial request", partner_of(d), d);
            endcase
            assert (matched_input[partner_of(d)])
              else $error("matcher: output %0d matched to free input %0d", d, partner_of(d));
            for (int e = d + 1; e < PORTS; e++) begin
              assert (!(matched_output[e] && int'(output_partner[PORT_BITS*e +: PORT_BITS]) == partner_of(d)))
                else $error("matcher: input %0d matched to outputs %0d and %0d", partner_of(d), d, e);
            end
          end
        end
        assert ($countones(matched_input) == $countones(matched_output))
          else $error("matcher: %0d inputs matched against %0d outputs", $countones(matched_input), $countones(matched_output));
      end
    end
  end

endmodule
