`timescale 1ns/1ps

module reset_check;

  localparam real PERIOD_NS = 0.8;
  localparam int RESET_CYCLES = 16;
  localparam int CYCLES = 480;
  localparam int OUTPUTS = 10;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  wire [255:0] grant_data;
  wire [191:0] select_data;
  wire slot_start, sched_ready;
  wire awready, wready, arready, bvalid, rvalid;
  wire [1:0] bresp, rresp;
  wire [31:0] rdata;
  wire [15:0] scan_out;

  // idle inputs
  xbs dut (
    .clk(clk), .rst_n(rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .report_data(512'd0), .grant_data(grant_data), .select_data(select_data),
    .slot_start(slot_start), .sched_ready(sched_ready),
    .s_axi_awaddr(12'd0), .s_axi_awvalid(1'b0), .s_axi_awready(awready),
    .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0), .s_axi_wvalid(1'b0), .s_axi_wready(wready),
    .s_axi_bresp(bresp), .s_axi_bvalid(bvalid), .s_axi_bready(1'b1),
    .s_axi_araddr(12'd0), .s_axi_arvalid(1'b0), .s_axi_arready(arready),
    .s_axi_rdata(rdata), .s_axi_rresp(rresp), .s_axi_rvalid(rvalid), .s_axi_rready(1'b1),
    .scan_in(16'd0), .scan_out(scan_out), .scan_en(1'b0), .test_mode(1'b0)
  );

  // reg_clk rises with every other rising edge of clk
  always begin
    #(PERIOD_NS / 2.0);
    clk = 1'b1;
    reg_clk = ~reg_clk;
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
  end

  int unknown = 0;
  string first = "";

  task automatic check(string name, logic [255:0] value, int width, int cycle);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (!$isunknown(value[bit_index])) continue;
      unknown++;
      if (first == "") begin
        first = width == 1 ? name : $sformatf("%s[%0d]", name, bit_index);
        first = $sformatf("%s is %b in cycle %0d", first, value[bit_index], cycle);
      end
      return;
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // the core leaves reset at the fourth edge after the release, and cycle 0 follows it
    repeat (4) @(posedge clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      check("slot_start", slot_start, 1, cycle);
      check("sched_ready", sched_ready, 1, cycle);
      check("grant_data", grant_data, 256, cycle);
      check("select_data", 256'(select_data), 192, cycle);
      check("s_axi_awready", awready, 1, cycle);
      check("s_axi_wready", wready, 1, cycle);
      check("s_axi_arready", arready, 1, cycle);
      check("s_axi_bvalid", bvalid, 1, cycle);
      check("s_axi_rvalid", rvalid, 1, cycle);
      check("scan_out", 256'(scan_out), 16, cycle);

      // the window must open at phase 0
      if (cycle == 0 && first == "" && slot_start !== 1'b1) first = "slot_start is low in cycle 0";
    end

    $display("reset check: %0d cycles, %0d outputs, %0d unknown", CYCLES, OUTPUTS, unknown);
    if (first != "") begin
      $display("reset check: %s", first);
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule
