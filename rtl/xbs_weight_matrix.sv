module xbs_weight_matrix (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   clear,
  input  logic [31:0]            ingest_write,
  input  logic [31:0][4:0]       ingest_output,
  input  logic [31:0][3:0]       ingest_weight,
  input  logic [31:0]            ingest_keep,
  input  logic [31:0]            commit_clear,
  input  logic [31:0][4:0]       commit_output,
  input  logic [31:0]            mark_ready,
  input  logic [31:0]            mark,
  input  logic [4:0]             mark_output,
  output logic [31:0][31:0][3:0] weight,
  output logic [31:0][31:0]      starved,
  output logic [31:0][31:0]      armed
);

  // the row clock runs on a pending mark, which is known a cycle ahead of the mark itself
  for (genvar i = 0; i < 32; i++) begin : g_row
    logic             gated_clk;
    logic [31:0][3:0] weight_q;
    logic [31:0]      starved_q;

    xbs_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear | ingest_write[i] | commit_clear[i] | mark_ready[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // commit clear, then ingest write, then scanner mark
    always_ff @(posedge gated_clk) begin
      for (int o = 0; o < 32; o++) begin
        if (clear || (commit_clear[i] && commit_output[i] == 5'(o))) begin
          weight_q[o] <= '0;
          starved_q[o] <= 1'b0;
        end else if (ingest_write[i] && ingest_output[i] == 5'(o)) begin
          // a starved entry is always armed, so a non-empty report keeps the flag as it is
          weight_q[o] <= ingest_weight[i];
          starved_q[o] <= starved_q[o] & ingest_keep[i];
        end else if (mark[i] && mark_output == 5'(o)) begin
          starved_q[o] <= 1'b1;
        end
      end
    end

    assign weight[i] = weight_q;
    assign starved[i] = starved_q;

    always_comb begin
      for (int o = 0; o < 32; o++) begin
        armed[i][o] = |weight_q[o];
      end
    end
  end

endmodule
