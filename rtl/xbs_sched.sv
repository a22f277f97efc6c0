module xbs_sched #(
  parameter int SUBSCHEDULERS = 2
) (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          scan_en,
  input  logic [511:0]  report_data,
  output logic [255:0]  grant_data,
  output logic [191:0]  select_data,
  output logic          slot_start,
  output logic          sched_ready,
  output logic [31:0]   sram_ce,
  output logic [31:0]   sram_we,
  output logic [159:0]  sram_addr,
  output logic [1471:0] sram_wdata,
  input  logic [1471:0] sram_rdata,
  input  logic          cfg_enable,
  input  logic [59:0]   cfg_thresholds,
  input  logic [15:0]   next_starve_limit,
  input  logic          bist_busy,
  output logic          init_busy,
  output logic          drained,
  output logic [5:0]    event_committed,
  output logic [5:0]    event_dropped,
  output logic [5:0]    event_reports_dropped,
  output logic [5:0]    event_reports_ignored,
  output logic [5:0]    event_starved,
  input  logic          indirect_request,
  input  logic [4:0]    indirect_input,
  input  logic [4:0]    indirect_output,
  output logic          indirect_done,
  output logic [45:0]   indirect_word
);

  localparam int K = SUBSCHEDULERS;

  // slot timing
  logic [11:0] phase;
  logic [15:0] slot;
  logic [15:0] next_slot;
  logic [2:0]  slot_mod_five;
  logic [1:0]  slot_mod_k;

  xbs_slot_timer #(
    .SUBSCHEDULERS (K)
  ) u_timer (
    .clk           (clk),
    .core_reset    (core_reset),
    .phase         (phase),
    .slot          (slot),
    .next_slot     (next_slot),
    .slot_mod_five (slot_mod_five),
    .slot_mod_k    (slot_mod_k)
  );

  // the phase ring rests at phase 0 through the reset, where the port must stay low
  assign slot_start = phase[0] && !core_reset;

  // zero fill and ready
  logic       fill_busy;
  logic [4:0] fill_address;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_busy <= 1'b1;
      fill_address <= '0;
    end else if (fill_busy) begin
      fill_busy <= fill_address != 5'd31;
      fill_address <= fill_address + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || bist_busy) begin
      sched_ready <= 1'b0;
    end else if (phase[11] && !fill_busy) begin
      sched_ready <= 1'b1;
    end
  end

  assign init_busy = fill_busy;

  // scan positions 7m to 7m + 6, the last three of m = 4 left to indirect reads
  logic       scan_phase;
  logic [2:0] scan_step;
  logic [5:0] scan_position;
  logic       scan_read;
  logic       indirect_read;
  logic [4:0] probe_address;
  logic       scan_check;
  logic       indirect_fetch;
  logic [4:0] scan_output;
  logic [4:0] mark_output;
  logic [31:0] indirect_select;
  logic [4:0]  indirect_address;
  logic [31:0] indirect_lane;

  assign scan_phase = phase[1] | phase[3] | phase[4] | phase[5] | phase[6] | phase[10] | phase[11];

  always_comb begin
    scan_step = '0;
    for (int p = 3; p < 12; p++) begin
      if (phase[p]) scan_step = scan_step | 3'(p < 7 ? p - 2 : p - 5);
    end
  end

  assign scan_position = 6'(slot_mod_five) * 6'd7 + 6'(scan_step);
  assign scan_read = sched_ready & scan_phase & ~scan_position[5];
  assign indirect_read = indirect_request & sched_ready & scan_phase & scan_position[5] & ~indirect_fetch & ~indirect_done;
  assign probe_address = scan_position[5] ? indirect_address : scan_position[4:0];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      scan_check <= 1'b0;
      indirect_fetch <= 1'b0;
      indirect_done <= 1'b0;
    end else begin
      scan_check <= scan_read;
      indirect_fetch <= indirect_read;
      indirect_done <= indirect_fetch;
    end
  end

  always_ff @(posedge clk) begin
    scan_output <= scan_position[4:0];
    mark_output <= scan_output;
    if (indirect_read) begin
      indirect_lane <= indirect_select;
    end
  end

  // The register port holds the VOQ selection while an indirect read waits, so the selection is
  // decoded and registered a cycle ahead, away from the SRAM ports across the die.
  always_ff @(posedge clk) begin
    indirect_select <= 32'd1 << indirect_input;
    indirect_address <= indirect_output;
  end

`ifndef SYNTHESIS
  // assertions wait for the first core reset, because the state before it is arbitrary
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_reset) reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (core_reset || !reset_seen)
    indirect_request |-> $stable({indirect_input, indirect_output}));
`endif

  logic [31:0] scan_column;
  logic [31:0] mark_column;

  assign scan_column = 32'd1 << scan_output;
  assign mark_column = 32'd1 << mark_output;

  // the word read for the register port is registered before it crosses the die
  logic        indirect_clk;
  logic [45:0] indirect_data;

  xbs_clock_gate u_indirect_gate (
    .clk         (clk),
    .enable      (indirect_fetch),
    .test_enable (scan_en),
    .gated_clk   (indirect_clk)
  );

  always_comb begin
    indirect_data = '0;
    for (int p = 0; p < 32; p++) begin
      indirect_data = indirect_data | sram_rdata[46 * p +: 46] & {46{indirect_lane[p]}};
    end
  end

  always_ff @(posedge indirect_clk) begin
    indirect_word <= indirect_data;
  end

  // age past the limit as a window of stamps, bounded from this slot
  logic [15:0] stale_bound;
  logic        stale_wraps;
  logic        starve_off;

  // registered from the next slot and limit, so that the age test starts from flip-flops
  logic [15:0] slot_ahead;
  logic [15:0] next_stale_bound;

  assign slot_ahead = core_reset ? 16'd0 : phase[11] ? next_slot : slot;
  assign next_stale_bound = slot_ahead - next_starve_limit - 16'd1;

  always_ff @(posedge clk) begin
    stale_bound <= next_stale_bound;
    stale_wraps <= next_stale_bound <= slot_ahead;
    starve_off <= &next_starve_limit;
  end

  // weight matrix
  logic                   matrix_clear;
  logic [31:0]            ingest_write;
  logic [31:0][4:0]       ingest_output;
  logic [31:0][3:0]       ingest_weight;
  logic [31:0]            ingest_keep;
  logic [31:0]            mark_ready;
  logic [31:0]            mark;
  logic [31:0][31:0][3:0] weight;
  logic [31:0][31:0]      starved;
  logic [31:0][31:0]      armed;
  logic [31:0]            commit_valid;
  logic [31:0][4:0]       commit_output;
  logic [31:0]            kept;

  assign matrix_clear = core_reset | bist_busy;

  xbs_weight_matrix u_matrix (
    .clk           (clk),
    .scan_en       (scan_en),
    .clear         (matrix_clear),
    .ingest_write  (ingest_write),
    .ingest_output (ingest_output),
    .ingest_weight (ingest_weight),
    .ingest_keep   (ingest_keep),
    .commit_clear  (kept & {32{phase[8]}}),
    .commit_output (commit_output),
    .mark_ready    (mark_ready),
    .mark          (mark),
    .mark_output   (mark_output),
    .weight        (weight),
    .starved       (starved),
    .armed         (armed)
  );

  // runs
  logic [K-1:0][31:0]      matched;
  logic [K-1:0][31:0][4:0] matched_output;
  logic [K-1:0][31:0][31:0] accept;
  logic [K-1:0][31:0]      accept_lost;
  logic [K-1:0][1:0]       run_slot;
  logic [K-1:0][31:0]      next_matched;
  logic [K-1:0][31:0]      next_output_matched;
  logic [K-1:0][31:0]      other_input_matched;
  logic [K-1:0][31:0]      other_output_matched;
  logic [31:0]             scan_claimed;
  logic [31:0]             mark_claimed;
  logic [31:0][5:0]        input_residual;
  logic [31:0][5:0]        output_residual;
  logic [31:0]             next_reserved_input;
  logic [31:0]             next_reserved_output;
  logic [31:0][4:0]        grant_pointer;
  logic [31:0][4:0]        accept_pointer;

  xbs_starvation_guard u_guard (
    .clk                  (clk),
    .core_reset           (core_reset),
    .starved              (starved),
    .next_reserved_input  (next_reserved_input),
    .next_reserved_output (next_reserved_output)
  );

  // the other runs' matchings, which each run registers into its open masks
  always_comb begin
    for (int k = 0; k < K; k++) begin
      other_input_matched[k] = '0;
      other_output_matched[k] = '0;
      for (int j = 0; j < K; j++) begin
        if (j != k) begin
          other_input_matched[k] = other_input_matched[k] | next_matched[j];
          other_output_matched[k] = other_output_matched[k] | next_output_matched[j];
        end
      end
    end
  end

  // claims of the entries that the scanner checks and marks
  always_comb begin
    scan_claimed = '0;
    mark_claimed = '0;
    for (int k = 0; k < K; k++) begin
      for (int i = 0; i < 32; i++) begin
        scan_claimed[i] = scan_claimed[i] | matched[k][i] & matched_output[k][i] == scan_output;
        mark_claimed[i] = mark_claimed[i] | matched[k][i] & matched_output[k][i] == mark_output;
      end
    end
  end

  // an accept gives way to a run of earlier target that takes the same input or output
  logic [K-1:0][31:0] output_accepted;

  always_comb begin
    for (int a = 0; a < K; a++) begin
      output_accepted[a] = '0;
      for (int i = 0; i < 32; i++) begin
        output_accepted[a] = output_accepted[a] | accept[a][i];
      end
    end
  end

  always_comb begin
    accept_lost = '0;
    for (int b = 0; b < K; b++) begin
      for (int a = 0; a < K; a++) begin
        if (run_slot[a] > run_slot[b]) begin
          for (int i = 0; i < 32; i++) begin
            accept_lost[b][i] = accept_lost[b][i] | |accept[a][i] | |(accept[b][i] & output_accepted[a]);
          end
        end
      end
    end
  end

  for (genvar k = 0; k < K; k++) begin : g_run
    xbs_subscheduler #(
      .SUBSCHEDULERS (K),
      .INDEX         (k)
    ) u_subscheduler (
      .clk                  (clk),
      .core_reset           (core_reset),
      .scan_en              (scan_en),
      .phase                (phase),
      .slot_mod_k           (slot_mod_k),
      .enable               (cfg_enable),
      .armed                (armed),
      .starved              (starved),
      .weight               (weight),
      .other_input_matched  (other_input_matched[k]),
      .other_output_matched (other_output_matched[k]),
      .input_residual       (input_residual),
      .output_residual      (output_residual),
      .accept_lost          (accept_lost[k]),
      .next_reserved_input  (next_reserved_input),
      .next_reserved_output (next_reserved_output),
      .grant_pointer        (grant_pointer),
      .accept_pointer       (accept_pointer),
      .accept               (accept[k]),
      .run_slot             (run_slot[k]),
      .matched              (matched[k]),
      .matched_output       (matched_output[k]),
      .next_matched         (next_matched[k]),
      .next_output_matched  (next_output_matched[k])
    );
  end

  // commit
  logic [31:0]      final_matched;
  logic [31:0][4:0] final_output;
  logic [31:0][5:0] head_length;
  logic [31:0]      committed;
  logic [31:0]      dropped;

  always_comb begin
    final_matched = matched[0];
    final_output = matched_output[0];
    for (int k = 1; k < K; k++) begin
      if (slot_mod_k == 2'(k)) begin
        final_matched = matched[k];
        final_output = matched_output[k];
      end
    end
  end

  xbs_commit u_commit (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .phase           (phase),
    .enable          (cfg_enable),
    .final_matched   (final_matched),
    .final_output    (final_output),
    .armed           (armed),
    .head_length     (head_length),
    .commit_valid    (commit_valid),
    .commit_output   (commit_output),
    .kept            (kept),
    .input_residual  (input_residual),
    .output_residual (output_residual),
    .grant_pointer   (grant_pointer),
    .accept_pointer  (accept_pointer),
    .grant_data      (grant_data),
    .select_data     (select_data),
    .drained         (drained),
    .committed       (committed),
    .dropped         (dropped)
  );

  // lanes
  logic [31:0] report_dropped;
  logic [31:0] report_ignored;
  logic [31:0] mark_set;

  for (genvar p = 0; p < 32; p++) begin : g_lane
    xbs_lane u_lane (
      .clk            (clk),
      .scan_en        (scan_en),
      .core_reset     (core_reset),
      .clear          (matrix_clear),
      .phase          (phase),
      .ready          (sched_ready),
      .report         (report_data[16 * p +: 16]),
      .thresholds     (cfg_thresholds),
      .slot           (slot),
      .next_slot      (next_slot),
      .fill           (fill_busy),
      .fill_address   (fill_address),
      .probe_read     (scan_read | indirect_read & indirect_select[p]),
      .probe_address  (probe_address),
      .scan_check     (scan_check),
      .scan_column    (scan_column),
      .mark_column    (mark_column),
      .stale_bound    (stale_bound),
      .stale_wraps    (stale_wraps),
      .starve_off     (starve_off),
      .commit_valid   (commit_valid[p]),
      .commit_output  (commit_output[p]),
      .commit_kept    (kept[p]),
      .armed          (armed[p]),
      .starved        (starved[p]),
      .scan_claimed   (scan_claimed[p]),
      .mark_claimed   (mark_claimed[p]),
      .ingest_write   (ingest_write[p]),
      .ingest_output  (ingest_output[p]),
      .ingest_weight  (ingest_weight[p]),
      .ingest_keep    (ingest_keep[p]),
      .mark_ready     (mark_ready[p]),
      .mark           (mark[p]),
      .sram_ce        (sram_ce[p]),
      .sram_we        (sram_we[p]),
      .sram_addr      (sram_addr[5 * p +: 5]),
      .sram_wdata     (sram_wdata[46 * p +: 46]),
      .sram_rdata     (sram_rdata[46 * p + 4 +: 42]),
      .head_length    (head_length[p]),
      .report_dropped (report_dropped[p]),
      .report_ignored (report_ignored[p]),
      .mark_set       (mark_set[p])
    );
  end

  // event counts, one cycle after the edge at which the events take effect
  xbs_count_ones u_count_committed (
    .bits  (committed),
    .count (event_committed)
  );

  xbs_count_ones u_count_dropped (
    .bits  (dropped),
    .count (event_dropped)
  );

  xbs_count_ones u_count_reports_dropped (
    .bits  (report_dropped),
    .count (event_reports_dropped)
  );

  xbs_count_ones u_count_reports_ignored (
    .bits  (report_ignored),
    .count (event_reports_ignored)
  );

  xbs_count_ones u_count_starved (
    .bits  (mark_set),
    .count (event_starved)
  );

endmodule
