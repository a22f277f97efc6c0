module xbs_csr #(
  parameter int SUBSCHEDULERS = 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // register handshake
  input  logic        request,
  input  logic        request_write,
  input  logic [11:2] request_address,
  input  logic [31:0] request_data,
  input  logic [3:0]  request_strobes,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_data,

  // scheduler
  output logic        cfg_enable,
  output logic [59:0] cfg_thresholds,
  output logic [15:0] cfg_starve_limit,
  output logic [15:0] next_starve_limit,
  input  logic        sched_ready,
  input  logic        drained,
  input  logic        init_busy,
  input  logic [5:0]  event_committed,
  input  logic [5:0]  event_dropped,
  input  logic [5:0]  event_reports_dropped,
  input  logic [5:0]  event_reports_ignored,
  input  logic [5:0]  event_starved,
  output logic        indirect_request,
  output logic [4:0]  indirect_input,
  output logic [4:0]  indirect_output,
  input  logic        indirect_done,
  input  logic [45:0] indirect_word,

  // bist
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_finish,
  input  logic [31:0] bist_fail
);

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] BIST_FAIL = 12'h00C;
  localparam logic [11:0] STARVE_LIMIT = 12'h010;
  localparam logic [11:0] THRESHOLDS_LO = 12'h014;
  localparam logic [11:0] THRESHOLDS_HI = 12'h018;
  localparam logic [11:0] PAIRS_COMMITTED = 12'h020;
  localparam logic [11:0] PAIRS_DROPPED = 12'h024;
  localparam logic [11:0] REPORTS_DROPPED = 12'h028;
  localparam logic [11:0] REPORTS_IGNORED = 12'h02C;
  localparam logic [11:0] STARVED_MARKS = 12'h030;
  localparam logic [11:0] VOQ_SELECT = 12'h040;
  localparam logic [11:0] VOQ_WORD_LO = 12'h044;
  localparam logic [11:0] VOQ_WORD_HI = 12'h048;

  localparam logic [31:0] ID_VALUE = 32'h5842_5300 | 32'(SUBSCHEDULERS);
  localparam logic [15:0] STARVE_LIMIT_RESET = 16'd256;
  localparam logic [63:0] THRESHOLDS_RESET = 64'h0FED_CBA9_8765_4321;
  localparam int COUNTERS = 5;

  logic        request_sample;
  logic        first_cycle;
  logic        indirect_cancelled;
  logic        bist_done;

  logic        execute;
  logic        stale;
  logic        write;
  logic        read;
  logic        mapped;
  logic [31:0] read_value;
  logic        ctrl_write;
  logic        start_allowed;
  logic        ctrl_refused;
  logic        ctrl_load;
  logic        voq_word;
  logic        indirect_start;
  logic        indirect_answer;
  logic        answer;
  logic        error;
  logic [31:0] answer_data;
  logic        response_clk;

  logic [3:0]  byte_write;
  logic [63:0] thresholds;
  logic [15:0] voq_select;
  logic [31:0] counts [COUNTERS];
  logic [5:0]  events [COUNTERS];

  // handshake
  // the request is sampled without a reset, so that the first cycle after a core reset sees it
  always_ff @(posedge clk) begin
    request_sample <= request;
    first_cycle <= reset;
  end

  // a stale answer waits for the end of the reset, so that it cannot replace an answer
  // that the front end has already sampled the acknowledge of
  assign execute = request_sample && !acknowledge && !first_cycle && !indirect_request;
  assign stale = request_sample && first_cycle && !reset;
  assign write = execute && request_write;
  assign read = execute && !request_write;

  // register map
  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (request_address)
      ID[11:2]: read_value = ID_VALUE;
      CTRL[11:2]: read_value = {31'd0, cfg_enable};
      STATUS[11:2]: read_value = {27'd0, init_busy, bist_done, bist_busy, drained, sched_ready};
      BIST_FAIL[11:2]: read_value = bist_fail;
      STARVE_LIMIT[11:2]: read_value = {16'd0, cfg_starve_limit};
      THRESHOLDS_LO[11:2]: read_value = thresholds[31:0];
      THRESHOLDS_HI[11:2]: read_value = thresholds[63:32];
      PAIRS_COMMITTED[11:2]: read_value = counts[0];
      PAIRS_DROPPED[11:2]: read_value = counts[1];
      REPORTS_DROPPED[11:2]: read_value = counts[2];
      REPORTS_IGNORED[11:2]: read_value = counts[3];
      STARVED_MARKS[11:2]: read_value = counts[4];
      VOQ_SELECT[11:2]: read_value = {16'd0, voq_select};
      VOQ_WORD_LO[11:2], VOQ_WORD_HI[11:2]: read_value = '0;
      default: mapped = 1'b0;
    endcase
  end

  // control and bist start
  // every CTRL write is refused during BIST, a start also unless ENABLE is already 0,
  // DRAINED and READY are set and the write leaves ENABLE at 0
  assign ctrl_write = write && request_address == CTRL[11:2];
  assign start_allowed = !cfg_enable && drained && sched_ready && !request_data[0];
  assign ctrl_refused = bist_busy || (request_strobes[0] && request_data[1] && !start_allowed);
  assign ctrl_load = ctrl_write && request_strobes[0] && !ctrl_refused;
  assign bist_start = ctrl_load && request_data[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_enable <= 1'b1;
      bist_done <= 1'b0;
    end else begin
      if (ctrl_load) begin
        cfg_enable <= request_data[0];
      end
      if (bist_start) begin
        bist_done <= 1'b0;
      end else if (bist_finish) begin
        bist_done <= 1'b1;
      end
    end
  end

  // configuration bytes
  // each byte has its own clock gate, which also takes the reset value
  assign byte_write = {4{write}} & request_strobes;

  for (genvar b = 0; b < 2; b++) begin : g_starve_limit
    logic       byte_clk;
    logic [7:0] value;

    logic       byte_enable;
    logic [7:0] byte_value;

    assign byte_enable = reset || (byte_write[b] && request_address == STARVE_LIMIT[11:2]);
    assign byte_value = reset ? STARVE_LIMIT_RESET[8*b +: 8] : request_data[8*b +: 8];

    xbs_clock_gate u_gate (
      .clk         (clk),
      .enable      (byte_enable),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      value <= byte_value;
    end

    assign cfg_starve_limit[8*b +: 8] = value;
    assign next_starve_limit[8*b +: 8] = byte_enable ? byte_value : value;
  end

  // T15 fills the low half of the last byte, whose high half reads 0
  for (genvar b = 0; b < 8; b++) begin : g_thresholds
    localparam int WIDTH = (b == 7) ? 4 : 8;

    logic             byte_clk;
    logic [WIDTH-1:0] value;

    xbs_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (byte_write[b % 4] && request_address == (b < 4 ? THRESHOLDS_LO[11:2] : THRESHOLDS_HI[11:2]))),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      value <= reset ? THRESHOLDS_RESET[8*b +: WIDTH] : request_data[8*(b % 4) +: WIDTH];
    end

    assign thresholds[8*b +: WIDTH] = value;
  end

  assign thresholds[63:60] = 4'd0;
  assign cfg_thresholds = thresholds[59:0];

  // VOQ_SELECT: input in byte 0, output in byte 1
  for (genvar b = 0; b < 2; b++) begin : g_voq_select
    logic       byte_clk;
    logic [4:0] value;

    xbs_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (byte_write[b] && request_address == VOQ_SELECT[11:2])),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      value <= reset ? 5'd0 : request_data[8*b +: 5];
    end

    assign voq_select[8*b +: 8] = {3'd0, value};
  end

  assign indirect_input = voq_select[4:0];
  assign indirect_output = voq_select[12:8];

  // event counters
  // the low byte adds the events, its carry goes into the gated upper part one cycle later
  // and is added back on a read, so that every read is exact
  assign events[0] = event_committed;
  assign events[1] = event_dropped;
  assign events[2] = event_reports_dropped;
  assign events[3] = event_reports_ignored;
  assign events[4] = event_starved;

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic [7:0]  low;
    logic        carry;
    logic [23:0] high;
    logic [23:0] high_sum;
    logic        high_clk;

    always_ff @(posedge clk) begin
      if (reset) begin
        low <= 8'd0;
        carry <= 1'b0;
      end else begin
        {carry, low} <= {1'b0, low} + {3'd0, events[c]};
      end
    end

    assign high_sum = high + {23'd0, carry};

    xbs_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || carry),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge high_clk) begin
      high <= reset ? 24'd0 : high_sum;
    end

    assign counts[c] = {high_sum, low};
  end

  // indirect voq reads
  // a request dropped by a register port reset while the read waits is not answered
  assign voq_word = request_address == VOQ_WORD_LO[11:2] || request_address == VOQ_WORD_HI[11:2];
  assign indirect_start = read && voq_word && sched_ready;
  assign indirect_answer = indirect_request && indirect_done && !indirect_cancelled;

  always_ff @(posedge clk) begin
    if (reset) begin
      indirect_request <= 1'b0;
      indirect_cancelled <= 1'b0;
    end else begin
      if (indirect_start) begin
        indirect_request <= 1'b1;
      end else if (indirect_done) begin
        indirect_request <= 1'b0;
      end
      indirect_cancelled <= indirect_request && !indirect_done && (indirect_cancelled || !request_sample);
    end
  end

  // response
  assign answer = stale || (execute && !indirect_start) || indirect_answer;
  assign error = stale || (execute && (!mapped || (ctrl_write && ctrl_refused) || (read && voq_word && !sched_ready)));

  always_comb begin
    if (indirect_request) begin
      answer_data = (request_address == VOQ_WORD_HI[11:2]) ? {18'd0, indirect_word[45:32]} : indirect_word[31:0];
    end else if (first_cycle) begin
      answer_data = '0;
    end else begin
      answer_data = read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else if (!request_sample) begin
      acknowledge <= 1'b0;
    end else if (answer) begin
      acknowledge <= 1'b1;
    end
    if (answer) begin
      response_error <= error;
    end
  end

  xbs_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= answer_data;
  end

endmodule
