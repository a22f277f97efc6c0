`timescale 1ns/1ps

module fakeram_32x46 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [4:0]  addr_in,
  input  logic [45:0] wd_in,
  output logic [45:0] rd_out
);

  logic [45:0] mem [0:31];

  int port;
  int fault_port, fault_addr, fault_bit, fault_value;
  bit [31:0] fault_mask;
  bit fault_on;
  int disturb_port, disturb_addr, disturb_bit;
  bit disturb_on;

  // the port number follows "g_port" in the instance path, bracketed, escaped or flattened
  function automatic int port_from_path(string path);
    int at = -1;
    int value = -1;
    for (int n = 0; n + 6 <= path.len(); n++)
      if (path.substr(n, n + 5) == "g_port") at = n + 6;
    if (at < 0) return -1;
    while (at < path.len() && !(path[at] >= "0" && path[at] <= "9")) begin
      if (!(path[at] inside {"[", "\\", "_", "."})) return -1;
      at++;
    end
    while (at < path.len() && path[at] >= "0" && path[at] <= "9") begin
      value = (value < 0 ? 0 : value * 10) + (path[at] - "0");
      at++;
    end
    return value;
  endfunction

  function automatic logic [45:0] with_fault(logic [4:0] addr, logic [45:0] word);
    if (fault_on && addr == fault_addr[4:0]) word[fault_bit] = fault_value[0];
    return word;
  endfunction

  initial begin
    fault_on = 0;
    fault_port = -1;
    fault_addr = 0;
    fault_bit = 0;
    fault_value = 0;
    port = port_from_path($sformatf("%m"));
    fault_mask = 0;
    void'($value$plusargs("sram_fault_mask=%h", fault_mask));
    if ($value$plusargs("sram_fault_port=%d", fault_port) && fault_port == port && port >= 0) begin
      void'($value$plusargs("sram_fault_addr=%d", fault_addr));
      void'($value$plusargs("sram_fault_bit=%d", fault_bit));
      void'($value$plusargs("sram_fault_value=%d", fault_value));
      fault_on = fault_bit >= 0 && fault_bit < 46;
    end else if (port >= 0 && port < 32 && fault_mask[port]) begin
      // each macro of the mask gets its own cell, and odd ports the other stuck value
      void'($value$plusargs("sram_fault_addr=%d", fault_addr));
      void'($value$plusargs("sram_fault_bit=%d", fault_bit));
      void'($value$plusargs("sram_fault_value=%d", fault_value));
      fault_addr = (fault_addr + port) % 32;
      fault_bit = (fault_bit + port) % 46;
      fault_value = fault_value ^ (port % 2);
      fault_on = fault_bit >= 0;
    end
    disturb_on = 0;
    disturb_port = -1;
    disturb_addr = 0;
    disturb_bit = 0;
    if ($value$plusargs("sram_disturb_port=%d", disturb_port) && disturb_port == port && port >= 0) begin
      void'($value$plusargs("sram_disturb_addr=%d", disturb_addr));
      void'($value$plusargs("sram_disturb_bit=%d", disturb_bit));
      disturb_on = disturb_bit >= 0 && disturb_bit < 46;
    end
    // contents power up random, so the design must clear them
    for (int a = 0; a < 32; a++) mem[a] = with_fault(5'(a), {$urandom, $urandom});
  end

  // a read-disturb cell: a read without a write flips it and returns the flipped value
  always @(posedge clk) begin
    if (ce_in && !we_in && disturb_on && addr_in == disturb_addr[4:0]) begin
      rd_out <= with_fault(addr_in, mem[addr_in] ^ (46'd1 << disturb_bit));
      mem[addr_in] <= mem[addr_in] ^ (46'd1 << disturb_bit);
    end else if (ce_in) begin
      rd_out <= with_fault(addr_in, mem[addr_in]);
      if (we_in) mem[addr_in] <= with_fault(addr_in, wd_in);
    end else
      rd_out <= 'x;
  end

endmodule
