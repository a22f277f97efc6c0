module xbs_round_robin (
  input  logic [31:0] request,
  input  logic [4:0]  pointer,
  output logic [31:0] choice
);

  logic [31:0] from_pointer;
  logic [63:0] order;
  logic [6:0][63:0] earlier;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      from_pointer[k] = 5'(k) >= pointer;
    end
  end

  // requests at or after the pointer come first, the wrapped ones behind them
  assign order = {request, request & from_pointer};

  // prefix or
  assign earlier[0] = order << 1;
  for (genvar s = 0; s < 6; s++) begin : g_prefix
    assign earlier[s + 1] = earlier[s] | (earlier[s] << (1 << s));
  end

  assign choice = order[63:32] & ~earlier[6][63:32] | order[31:0] & ~earlier[6][31:0];

endmodule
