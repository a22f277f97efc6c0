module xbs_starvation_guard (
  input  logic              clk,
  input  logic              core_reset,
  input  logic [31:0][31:0] starved,
  output logic [31:0]       next_reserved_input,
  output logic [31:0]       next_reserved_output
);

  // The column register names the output of the held VOQ, or the output being searched.
  // The search mask keeps the inputs of that column not yet passed over.
  logic        held;
  logic [4:0]  column;
  logic [31:0] search_mask;
  logic [31:0] reserved_input;
  logic [31:0] reserved_output;
  logic [31:0] column_starved;
  logic [31:0] candidate;
  logic [31:0] first_candidate;
  logic        still_starved;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      column_starved[i] = starved[i][column];
    end
  end

  assign candidate = column_starved & search_mask;
  assign first_candidate = candidate & ~(candidate - 32'd1);
  assign still_starved = |(column_starved & reserved_input);

  // the runs register the next reservation into their open masks
  always_comb begin
    if (core_reset || held && !still_starved) begin
      next_reserved_input = '0;
      next_reserved_output = '0;
    end else if (!held && |candidate) begin
      next_reserved_input = first_candidate;
      next_reserved_output = 32'd1 << column;
    end else begin
      next_reserved_input = reserved_input;
      next_reserved_output = reserved_output;
    end
  end

  always_ff @(posedge clk) begin
    reserved_input <= next_reserved_input;
    reserved_output <= next_reserved_output;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      held <= 1'b0;
      column <= '0;
      search_mask <= '1;
    end else if (held) begin
      if (!still_starved) begin
        held <= 1'b0;
        search_mask <= ~(reserved_input | (reserved_input - 32'd1));
      end
    end else if (|candidate) begin
      held <= 1'b1;
    end else begin
      column <= column + 5'd1;
      search_mask <= '1;
    end
  end
`ifndef SYNTHESIS
  // assertions wait for the first core reset, because the state before it is arbitrary
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_reset) reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (core_reset || !reset_seen)
    held ? $onehot(reserved_input) && reserved_output == 32'd1 << column : reserved_input == '0 && reserved_output == '0);
`endif

endmodule
