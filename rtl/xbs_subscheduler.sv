module xbs_subscheduler #(
  parameter int SUBSCHEDULERS = 2,
  parameter int INDEX = 0
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,
  input  logic [11:0]            phase,
  input  logic [1:0]             slot_mod_k,
  input  logic                   enable,
  input  logic [31:0][31:0]      armed,
  input  logic [31:0][31:0]      starved,
  input  logic [31:0][31:0][3:0] weight,
  input  logic [31:0]            other_input_matched,
  input  logic [31:0]            other_output_matched,
  input  logic [31:0][5:0]       input_residual,
  input  logic [31:0][5:0]       output_residual,
  input  logic [31:0]            accept_lost,
  input  logic [31:0]            next_reserved_input,
  input  logic [31:0]            next_reserved_output,
  input  logic [31:0][4:0]       grant_pointer,
  input  logic [31:0][4:0]       accept_pointer,
  output logic [31:0][31:0]      accept,
  output logic [1:0]             run_slot,
  output logic [31:0]            matched,
  output logic [31:0][4:0]       matched_output,
  output logic [31:0]            next_matched,
  output logic [31:0]            next_output_matched
);

  function automatic logic [4:0] index_of(input logic [31:0] one_hot);
    index_of = '0;
    for (int k = 0; k < 32; k++) begin
      if (one_hot[k]) index_of = index_of | 5'(k);
    end
  endfunction

  // iteration cycles, the same for every run
  logic request_cycle;
  logic grant_cycle;
  logic offer_cycle;
  logic accept_cycle;

  assign request_cycle = phase[2] | phase[6] | phase[10];
  assign grant_cycle = phase[3] | phase[7] | phase[11];
  assign offer_cycle = phase[0] | phase[4] | phase[8];
  assign accept_cycle = phase[1] | phase[5] | phase[9];

  // run position
  logic       own_slot;
  logic [2:0] slot_sum;
  logic [1:0] slot_offset;
  logic [1:0] next_run_slot;
  logic [2:0] next_distance;

  assign own_slot = slot_mod_k == 2'(INDEX);

  assign slot_sum = 3'(slot_mod_k) + 3'(SUBSCHEDULERS - INDEX);
  assign slot_offset = 2'(slot_sum >= 3'(SUBSCHEDULERS) ? slot_sum - 3'(SUBSCHEDULERS) : slot_sum);

  // before phase 6 the run began in an earlier slot
  always_comb begin
    if (|phase[5:0] && slot_offset == 2'd0) begin
      run_slot = 2'(SUBSCHEDULERS);
    end else begin
      run_slot = slot_offset;
    end
  end

  // the slot does not change at the edges before a request cycle (phases 5, 9 and 1)
  always_comb begin
    if (|phase[4:0] && slot_offset == 2'd0) begin
      next_run_slot = 2'(SUBSCHEDULERS);
    end else begin
      next_run_slot = slot_offset;
    end
  end

  assign next_distance = 3'(SUBSCHEDULERS + 1) - 3'(next_run_slot);

  // The residual counters never change at the edge before a request cycle,
  // so their free test against the distance is registered a cycle early.
  logic        run_start;
  logic        next_run_start;
  logic [31:0] next_input_free;
  logic [31:0] next_output_free;

  assign next_run_start = own_slot & phase[5];

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      next_input_free[k] = input_residual[k] < 6'(next_distance);
      next_output_free[k] = output_residual[k] < 6'(next_distance);
    end
  end

  always_ff @(posedge clk) begin
    run_start <= next_run_start;
  end

  // C0 requests
  // The open masks are registered from the next state of every run's matching, of the free test and
  // of the reservation. At the first C0 of a run the matching still holds the previous run's final
  // matching, which stays masked. The reserved input is open only to the reserved output, whose
  // candidates bypass the key filter.
  logic [31:0] output_matched;
  logic [31:0] input_idle;
  logic [31:0] output_idle;
  logic [31:0] input_open;
  logic [31:0] input_reserved;
  logic [31:0] output_open;
  logic [31:0] output_reserved;

  assign input_idle = ~next_matched & ~other_input_matched & next_input_free;
  assign output_idle = ~next_output_matched & ~other_output_matched & next_output_free;

  always_ff @(posedge clk) begin
    input_open <= input_idle & ~next_reserved_input;
    input_reserved <= input_idle & next_reserved_input;
    output_open <= output_idle & ~next_reserved_output;
    output_reserved <= output_idle & next_reserved_output;
  end

  logic [31:0][31:0] grant_candidate;
  logic [31:0][4:0]  grant_max_key;

  for (genvar o = 0; o < 32; o++) begin : g_request
    logic [31:0]      request;
    logic [31:0]      reserved_request;
    logic [31:0]      starved_request;
    logic [31:0][3:0] weight_request;
    logic [31:0]      candidate;
    logic [4:0]       max_key;
    logic             gated_clk;
    logic [31:0]      candidate_q;
    logic [4:0]       max_key_q;

    for (genvar i = 0; i < 32; i++) begin : g_input
      assign request[i] = armed[i][o] & input_open[i];
      assign reserved_request[i] = armed[i][o] & input_reserved[i];
      assign starved_request[i] = starved[i][o];
      assign weight_request[i] = weight[i][o];
    end

    xbs_max_key_filter u_filter (
      .request   (request),
      .starved   (starved_request),
      .weight    (weight_request),
      .candidate (candidate),
      .max_key   (max_key)
    );

    xbs_clock_gate u_gate (
      .clk         (clk),
      .enable      (request_cycle),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // a reserved output's only candidate is the reserved input, whose VOQ is starved
    always_ff @(posedge gated_clk) begin
      candidate_q <= candidate & {32{enable & output_open[o]}} | reserved_request & {32{enable & output_reserved[o]}};
      max_key_q <= output_reserved[o] ? 5'd31 : max_key;
    end

    assign grant_candidate[o] = candidate_q;
    assign grant_max_key[o] = max_key_q;
  end

  // C1 grants
  logic [31:0][31:0] grant_choice;
  logic              grant_clk;
  logic [31:0]       grant_valid;
  logic [31:0][4:0]  grant_input;
  logic [31:0][4:0]  grant_key;

  for (genvar o = 0; o < 32; o++) begin : g_grant
    xbs_round_robin u_arbiter (
      .request (grant_candidate[o]),
      .pointer (grant_pointer[o]),
      .choice  (grant_choice[o])
    );
  end

  xbs_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (grant_cycle | core_reset),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    for (int o = 0; o < 32; o++) begin
      grant_valid[o] <= ~core_reset & |grant_choice[o];
      grant_input[o] <= index_of(grant_choice[o]);
      grant_key[o] <= grant_max_key[o];
    end
  end

  // C2 accept candidates
  logic [31:0]       offer_starved;
  logic [31:0][3:0]  offer_weight;
  logic [31:0][31:0] accept_candidate;

  always_comb begin
    for (int o = 0; o < 32; o++) begin
      offer_starved[o] = grant_key[o][4];
      offer_weight[o] = grant_key[o][3:0];
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_offer
    logic [31:0] offer;
    logic [31:0] candidate;
    logic        gated_clk;
    logic [31:0] candidate_q;

    for (genvar o = 0; o < 32; o++) begin : g_output
      assign offer[o] = grant_valid[o] & (grant_input[o] == 5'(i));
    end

    // the accept stage needs no key
    /* verilator lint_off PINCONNECTEMPTY */
    xbs_max_key_filter u_filter (
      .request   (offer),
      .starved   (offer_starved),
      .weight    (offer_weight),
      .candidate (candidate),
      .max_key   ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    xbs_clock_gate u_gate (
      .clk         (clk),
      .enable      (offer_cycle),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      candidate_q <= candidate;
    end

    assign accept_candidate[i] = candidate_q;
  end

  // C3 accepts
  logic [31:0]       kept;
  logic [31:0][31:0] kept_choice;
  logic [31:0]       output_taken;

  for (genvar i = 0; i < 32; i++) begin : g_accept
    xbs_round_robin u_arbiter (
      .request (accept_candidate[i]),
      .pointer (accept_pointer[i]),
      .choice  (accept[i])
    );
  end

  always_comb begin
    output_taken = '0;
    for (int i = 0; i < 32; i++) begin
      kept[i] = |accept[i] & ~accept_lost[i];
      kept_choice[i] = accept[i] & {32{~accept_lost[i]}};
      output_taken = output_taken | kept_choice[i];
    end
  end

  // matching
  always_comb begin
    if (core_reset || run_start) begin
      next_matched = '0;
      next_output_matched = '0;
    end else if (accept_cycle) begin
      next_matched = matched | kept;
      next_output_matched = output_matched | output_taken;
    end else begin
      next_matched = matched;
      next_output_matched = output_matched;
    end
  end

  always_ff @(posedge clk) begin
    matched <= next_matched;
    output_matched <= next_output_matched;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (accept_cycle && kept[i]) begin
        matched_output[i] <= index_of(accept[i]);
      end
    end
  end

`ifndef SYNTHESIS
  // assertions wait for the first core reset, because the state before it is arbitrary
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_reset) reset_seen <= 1'b1;
  end

  // iteration latency and matching legality
  assert property (@(posedge clk) disable iff (core_reset || !reset_seen)
    accept_cycle && !$past(core_reset, 3) |-> $past(request_cycle, 3) && !$past(request_cycle, 2) && !$past(request_cycle));

  assert property (@(posedge clk) disable iff (core_reset || !reset_seen)
    !$stable({matched, output_matched}) |-> $past(accept_cycle || run_start));

  assert property (@(posedge clk) disable iff (core_reset || !reset_seen)
    request_cycle && !$past(core_reset) |-> $stable({input_residual, output_residual}) && $stable(slot_mod_k));

  assert property (@(posedge clk) disable iff (core_reset || !reset_seen)
    accept_cycle |-> (kept & matched) == '0 && (output_taken & output_matched) == '0);

  for (genvar o = 0; o < 32; o++) begin : g_legal
    logic [31:0] taken_by;

    for (genvar i = 0; i < 32; i++) begin : g_input
      assign taken_by[i] = kept_choice[i][o];
    end

    assert property (@(posedge clk) disable iff (core_reset || !reset_seen) accept_cycle |-> $onehot0(taken_by));
  end
`endif

endmodule
