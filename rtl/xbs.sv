module xbs #(
  parameter int SUBSCHEDULERS = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic [511:0] report_data,
  output logic [255:0] grant_data,
  output logic [191:0] select_data,
  output logic         slot_start,
  output logic         sched_ready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  // the chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  localparam int PORTS = 32;

  logic                  core_reset_sync;
  logic                  core_reset;
  logic                  core_reset_ahead;
  logic                  reg_domain_clk;
  logic                  reg_reset;

  logic                  request;
  logic                  request_write;
  logic [11:2]           request_address;
  logic [31:0]           request_data;
  logic [3:0]            request_strobes;
  logic                  acknowledge;
  logic                  response_error;
  logic [31:0]           response_data;

  logic                  cfg_enable;
  logic [59:0]           cfg_thresholds;
  logic [15:0]           cfg_starve_limit;
  logic [15:0]           next_starve_limit;
  logic                  init_busy;
  logic                  drained;
  logic [5:0]            event_committed;
  logic [5:0]            event_dropped;
  logic [5:0]            event_reports_dropped;
  logic [5:0]            event_reports_ignored;
  logic [5:0]            event_starved;
  logic                  indirect_request;
  logic [4:0]            indirect_input;
  logic [4:0]            indirect_output;
  logic                  indirect_done;
  logic [45:0]           indirect_word;

  logic [PORTS-1:0]      sram_ce;
  logic [PORTS-1:0]      sram_we;
  logic [5*PORTS-1:0]    sram_addr;
  logic [46*PORTS-1:0]   sram_wdata;
  logic [46*PORTS-1:0]   sram_rdata;

  logic                  bist_start;
  logic                  bist_busy;
  logic                  bist_finish;
  logic                  bist_clear;
  logic                  bist_enable;
  logic                  bist_write;
  logic [4:0]            bist_address;
  logic [45:0]           bist_write_data;
  logic                  bist_compare;
  logic [1:0]            bist_pattern;
  logic [PORTS-1:0]      bist_fail;
  logic                  collar_select;

  assign scan_out = '0;

  // clocks and resets
  xbs_reset_sync u_core_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset_sync)
  );

  // The synchronized reset passes one more register before the core, so that at every reg_clk edge the
  // register port knows the core's reset in both clk cycles of the reg_clk cycle that follows.
  always_ff @(posedge clk) begin
    core_reset_ahead <= core_reset_sync;
    core_reset <= core_reset_ahead;
  end

  xbs_clock_mux u_reg_clock_mux (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .test_mode      (test_mode),
    .reg_domain_clk (reg_domain_clk)
  );

  xbs_reset_sync u_reg_reset (
    .clk     (reg_domain_clk),
    .reset_n (reg_rst_n),
    .reset   (reg_reset)
  );

  // register port
  xbs_axi_front u_axi (
    .clk             (reg_domain_clk),
    .reset           (reg_reset),
    .core_reset_first  (core_reset_ahead),
    .core_reset_second (core_reset_sync),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobes (request_strobes),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  xbs_csr #(
    .SUBSCHEDULERS (SUBSCHEDULERS)
  ) u_csr (
    .clk                   (clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .request               (request),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_data          (request_data),
    .request_strobes       (request_strobes),
    .acknowledge           (acknowledge),
    .response_error        (response_error),
    .response_data         (response_data),
    .cfg_enable            (cfg_enable),
    .cfg_thresholds        (cfg_thresholds),
    .cfg_starve_limit      (cfg_starve_limit),
    .next_starve_limit     (next_starve_limit),
    .sched_ready           (sched_ready),
    .drained               (drained),
    .init_busy             (init_busy),
    .event_committed       (event_committed),
    .event_dropped         (event_dropped),
    .event_reports_dropped (event_reports_dropped),
    .event_reports_ignored (event_reports_ignored),
    .event_starved         (event_starved),
    .indirect_request      (indirect_request),
    .indirect_input        (indirect_input),
    .indirect_output       (indirect_output),
    .indirect_done         (indirect_done),
    .indirect_word         (indirect_word),
    .bist_start            (bist_start),
    .bist_busy             (bist_busy),
    .bist_finish           (bist_finish),
    .bist_fail             (bist_fail)
  );

  // scheduling datapath
  xbs_sched #(
    .SUBSCHEDULERS (SUBSCHEDULERS)
  ) u_sched (
    .clk                   (clk),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .report_data           (report_data),
    .grant_data            (grant_data),
    .select_data           (select_data),
    .slot_start            (slot_start),
    .sched_ready           (sched_ready),
    .sram_ce               (sram_ce),
    .sram_we               (sram_we),
    .sram_addr             (sram_addr),
    .sram_wdata            (sram_wdata),
    .sram_rdata            (sram_rdata),
    .cfg_enable            (cfg_enable),
    .cfg_thresholds        (cfg_thresholds),
    .next_starve_limit     (next_starve_limit),
    .bist_busy             (bist_busy),
    .init_busy             (init_busy),
    .drained               (drained),
    .event_committed       (event_committed),
    .event_dropped         (event_dropped),
    .event_reports_dropped (event_reports_dropped),
    .event_reports_ignored (event_reports_ignored),
    .event_starved         (event_starved),
    .indirect_request      (indirect_request),
    .indirect_input        (indirect_input),
    .indirect_output       (indirect_output),
    .indirect_done         (indirect_done),
    .indirect_word         (indirect_word)
  );

  // memory test
  xbs_bist u_bist (
    .clk             (clk),
    .reset           (core_reset),
    .start           (bist_start),
    .busy            (bist_busy),
    .finish          (bist_finish),
    .clear           (bist_clear),
    .sram_enable     (bist_enable),
    .sram_write      (bist_write),
    .sram_address    (bist_address),
    .sram_write_data (bist_write_data),
    .compare         (bist_compare),
    .pattern         (bist_pattern)
  );

  xbs_test_buffer u_collar_select (
    .source   (bist_busy),
    .buffered (collar_select)
  );

  // one collar and sram for each input
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    xbs_sram_collar u_collar (
      .clk             (clk),
      .reset           (core_reset),
      .select          (collar_select),
      .enable          (sram_ce[p]),
      .write           (sram_we[p]),
      .address         (sram_addr[5*p +: 5]),
      .write_data      (sram_wdata[46*p +: 46]),
      .read_data       (sram_rdata[46*p +: 46]),
      .bist_enable     (bist_enable),
      .bist_write      (bist_write),
      .bist_address    (bist_address),
      .bist_write_data (bist_write_data),
      .bist_clear      (bist_clear),
      .bist_compare    (bist_compare),
      .bist_pattern    (bist_pattern),
      .fail            (bist_fail[p])
    );
  end

`ifndef SYNTHESIS
  // assertions wait for the first core reset, because the state before it is arbitrary
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_reset) reset_seen <= 1'b1;
  end

  // no transfer is taken while the core is in reset
  assert property (@(posedge clk) disable iff (!reset_seen)
    core_reset |-> !s_axi_awready && !s_axi_wready && !s_axi_arready);
`endif

endmodule
