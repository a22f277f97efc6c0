module xbs_axi_front (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset_first,
  input  logic        core_reset_second,

  // axi4-lite slave
  // address bits 1:0 select a byte within the word, which the register map ignores
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // core handshake
  output logic        request,
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobes,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  logic        address_ready;
  logic        data_ready;
  logic        read_ready;
  logic        address_held;
  logic        data_held;
  logic        read_pending;
  logic        waiting;
  logic        acknowledge_sample;
  logic        error;

  logic        address_handshake;
  logic        data_handshake;
  logic        read_handshake;
  logic        address_taken;
  logic        data_taken;
  logic        write_start;
  logic        read_start;
  logic        complete;
  logic        response_done;
  logic        transfer_end;

  logic        request_next;
  logic        address_held_next;
  logic        data_held_next;
  logic        read_pending_next;
  logic        waiting_next;
  logic        busy_next;

  logic [11:2] write_address;
  logic [11:2] read_address;

  // handshakes
  assign address_handshake = s_axi_awvalid && s_axi_awready;
  assign data_handshake = s_axi_wvalid && s_axi_wready;
  assign read_handshake = s_axi_arvalid && s_axi_arready;

  // transfer steps
  // a read taken together with either half of a write waits until the write has ended
  assign address_taken = address_held || address_handshake;
  assign data_taken = data_held || data_handshake;
  assign write_start = address_taken && data_taken;
  assign complete = request && acknowledge_sample;
  assign response_done = (!s_axi_bvalid || s_axi_bready) && (!s_axi_rvalid || s_axi_rready);
  assign transfer_end = waiting && response_done && !acknowledge_sample;
  assign read_start = (read_handshake && !address_handshake && !data_handshake) || (transfer_end && read_pending);

  assign request_next = write_start || read_start || (request && !acknowledge_sample);
  assign address_held_next = address_taken && !write_start;
  assign data_held_next = data_taken && !write_start;
  assign read_pending_next = (read_pending || (read_handshake && (address_handshake || data_handshake))) && !read_start;
  assign waiting_next = complete || (waiting && !transfer_end);
  assign busy_next = request_next || waiting_next;

  // the core in reset in either clk cycle of the next reg_clk cycle
  logic core_reset_soon;

  assign core_reset_soon = core_reset_first || core_reset_second;

  // transfer state
  // waiting comes out of reset set, so that no transfer is taken before the acknowledge is seen low
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
      read_pending <= 1'b0;
      waiting <= 1'b1;
      address_ready <= 1'b0;
      data_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      request <= request_next;
      address_held <= address_held_next;
      data_held <= data_held_next;
      read_pending <= read_pending_next;
      waiting <= waiting_next;
      address_ready <= !core_reset_soon && !busy_next && !address_held_next;
      data_ready <= !core_reset_soon && !busy_next && !data_held_next;
      read_ready <= !core_reset_soon && !busy_next && !address_held_next && !data_held_next;
    end
  end

  // readies drop in the first cycle of the own reset, so that no handshake is lost to it
  assign s_axi_awready = address_ready && !reset;
  assign s_axi_wready = data_ready && !reset;
  assign s_axi_arready = read_ready && !reset;

  always_ff @(posedge clk) begin
    acknowledge_sample <= acknowledge;
  end

  // request payload
  // plain enables, because a gate behind the clock multiplexer would race the core in test mode
  // the address is registered with the request, so that no multiplexer adds to the core's decode
  always_ff @(posedge clk) begin
    if (address_handshake) begin
      write_address <= s_axi_awaddr[11:2];
    end
    if (data_handshake) begin
      request_data <= s_axi_wdata;
      request_strobes <= s_axi_wstrb;
    end
    if (read_handshake) begin
      read_address <= s_axi_araddr[11:2];
    end
    if (write_start) begin
      request_write <= 1'b1;
      request_address <= address_held ? write_address : s_axi_awaddr[11:2];
    end else if (read_start) begin
      request_write <= 1'b0;
      request_address <= read_pending ? read_address : s_axi_araddr[11:2];
    end
  end

  // responses
  always_ff @(posedge clk) begin
    if (reset) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      if (complete && request_write) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (complete && !request_write) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
    if (complete) begin
      error <= response_error;
      s_axi_rdata <= response_data;
    end
  end

  assign s_axi_bresp = {error, 1'b0};
  assign s_axi_rresp = {error, 1'b0};

endmodule
