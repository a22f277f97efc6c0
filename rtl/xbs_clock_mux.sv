module xbs_clock_mux (
  input  logic clk,
  input  logic reg_clk,
  input  logic test_mode,
  output logic reg_domain_clk
);

  logic functional_select;

  // kit cells keep synthesis from folding the two clocks into one gate, which let clk
  // reach the register domain past the case analysis on test_mode
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (test_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (test_mode),
    .A2 (clk),
    .B1 (functional_select),
    .B2 (reg_clk),
    .Y  (reg_domain_clk)
  );

endmodule
