module xbs_commit (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              enable,
  input  logic [31:0]       final_matched,
  input  logic [31:0][4:0]  final_output,
  input  logic [31:0][31:0] armed,
  input  logic [31:0][5:0]  head_length,
  output logic [31:0]       commit_valid,
  output logic [31:0][4:0]  commit_output,
  output logic [31:0]       kept,
  output logic [31:0][5:0]  input_residual,
  output logic [31:0][5:0]  output_residual,
  output logic [31:0][4:0]  grant_pointer,
  output logic [31:0][4:0]  accept_pointer,
  output logic [255:0]      grant_data,
  output logic [191:0]      select_data,
  output logic              drained,
  output logic [31:0]       committed,
  output logic [31:0]       dropped
);

  function automatic logic [4:0] index_of(input logic [31:0] one_hot);
    index_of = '0;
    for (int k = 0; k < 32; k++) begin
      if (one_hot[k]) index_of = index_of | 5'(k);
    end
  endfunction

  // Valid bits are not cleared after phase 8: every reader looks at them
  // in its own phase only, and the register loads again in phase 6.
  logic commit_clk;

  xbs_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (phase[6]),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_valid <= final_matched;
    commit_output <= final_output;
  end

  // phase 7 re-check
  logic [31:0] input_free;
  logic [31:0] output_free;
  logic [31:0] check;
  logic        check_clk;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      input_free[k] = input_residual[k] == 6'd0;
      output_free[k] = output_residual[k] == 6'd0;
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      check[i] = enable & commit_valid[i] & armed[i][commit_output[i]] & input_free[i] & output_free[commit_output[i]];
    end
  end

  xbs_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (phase[7]),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    kept <= check;
  end

  // phase 8 locks
  logic [31:0][31:0] taken_by;
  logic [31:0]       output_take;
  logic [31:0][4:0]  taken_input;
  logic [31:0][5:0]  output_length;

  always_comb begin
    for (int o = 0; o < 32; o++) begin
      output_length[o] = '0;
      for (int i = 0; i < 32; i++) begin
        taken_by[o][i] = kept[i] & commit_output[i] == 5'(o);
        output_length[o] = output_length[o] | head_length[i] & {6{taken_by[o][i]}};
      end
      output_take[o] = |taken_by[o];
      taken_input[o] = index_of(taken_by[o]);
    end
  end

  logic [31:0][4:0] lock_output;
  logic [31:0][4:0] lock_input;
  logic             lock_clk;

  xbs_clock_gate u_lock_gate (
    .clk         (clk),
    .enable      (phase[8]),
    .test_enable (scan_en),
    .gated_clk   (lock_clk)
  );

  always_ff @(posedge lock_clk) begin
    for (int k = 0; k < 32; k++) begin
      if (kept[k]) begin
        lock_output[k] <= commit_output[k];
      end
      if (output_take[k]) begin
        lock_input[k] <= taken_input[k];
      end
    end
  end

  // round-robin pointers of every sub-scheduler, one past each kept pair
  logic pointer_clk;

  xbs_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (phase[8] | core_reset),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    for (int k = 0; k < 32; k++) begin
      if (core_reset) begin
        grant_pointer[k] <= '0;
        accept_pointer[k] <= '0;
      end else begin
        if (output_take[k]) begin
          grant_pointer[k] <= taken_input[k] + 5'd1;
        end
        if (kept[k]) begin
          accept_pointer[k] <= commit_output[k] + 5'd1;
        end
      end
    end
  end

  // residual counters load in phase 8 and count down into phase 0
  logic [31:0] first_cell;
  logic        counter_clk;

  xbs_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (phase[8] | phase[11] | core_reset),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    for (int k = 0; k < 32; k++) begin
      if (core_reset) begin
        input_residual[k] <= '0;
        output_residual[k] <= '0;
        first_cell[k] <= 1'b0;
      end else if (phase[8]) begin
        if (kept[k]) begin
          input_residual[k] <= head_length[k];
          first_cell[k] <= 1'b1;
        end
        if (output_take[k]) begin
          output_residual[k] <= output_length[k];
        end
      end else begin
        if (!input_free[k]) begin
          input_residual[k] <= input_residual[k] - 6'd1;
        end
        if (!output_free[k]) begin
          output_residual[k] <= output_residual[k] - 6'd1;
        end
        first_cell[k] <= 1'b0;
      end
    end
  end

  // port registers
  logic port_clk;

  xbs_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (phase[11] | core_reset),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    for (int k = 0; k < 32; k++) begin
      if (core_reset || input_free[k]) begin
        grant_data[8 * k +: 8] <= '0;
      end else begin
        grant_data[8 * k +: 8] <= {1'b1, first_cell[k], input_residual[k] == 6'd1, lock_output[k]};
      end
      if (core_reset || output_free[k]) begin
        select_data[6 * k +: 6] <= '0;
      end else begin
        select_data[6 * k +: 6] <= {1'b1, lock_input[k]};
      end
    end
  end

  // output counters mirror the input ones, so the inputs alone tell
  logic [31:0] grant_shown;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      grant_shown[k] = grant_data[8 * k + 7];
    end
  end

  assign drained = &input_free & ~(phase[8] & |kept) & ~|grant_shown;

  // events of the edge that ended phase 8
  assign committed = kept & {32{phase[9]}};
  assign dropped = commit_valid & ~kept & {32{phase[9]}};

`ifndef SYNTHESIS
  // assertions wait for the first core reset, because the state before it is arbitrary
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_reset) reset_seen <= 1'b1;
  end

  // legality and the six cycles from the final accept to the ports
  for (genvar o = 0; o < 32; o++) begin : g_legal
    assert property (@(posedge clk) disable iff (core_reset || !reset_seen) phase[8] |-> $onehot0(taken_by[o]));
  end

  for (genvar i = 0; i < 32; i++) begin : g_latency
    assert property (@(posedge clk) disable iff (core_reset || !reset_seen)
      phase[0] && $past(phase[8] && kept[i], 4) &&
      !$past(core_reset, 1) && !$past(core_reset, 2) && !$past(core_reset, 3) &&
      !$past(core_reset, 4) && !$past(core_reset, 5) && !$past(core_reset, 6) |->
        $past(final_matched[i], 6) && grant_data[8 * i + 7] && grant_data[8 * i + 6] &&
        grant_data[8 * i +: 5] == $past(final_output[i], 6));
  end
`endif

endmodule
