module xbs_test_buffer (
  input  logic source,
  output logic buffered
);

  // a fixed cell, so that the constraints can name its output pin
  BUFx4_ASAP7_75t_R u_buffer (
    .A (source),
    .Y (buffered)
  );

endmodule
