module xbs_clock_mux (
  input  logic clk,
  input  logic reg_clk,
  input  logic test_mode,
  output logic reg_domain_clk
);

  // test_mode is static in every mode, so a plain select cannot glitch
  assign reg_domain_clk = test_mode ? clk : reg_clk;

endmodule
