module xbs_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_reset,
  input  logic        clear,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ready,
  input  logic [15:0] report,
  input  logic [59:0] thresholds,
  input  logic [15:0] slot,
  input  logic [15:0] next_slot,
  input  logic        fill,
  input  logic [4:0]  fill_address,
  input  logic        probe_read,
  input  logic [4:0]  probe_address,
  input  logic        scan_check,
  input  logic [31:0] scan_column,
  input  logic [31:0] mark_column,
  input  logic [15:0] stale_bound,
  input  logic        stale_wraps,
  input  logic        starve_off,
  input  logic        commit_valid,
  input  logic [4:0]  commit_output,
  input  logic        commit_kept,
  input  logic [31:0] armed,
  input  logic [31:0] starved,
  input  logic        scan_claimed,
  input  logic        mark_claimed,
  output logic        ingest_write,
  output logic [4:0]  ingest_output,
  output logic [3:0]  ingest_weight,
  output logic        ingest_keep,
  output logic        mark_ready,
  output logic        mark,
  output logic        sram_ce,
  output logic        sram_we,
  output logic [4:0]  sram_addr,
  output logic [45:0] sram_wdata,
  input  logic [45:4] sram_rdata,
  output logic [5:0]  head_length,
  output logic        report_dropped,
  output logic        report_ignored,
  output logic        mark_set
);

  // port register
  logic        port_valid;
  logic [14:0] port_report;

  always_ff @(posedge clk) begin
    port_valid <= report[15] & ready & ~clear;
    port_report <= report[14:0];
  end

  // hold register, emptied by the ingest
  logic        hold_valid;
  logic [14:0] hold_report;
  logic        hold_clk;

  always_ff @(posedge clk) begin
    hold_valid <= ~clear & ~phase[0] & (hold_valid | port_valid);
    report_dropped <= port_valid & hold_valid;
  end

  xbs_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (port_valid & ~hold_valid & ~phase[0]),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_report <= port_report;
  end

  // ignore history of first-cell grants
  logic [1:0]      history_valid;
  logic [1:0][4:0] history_output;

  always_ff @(posedge clk) begin
    if (clear) begin
      history_valid <= '0;
    end else if (phase[8]) begin
      history_valid <= {history_valid[0], commit_kept};
      history_output <= {history_output[0], commit_output};
    end
  end

  // phase 0 ingest choice
  logic        selected_valid;
  logic [14:0] selected;
  logic        selected_ignored;

  assign selected_valid = hold_valid | port_valid;
  assign selected = hold_valid ? hold_report : port_report;
  assign selected_ignored = history_valid[0] && history_output[0] == selected[14:10] ||
                            history_valid[1] && history_output[1] == selected[14:10];

  logic        ingest_valid;
  logic        ingest_ignored;
  logic [14:0] ingest_report;
  logic        ingest_clk;

  xbs_clock_gate u_ingest_gate (
    .clk         (clk),
    .enable      (phase[0] | clear),
    .test_enable (scan_en),
    .gated_clk   (ingest_clk)
  );

  always_ff @(posedge ingest_clk) begin
    ingest_valid <= selected_valid & ~clear;
    ingest_ignored <= selected_ignored;
    ingest_report <= selected;
  end

  assign report_ignored = phase[1] & ingest_valid & ingest_ignored;

  // weight from the threshold table
  logic [3:0] queue;
  logic [3:0] reached;

  assign queue = ingest_report[9:6];

  always_comb begin
    reached = '0;
    for (int k = 0; k < 15; k++) begin
      reached = reached + 4'(queue >= thresholds[4 * k +: 4]);
    end
  end

  assign ingest_write = phase[2] & ingest_valid & ~ingest_ignored;
  assign ingest_output = ingest_report[14:10];
  assign ingest_keep = queue != 4'd0;
  assign ingest_weight = !ingest_keep ? 4'd0 : reached == 4'd0 ? 4'd1 : reached;

  // word register, shared by the ingest and the commit
  logic [45:4] word;
  logic        word_clk;

  xbs_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (phase[1] & ingest_valid & ~ingest_ignored | phase[8] & commit_kept),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= sram_rdata;
  end

  // an empty voq that gets armed starts waiting now
  logic        restamp;
  logic [45:0] ingest_word;
  logic [45:0] commit_word;

  // The stamp written into the word leaves a register of the lane's own, beside its SRAM, rather
  // than the slot counter, which fans out across the die. It takes the next slot number at the
  // edge that ends phase 8, so it holds next_slot through the commit write of phase 9, and the
  // slot number itself from the slot counter's step at the end of phase 11 until the next load,
  // through the ingest write of phase 2.
  logic [15:0] stamp_slot;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stamp_slot <= '0;
    end else if (phase[8]) begin
      stamp_slot <= next_slot;
    end
  end

  // The restamp choice is registered in phase 1 for the write of phase 2. The matrix row that arms the
  // entry is written only at the ingest and commit edges of phases 2 and 8, or cleared with the lane, which
  // also drops the ingest, so its value is the same in both cycles.
  logic restamp_ahead;

  always_ff @(posedge clk) begin
    if (phase[1]) begin
      restamp_ahead <= ingest_keep & ~armed[ingest_output];
    end
  end

  assign restamp = restamp_ahead;
  assign ingest_word = {word[45:30], restamp ? stamp_slot : word[29:14], ingest_report[9:0], ingest_weight};
  assign commit_word = {word[45:30] + 16'd1, stamp_slot, word[13:4], 4'd0};

  assign head_length = sram_rdata[9:4] == 6'd0 ? 6'd1 : sram_rdata[9:4];

  // sram port
  always_comb begin
    sram_ce = probe_read;
    sram_we = 1'b0;
    sram_addr = probe_address;
    if (fill) begin
      sram_ce = 1'b1;
      sram_we = 1'b1;
      sram_addr = fill_address;
    end else if (phase[0]) begin
      sram_ce = selected_valid;
      sram_addr = selected[14:10];
    end else if (phase[2]) begin
      sram_ce = ingest_write;
      sram_we = ingest_write;
      sram_addr = ingest_output;
    end else if (phase[7]) begin
      sram_ce = commit_valid;
      sram_addr = commit_output;
    end else if (phase[9]) begin
      sram_ce = commit_kept;
      sram_we = commit_kept;
      sram_addr = commit_output;
    end
  end

  assign sram_wdata = fill ? '0 : phase[9] ? commit_word : ingest_word;

  // starvation scanner
  // The age test is registered in the cycle after the read and the entry is marked in the cycle
  // after that, because the SRAM's read data leaves no time for the matrix row update.
  logic [15:0] stamp;
  logic        stale;
  logic        check_claim;
  logic        mark_claim;

  // the lane's own copy of the slot number, taken from the stamp register as the slot counter steps
  logic [15:0] lane_slot;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lane_slot <= '0;
    end else if (phase[11]) begin
      lane_slot <= stamp_slot;
    end
  end

  // The stamp comes late from the SRAM, so the two compares are written as trees of bit groups; a
  // ripple compare took half the cycle after the SRAM's read.
  function automatic logic greater(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] above;
    logic [15:0] equal;
    above = a & ~b;
    equal = ~(a ^ b);
    for (int width = 1; width < 16; width *= 2) begin
      for (int bit_index = 0; bit_index < 16; bit_index += 2 * width) begin
        above[bit_index] = above[bit_index + width] | equal[bit_index + width] & above[bit_index];
        equal[bit_index] = equal[bit_index + width] & equal[bit_index];
      end
    end
    return above[0];
  endfunction

  logic after_slot;
  logic within_bound;

  assign stamp = sram_rdata[29:14];
  assign after_slot = greater(stamp, lane_slot);
  assign within_bound = ~greater(stamp, stale_bound);
  assign stale = ~starve_off & (stale_wraps ? after_slot | within_bound : after_slot & within_bound);

  // the commit register claims in phases 7 and 8
  assign check_claim = phase[7] & commit_valid & scan_column[commit_output];
  assign mark_claim = (phase[7] | phase[8]) & commit_valid & mark_column[commit_output];

  always_ff @(posedge clk) begin
    mark_ready <= ~clear & scan_check & stale & |(armed & scan_column) & ~scan_claimed & ~check_claim;
  end

  // an entry disarmed or claimed at the edge in between is not marked
  assign mark = mark_ready & |(armed & mark_column) & ~mark_claimed & ~mark_claim;

  always_ff @(posedge clk) begin
    mark_set <= mark & ~|(starved & mark_column);
  end

`ifndef SYNTHESIS
  // the lane's copies follow the slot counter and the matrix: the stamp holds next_slot from phase 9 to
  // phase 11 and the slot number otherwise
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_reset) reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (core_reset || !reset_seen)
    stamp_slot == (phase[9] | phase[10] | phase[11] ? next_slot : slot));

  assert property (@(posedge clk) disable iff (core_reset || !reset_seen) lane_slot == slot);

  assert property (@(posedge clk) disable iff (core_reset || !reset_seen)
    ingest_write |-> restamp_ahead == (ingest_keep & ~armed[ingest_output]));
`endif

endmodule
