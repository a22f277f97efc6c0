module xbs_sram_collar (
  input  logic        clk,
  input  logic        reset,
  input  logic        select,

  // functional port
  input  logic        enable,
  input  logic        write,
  input  logic [4:0]  address,
  input  logic [45:0] write_data,
  output logic [45:0] read_data,

  // bist port
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [4:0]  bist_address,
  input  logic [45:0] bist_write_data,
  input  logic        bist_clear,
  input  logic        bist_compare,
  input  logic [1:0]  bist_pattern,
  output logic        fail
);

  logic        sram_enable;
  logic        sram_write;
  logic [4:0]  sram_address;
  logic [45:0] sram_write_data;

  // port select
  assign sram_enable = select ? bist_enable : enable;
  assign sram_write = select ? bist_write : write;
  assign sram_address = select ? bist_address : address;
  assign sram_write_data = select ? bist_write_data : write_data;

  xbs_sram u_sram (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (sram_write),
    .addr  (sram_address),
    .wdata (sram_write_data),
    .rdata (read_data)
  );

  // sticky compare, one cycle after the read
  // Each collar keeps its own copy of the pattern of the read, so that no register of the
  // controller reaches all 32 comparators in the cycle of the read data.
  logic [1:0] expected;

  always_ff @(posedge clk) begin
    expected <= bist_pattern;
  end

  always_ff @(posedge clk) begin
    if (reset || bist_clear) begin
      fail <= 1'b0;
    end else if (bist_compare && read_data != {23{expected}}) begin
      fail <= 1'b1;
    end
  end

endmodule
