// the phase ring without its reset
module xbs_slot_timer #(
  parameter int SUBSCHEDULERS = 2
) (
  input  logic        clk,
  input  logic        core_reset,
  output logic [11:0] phase,
  output logic [15:0] slot,
  output logic [15:0] next_slot,
  output logic [2:0]  slot_mod_five,
  output logic [1:0]  slot_mod_k
);

  always_ff @(posedge clk) begin
    phase <= {phase[10:0], phase[11]};
  end

  assign next_slot = slot + 16'd1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot <= '0;
      slot_mod_five <= '0;
      slot_mod_k <= '0;
    end else if (phase[11]) begin
      slot <= next_slot;
      slot_mod_five <= slot_mod_five == 3'd4 ? 3'd0 : slot_mod_five + 3'd1;
      slot_mod_k <= slot_mod_k == 2'(SUBSCHEDULERS - 1) ? 2'd0 : slot_mod_k + 2'd1;
    end
  end

endmodule
