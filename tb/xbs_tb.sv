`timescale 1ns/1ps

module xbs_tb;
  import xbs_model_pkg::*;

  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] CTRL = 12'h004;
  localparam bit [11:0] STATUS = 12'h008;
  localparam bit [11:0] BIST_FAIL = 12'h00C;
  localparam bit [11:0] STARVE_LIMIT = 12'h010;
  localparam bit [11:0] THRESHOLDS_LO = 12'h014;
  localparam bit [11:0] THRESHOLDS_HI = 12'h018;
  localparam bit [11:0] PAIRS_COMMITTED = 12'h020;
  localparam bit [11:0] PAIRS_DROPPED = 12'h024;
  localparam bit [11:0] REPORTS_DROPPED = 12'h028;
  localparam bit [11:0] REPORTS_IGNORED = 12'h02C;
  localparam bit [11:0] STARVED_MARKS = 12'h030;
  localparam bit [11:0] VOQ_SELECT = 12'h040;
  localparam bit [11:0] VOQ_WORD_LO = 12'h044;
  localparam bit [11:0] VOQ_WORD_HI = 12'h048;

  // clocks and resets
  real period_ns;
  logic clk, reg_clk, rst_n, reg_rst_n;
  longint clk_edges;

  logic [511:0] report_data;
  wire [255:0] grant_data;
  wire [191:0] select_data;
  wire slot_start, sched_ready;
  logic [11:0] awaddr, araddr;
  logic awvalid, wvalid, bready, arvalid, rready;
  logic [31:0] wdata;
  logic [3:0] wstrb;
  wire awready, wready, bvalid, arready, rvalid;
  wire [1:0] bresp, rresp;
  wire [31:0] rdata;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic scan_en, test_mode;

  xbs dut (
    .clk(clk), .rst_n(rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .report_data(report_data), .grant_data(grant_data), .select_data(select_data),
    .slot_start(slot_start), .sched_ready(sched_ready),
    .s_axi_awaddr(awaddr), .s_axi_awvalid(awvalid), .s_axi_awready(awready),
    .s_axi_wdata(wdata), .s_axi_wstrb(wstrb), .s_axi_wvalid(wvalid), .s_axi_wready(wready),
    .s_axi_bresp(bresp), .s_axi_bvalid(bvalid), .s_axi_bready(bready),
    .s_axi_araddr(araddr), .s_axi_arvalid(arvalid), .s_axi_arready(arready),
    .s_axi_rdata(rdata), .s_axi_rresp(rresp), .s_axi_rvalid(rvalid), .s_axi_rready(rready),
    .scan_in(scan_in), .scan_out(scan_out), .scan_en(scan_en), .test_mode(test_mode)
  );

  xbs_model model;
  pins_t pins;
  string test;
  bit failed;

  // port values of the current cycle, taken at the falling edge
  bit cap_awready, cap_wready, cap_arready, cap_bvalid, cap_rvalid;
  bit [1:0] cap_bresp, cap_rresp;
  bit [31:0] cap_rdata;

  // handshakes at the last rising edge, for the master
  bit hs_aw, hs_w, hs_ar, hs_b, hs_r;
  bit [1:0] hs_bresp, hs_rresp;
  bit [31:0] hs_rdata;

  // ---------------------------------------------------------------
  // failure report

  // +max_errors=N lists more mismatches before the run ends
  int errors, max_errors;

  function automatic void fail(string text);
    errors++;
    if (!failed) $display("BENCH FAIL test=%s: %s", test, text);
    else if (errors <= max_errors) $display("xbs_tb: also %s", text);
    failed = 1;
    if (errors >= max_errors) begin
      $error("BENCH FAIL: %s", text);
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------
  // clocks

  initial begin
    period_ns = 0.8;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    reg_clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      reg_clk = ~reg_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // first and last edge of the latest core reset (E1, E2), counted as the model counts edges
  longint reset_begin, reset_end;

  // ---------------------------------------------------------------
  // the model follows every rising edge

  always @(posedge clk) begin
    pins.rst_n = rst_n;
    pins.reg_rst_n = reg_rst_n;
    pins.reg_edge = (clk_edges % 2) == 0;
    pins.report_data = report_data;
    pins.aw_hs = pins.reg_edge && awvalid && cap_awready;
    pins.awaddr = awaddr;
    pins.w_hs = pins.reg_edge && wvalid && cap_wready;
    pins.wdata = wdata;
    pins.wstrb = wstrb;
    pins.ar_hs = pins.reg_edge && arvalid && cap_arready;
    pins.araddr = araddr;
    pins.b_hs = pins.reg_edge && cap_bvalid && bready;
    pins.r_hs = pins.reg_edge && cap_rvalid && rready;
    hs_aw = pins.aw_hs;
    hs_w = pins.w_hs;
    hs_ar = pins.ar_hs;
    hs_b = pins.b_hs;
    hs_r = pins.r_hs;
    if (pins.b_hs) hs_bresp = cap_bresp;
    if (pins.r_hs) begin
      hs_rresp = cap_rresp;
      hs_rdata = cap_rdata;
    end
    clk_edges++;
    model.clock(pins);
    if (model.in_reset && !model.in_reset_before) reset_begin = model.edges;
    if (!model.in_reset && model.in_reset_before) reset_end = model.edges;
  end

  // ---------------------------------------------------------------
  // comparison with the model in every cycle

  longint judged_cycles;

  always @(negedge clk) begin
    cap_awready = awready === 1'b1;
    cap_wready = wready === 1'b1;
    cap_arready = arready === 1'b1;
    cap_bvalid = bvalid === 1'b1;
    cap_rvalid = rvalid === 1'b1;
    cap_bresp = bresp;
    cap_rresp = rresp;
    cap_rdata = rdata;
    if (model != null && model.known && errors < max_errors) begin
      judged_cycles++;
      compare_outputs();
      check_readies();
      // the register port is judged only once its own reset has acted, because its synchronizer can
      // start released and its responses then hold their power-up values (bvalid high from all ones)
      if (model.reg_known) model.check_responses(bvalid === 1'b1, bresp, rvalid === 1'b1, rresp, rdata);
      if (model.error != "") begin
        fail(model.error);
        model.error = "";
      end
      neighbor_cycle();
    end
  end

  // readies against the core's reset
  bit [2:0] readies_first_half;
  bit reset_first_half, first_half_seen;
  bit readies_were_up;
  longint readies_fall, readies_rise;
  int ready_checks;

  function automatic void check_readies();
    bit [2:0] readies = {cap_awready, cap_wready, cap_arready};
    no_ready_in_core_reset: assert (!(model.in_reset && readies != 0)) ready_checks++;
      else fail($sformatf("edge %0d: readies (aw, w, ar) %03b in a cycle of core reset", model.edges, readies));

    if (model.is_reg_edge(model.edges)) begin
      readies_first_half = readies;
      reset_first_half = model.in_reset;
      first_half_seen = 1;
      if (readies_were_up && readies == 0) readies_fall = model.edges;
      if (!readies_were_up && readies != 0) readies_rise = model.edges;
      readies_were_up = readies != 0;
      return;
    end
    if (!first_half_seen) return;

    // the second clk cycle of a reg_clk cycle
    if ((reset_first_half || model.in_reset) && (readies | readies_first_half) != 0)
      fail($sformatf("readies (aw, w, ar) %03b and %03b in the reg_clk cycle from edge %0d, which holds core reset",
                     readies_first_half, readies, model.edges - 1));
    else if (readies != readies_first_half)
      fail($sformatf("readies (aw, w, ar) went from %03b to %03b inside the reg_clk cycle from edge %0d",
                     readies_first_half, readies, model.edges - 1));
  endfunction

  function automatic void compare_outputs();
    string where = $sformatf("cycle %0d slot %0d phase %0d", model.cycle, model.slot, model.phase);
    if (slot_start !== model.slot_start()) begin
      fail($sformatf("%s: slot_start expected %0b, seen %b", where, model.slot_start(), slot_start));
      return;
    end
    if (sched_ready !== model.ready) begin
      fail($sformatf("%s: sched_ready expected %0b, seen %b", where, model.ready, sched_ready));
      return;
    end
    for (int p = 0; p < N; p++) begin
      if (grant_data[8*p +: 8] !== model.grant[p]) begin
        fail($sformatf("%s: grant port %0d expected %08b, seen %08b", where, p, model.grant[p], grant_data[8*p +: 8]));
        return;
      end
      if (select_data[6*p +: 6] !== model.select[p]) begin
        fail($sformatf("%s: select port %0d expected %06b, seen %06b", where, p, model.select[p],
                       select_data[6*p +: 6]));
        return;
      end
    end
  endfunction

  // ---------------------------------------------------------------
  // link-layer neighbor

  typedef struct {
    int slot;
    int i;
    int o;
    int length;
  } arrival_t;

  typedef struct {
    int slot;
    int phase;
    int i;
    bit [15:0] lane;
  } directed_t;

  int voq[N][N][$];
  int cells[N][N];
  bit must_report[N][N];
  longint report_from[N][N];
  int last_code[N][N], last_head[N][N];
  longint reported_in[N][N];
  longint first_grant_in[N][N];
  int served[N][N];
  int served_slot[N][N];
  longint input_reported_in[N];
  bit busy[N];
  int busy_out[N], busy_left[N];
  bit planned[N], plan_is_echo[N];
  int plan_out[N], plan_phase[N];
  bit echo_next[N];
  int echo_out[N];
  int extra_phase[N], extra_out[N];
  int rr[N];
  int backlog[N][N], shortest[N][N], longest[N][N];
  int code_low[N][N], code_high[N][N], drawn_code[N][N];
  int backlogged[$];
  longint bslot;
  bit ready_before;
  arrival_t scheduled[$];
  directed_t directed[$];

  // traffic
  bit arrivals_on;
  real load;
  int pattern;
  int len_min, len_max;
  int perm[N];
  int max_packets;
  bit echo_on;
  int report_phase;
  bit extra_reports;

  // figures
  bit measuring;
  int window_slots, matched_slots, window_pairs;
  int expected_ignored, echoes_sent, extra_sent;
  int packets_granted;

  // ties on one port: the contenders on its other side, in the order of their first-cell grants
  int tie_port;
  bit tie_on_input;
  int tie_cells;
  int contenders[$];
  int tie_order[$];
  longint tie_last;

  // waits of one VOQ from its stamp to its next first-cell grant
  int watched_in, watched_out;
  bit watched_armed;
  int watched_stamp;
  int wait_bound, waits, longest_wait;

  localparam int PAT_UNIFORM = 0;
  localparam int PAT_PERMUTATION = 1;
  localparam int PAT_UNBALANCED = 2;

  function automatic int queue_code(int n);
    int code = 0;
    while (n > 0 && code < 15) begin
      code++;
      n = n >> 1;
    end
    return code;
  endfunction

  function automatic void add_packet(int i, int o, int length);
    if (voq[i][o].size() >= max_packets) return;
    voq[i][o].push_back(length);
    cells[i][o] += length;
  endfunction

  function automatic void schedule_packet(int slot, int i, int o, int length);
    arrival_t a;
    a.slot = slot;
    a.i = i;
    a.o = o;
    a.length = length;
    scheduled.push_back(a);
  endfunction

  function automatic void schedule_report(int slot, int phase, int i, int o, int queue, int head);
    directed_t d;
    d.slot = slot;
    d.phase = phase;
    d.i = i;
    d.lane = {1'b1, 5'(o), 4'(queue), 6'(head)};
    directed.push_back(d);
  endfunction

  function automatic int head_of(int i, int o);
    return voq[i][o].size() ? voq[i][o][0] : 0;
  endfunction

  // the queue code of a report, drawn once for each packet where the run sets a range
  function automatic int code_of(int i, int o);
    return (code_low[i][o] == 0) ? queue_code(cells[i][o]) : drawn_code[i][o];
  endfunction

  function automatic bit [15:0] lane_of(int i, int o);
    return {1'b1, 5'(o), 4'(code_of(i, o)), 6'(head_of(i, o))};
  endfunction

  // a report that still describes the packet just granted
  function automatic bit [15:0] stale_lane(int i, int o);
    return {1'b1, 5'(o), 4'(queue_code(cells[i][o] + 3)), 6'd3};
  endfunction

  function automatic void neighbor_reset();
    for (int i = 0; i < N; i++) begin
      for (int o = 0; o < N; o++) begin
        voq[i][o].delete();
        cells[i][o] = 0;
        must_report[i][o] = 0;
        report_from[i][o] = 0;
        last_code[i][o] = 0;
        last_head[i][o] = 0;
        reported_in[i][o] = -10;
        first_grant_in[i][o] = -10;
        served[i][o] = 0;
        served_slot[i][o] = -1;
      end
      input_reported_in[i] = -10;
      busy[i] = 0;
      busy_out[i] = 0;
      busy_left[i] = 0;
      planned[i] = 0;
      plan_is_echo[i] = 0;
      plan_out[i] = 0;
      plan_phase[i] = 0;
      echo_next[i] = 0;
      echo_out[i] = 0;
      extra_phase[i] = -1;
      extra_out[i] = 0;
      rr[i] = 0;
      perm[i] = (i + 5) % N;
    end
    scheduled.delete();
    directed.delete();
    bslot = 0;
    ready_before = 0;
    arrivals_on = 0;
    load = 0.0;
    pattern = PAT_UNIFORM;
    len_min = 1;
    len_max = 1;
    max_packets = 24;
    echo_on = 0;
    report_phase = -1;
    extra_reports = 0;
    measuring = 0;
    window_slots = 0;
    matched_slots = 0;
    window_pairs = 0;
    expected_ignored = 0;
    echoes_sent = 0;
    extra_sent = 0;
    packets_granted = 0;
    tie_port = -1;
    watched_in = -1;
    watched_out = -1;
    report_data = 0;
  endfunction

  function automatic string order_text(int last);
    string text = "";
    for (int n = (tie_order.size() > last) ? tie_order.size() - last : 0; n < tie_order.size(); n++)
      text = {text, $sformatf(" %0d", tie_order[n])};
    return text;
  endfunction

  // every n consecutive first-cell grants of the tied port name each of its n contenders once
  function automatic void tie_grant(int i, int o);
    int port = tie_on_input ? i : o;
    int other = tie_on_input ? o : i;
    int n = contenders.size();
    string side = tie_on_input ? "input" : "output";
    if (port != tie_port) return;
    tie_order.push_back(other);
    if (!(other inside {contenders}))
      fail($sformatf("slot %0d: %s %0d gave a first-cell grant to %0d, which is not a contender", model.slot, side,
                     port, other));
    for (int k = 2; k <= n && k <= tie_order.size(); k++)
      if (tie_order[tie_order.size() - k] == other)
        fail($sformatf("slot %0d: %s %0d served %0d twice within %0d first-cell grants (order%s)", model.slot, side,
                       port, other, n, order_text(2 * n)));
    if (tie_order.size() > 1 && bslot - tie_last != tie_cells)
      fail($sformatf("slot %0d: %s %0d gave its first-cell grant %0d slots after the last one, expected %0d",
                     model.slot, side, port, bslot - tie_last, tie_cells));
    tie_last = bslot;
  endfunction

  // slot numbers start from zero at the core reset before each case, so they do not wrap within one
  function automatic void watched_grant();
    int wait_slots = int'(model.slot) - watched_stamp;
    if (!watched_armed) return;
    waits++;
    if (wait_slots > longest_wait) longest_wait = wait_slots;
    if (wait_slots > wait_bound)
      fail($sformatf("slot %0d: VOQ (%0d,%0d) was served %0d slots after its stamp in slot %0d, above the bound of %0d",
                     model.slot, watched_in, watched_out, wait_slots, watched_stamp, wait_bound));
    watched_armed = 0;
  endfunction

  function automatic void check_open_wait();
    if (watched_armed && int'(model.slot) - watched_stamp > wait_bound)
      fail($sformatf("slot %0d: VOQ (%0d,%0d) still waits %0d slots after its stamp in slot %0d, above the bound of %0d",
                     model.slot, watched_in, watched_out, int'(model.slot) - watched_stamp, watched_stamp, wait_bound));
  endfunction

  // the grants of a new slot, against the neighbor's own queues
  function automatic void take_grants();
    bit [31:0] outputs_used = 0;
    int pairs = 0;
    for (int i = 0; i < N; i++) begin
      bit [7:0] g = grant_data[8*i +: 8];
      int o = g[4:0];
      if (!g[7]) begin
        if (busy[i] && sched_ready === 1'b1)
          fail($sformatf("slot %0d: input %0d lost its lock to output %0d with %0d cells left", model.slot, i,
                         busy_out[i], busy_left[i]));
        continue;
      end
      pairs++;
      if (outputs_used[o]) fail($sformatf("slot %0d: output %0d granted to two inputs", model.slot, o));
      outputs_used[o] = 1;
      if (select_data[6*o +: 6] !== {1'b1, 5'(i)})
        fail($sformatf("slot %0d: select of output %0d is %06b, the grant of input %0d names it", model.slot, o,
                       select_data[6*o +: 6], i));
      if (g[6]) begin
        if (busy[i])
          fail($sformatf("slot %0d: input %0d granted a new packet with %0d cells of the last one left", model.slot,
                         i, busy_left[i]));
        if (voq[i][o].size() == 0) begin
          fail($sformatf("slot %0d: first-cell grant to the empty VOQ (%0d,%0d)", model.slot, i, o));
          continue;
        end
        busy_left[i] = voq[i][o].pop_front();
        cells[i][o] -= busy_left[i];
        busy[i] = 1;
        busy_out[i] = o;
        must_report[i][o] = 1;
        report_from[i][o] = bslot + 1;
        if (reported_in[i][o] == bslot - 1) expected_ignored++;
        first_grant_in[i][o] = bslot;
        served[i][o]++;
        served_slot[i][o] = model.slot;
        packets_granted++;
        if (code_low[i][o] != 0) drawn_code[i][o] = $urandom_range(code_high[i][o], code_low[i][o]);
        if (tie_port >= 0) tie_grant(i, o);
        if (i == watched_in && o == watched_out) watched_grant();
      end else if (!busy[i] || busy_out[i] != o) begin
        fail($sformatf("slot %0d: grant of input %0d to output %0d for a cell that does not exist", model.slot, i, o));
        continue;
      end
      busy_left[i]--;
      if (g[5] != (busy_left[i] == 0))
        fail($sformatf("slot %0d: input %0d shows last = %0b with %0d cells left", model.slot, i, g[5], busy_left[i]));
      if (busy_left[i] <= 0) busy[i] = 0;
    end
    for (int o = 0; o < N; o++)
      if (select_data[6*o + 5] === 1'b1 && !outputs_used[o])
        fail($sformatf("slot %0d: output %0d selects input %0d with no grant", model.slot, o, select_data[6*o +: 5]));
    if (measuring) begin
      window_slots++;
      window_pairs += pairs;
      if (pairs > 0) matched_slots++;
    end
  endfunction

  function automatic void arrivals();
    real mean = (len_min + len_max) / 2.0;
    for (int n = 0; n < scheduled.size(); n++)
      if (scheduled[n].slot == model.slot) begin
        add_packet(scheduled[n].i, scheduled[n].o, scheduled[n].length);
        scheduled.delete(n);
        n--;
      end
    foreach (backlogged[n]) begin
      int i = backlogged[n] / N;
      int o = backlogged[n] % N;
      while (voq[i][o].size() < backlog[i][o]) add_packet(i, o, $urandom_range(longest[i][o], shortest[i][o]));
    end
    if (!arrivals_on) return;
    for (int i = 0; i < N; i++) begin
      if ($urandom_range(999999) < int'(1000000.0 * load / mean)) begin
        int o;
        case (pattern)
          PAT_PERMUTATION: o = perm[i];
          PAT_UNBALANCED: o = ($urandom_range(999) < 600) ? i : (i + 1) % N;
          default: o = $urandom_range(N - 1);
        endcase
        add_packet(i, o, $urandom_range(len_max, len_min));
      end
    end
  endfunction

  function automatic bit directed_input(int i);
    foreach (directed[n]) if (directed[n].slot == model.slot && directed[n].i == i) return 1;
    return 0;
  endfunction

  function automatic void plan_reports();
    for (int i = 0; i < N; i++) begin
      int pick = -1;
      planned[i] = 0;
      plan_is_echo[i] = 0;
      if (directed_input(i)) continue;
      if (echo_next[i]) begin
        echo_next[i] = 0;
        planned[i] = 1;
        plan_is_echo[i] = 1;
        plan_out[i] = echo_out[i];
        plan_phase[i] = $urandom_range(11);
        continue;
      end
      for (int n = 0; n < N && pick < 0; n++) begin
        int o = (rr[i] + n) % N;
        if (must_report[i][o] && report_from[i][o] <= bslot) pick = o;
      end
      for (int n = 0; n < N && pick < 0; n++) begin
        int o = (rr[i] + n) % N;
        if (must_report[i][o]) continue;
        if (code_of(i, o) != last_code[i][o] || head_of(i, o) != last_head[i][o]) pick = o;
      end
      if (pick >= 0) begin
        planned[i] = 1;
        plan_out[i] = pick;
        plan_phase[i] = (report_phase >= 0) ? report_phase : $urandom_range(11);
        rr[i] = (pick + 1) % N;
      end
    end
  endfunction

  function automatic void note_report(int i, int o);
    reported_in[i][o] = bslot;
    input_reported_in[i] = bslot;
    if (first_grant_in[i][o] == bslot) expected_ignored++;
  endfunction

  function automatic void neighbor_cycle();
    bit [511:0] lanes = 0;
    if (model.phase == 0 && !model.in_reset) begin
      bslot++;
      if (sched_ready === 1'b1 && !ready_before) begin
        // sched_ready rose: drop the packets in progress and report every queue again
        for (int i = 0; i < N; i++) begin
          busy[i] = 0;
          echo_next[i] = 0;
          extra_phase[i] = -1;
          input_reported_in[i] = -10;
          for (int o = 0; o < N; o++) begin
            last_code[i][o] = 0;
            last_head[i][o] = 0;
            must_report[i][o] = voq[i][o].size() != 0;
            report_from[i][o] = bslot;
            reported_in[i][o] = -10;
            first_grant_in[i][o] = -10;
          end
        end
      end
      ready_before = sched_ready === 1'b1;
      take_grants();
      arrivals();
      plan_reports();
    end
    if (sched_ready !== 1'b1) begin
      ready_before = 0;
      report_data = 0;
      return;
    end
    for (int n = 0; n < directed.size(); n++)
      if (directed[n].slot == model.slot && directed[n].phase == model.phase) begin
        int i = directed[n].i;
        lanes[16*i +: 16] = directed[n].lane;
        note_report(i, directed[n].lane[14:10]);
        directed.delete(n);
        n--;
      end
    for (int i = 0; i < N; i++) begin
      int o;
      if (lanes[16*i + 15]) continue;
      if (echo_on && model.phase == 9 && model.kept_v[i] && input_reported_in[i] != bslot &&
          !(planned[i] && plan_phase[i] >= 9)) begin
        // a stale report of the VOQ just committed, inside its ignored window
        o = model.kept_o[i];
        lanes[16*i +: 16] = stale_lane(i, o);
        note_report(i, o);
        echoes_sent++;
        echo_next[i] = 1;
        echo_out[i] = o;
        continue;
      end
      if (extra_phase[i] == model.phase) begin
        // a second report in the slot, which the design must drop
        lanes[16*i +: 16] = lane_of(i, extra_out[i]) ^ 16'h0040;
        extra_phase[i] = -1;
        extra_sent++;
        continue;
      end
      if (!planned[i] || model.phase != plan_phase[i]) continue;
      planned[i] = 0;
      o = plan_out[i];
      if (plan_is_echo[i]) begin
        lanes[16*i +: 16] = stale_lane(i, o);
        note_report(i, o);
        echoes_sent++;
        continue;
      end
      lanes[16*i +: 16] = lane_of(i, o);
      last_code[i][o] = code_of(i, o);
      last_head[i][o] = head_of(i, o);
      must_report[i][o] = 0;
      note_report(i, o);
      if (i == watched_in && o == watched_out && !watched_armed && last_code[i][o] != 0) begin
        // ingested in the next slot, which is when the VOQ is armed and stamped
        watched_armed = 1;
        watched_stamp = int'(model.slot) + 1;
      end
      if (extra_reports && model.phase < 11 && $urandom_range(7) == 0) begin
        extra_phase[i] = model.phase + 1;
        extra_out[i] = $urandom_range(N - 1);
      end
    end
    report_data = lanes;
  endfunction

  // ---------------------------------------------------------------
  // AXI4-Lite master, called at a falling edge

  bit axi_abort;

  // edges of the last transfer's handshake and response
  longint taken_edge, answered_edge;

  task automatic axi_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, output bit [1:0] resp);
    awaddr = addr;
    wdata = data;
    wstrb = strb;
    awvalid = 1;
    wvalid = 1;
    resp = 2'bxx;
    while (awvalid || wvalid) begin
      @(negedge clk);
      if (hs_aw) begin
        awvalid = 0;
        awaddr = ~addr;
      end
      if (hs_w) begin
        wvalid = 0;
        wdata = ~data;
        wstrb = ~strb;
      end
      if (axi_abort) begin
        awvalid = 0;
        wvalid = 0;
        return;
      end
    end
    taken_edge = model.edges;
    do begin
      @(negedge clk);
      if (axi_abort) return;
    end while (!hs_b);
    answered_edge = model.edges;
    resp = hs_bresp;
  endtask

  task automatic axi_read(bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp);
    araddr = addr;
    arvalid = 1;
    data = 0;
    resp = 2'bxx;
    while (arvalid) begin
      @(negedge clk);
      if (hs_ar) begin
        arvalid = 0;
        araddr = ~addr;
      end
      if (axi_abort) begin
        arvalid = 0;
        return;
      end
    end
    taken_edge = model.edges;
    do begin
      @(negedge clk);
      if (axi_abort) return;
    end while (!hs_r);
    answered_edge = model.edges;
    data = hs_rdata;
    resp = hs_rresp;
  endtask

  // a write whose second half comes lead cycles after the first is taken
  task automatic split_write(bit [11:0] addr, bit [31:0] data, bit address_first, int lead);
    int waited = 0;
    awaddr = addr;
    wdata = data;
    wstrb = 4'hF;
    if (address_first) begin
      awvalid = 1;
      do @(negedge clk); while (!hs_aw);
      awvalid = 0;
      awaddr = ~addr;
      cycles(lead);
      wvalid = 1;
      do @(negedge clk); while (!hs_w);
      wvalid = 0;
      wdata = ~data;
    end else begin
      wvalid = 1;
      do @(negedge clk); while (!hs_w);
      wvalid = 0;
      wdata = ~data;
      cycles(lead);
      awvalid = 1;
      do @(negedge clk); while (!hs_aw);
      awvalid = 0;
      awaddr = ~addr;
    end
    while (!hs_b && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (!hs_b) fail($sformatf("write to 0x%03h split by %0d cycles was never answered", addr, lead));
    else if (hs_bresp != OKAY) fail($sformatf("split write to 0x%03h answered %0d", addr, hs_bresp));
  endtask

  task automatic write_reg(bit [11:0] addr, bit [31:0] data, bit [1:0] expected = OKAY);
    bit [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp != expected)
      fail($sformatf("write of 0x%08h to 0x%03h answered %0d, expected %0d", data, addr, resp, expected));
  endtask

  task automatic read_reg(bit [11:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    axi_read(addr, data, resp);
  endtask

  // ---------------------------------------------------------------
  // run control

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_slot_start();
    do @(negedge clk); while (!(model.phase == 0 && model.known && !model.in_reset));
  endtask

  task automatic slots(int n);
    repeat (n) wait_slot_start();
  endtask

  task automatic wait_phase(int slot, int phase);
    do @(negedge clk); while (!(model.slot == 16'(slot) && model.phase == phase && !model.in_reset));
  endtask

  task automatic wait_ready();
    do @(negedge clk); while (sched_ready !== 1'b1);
  endtask

  task automatic wait_reset_end();
    do @(negedge clk); while (!(model.known && !model.in_reset && model.cycle == 0));
  endtask

  task automatic core_reset(int length);
    rst_n = 0;
    cycles(length);
    rst_n = 1;
  endtask

  int subschedulers;

  task automatic start_up();
    bit [31:0] id;
    rst_n = 0;
    reg_rst_n = 0;
    cycles(8);
    rst_n = 1;
    reg_rst_n = 1;
    wait_reset_end();
    read_reg(ID, id);
    if (id[31:2] != ID_BASE[31:2] || id[1:0] == 0) fail($sformatf("ID register reads 0x%08h", id));
    if (model.K != id[1:0]) fail($sformatf("the model runs with K = %0d, ID gives %0d", model.K, id[1:0]));
    subschedulers = id[1:0];
    $display("xbs_tb: %s, K = %0d, clk period %0.3f ns", test, model.K, period_ns);
  endtask

  task automatic drain_traffic();
    arrivals_on = 0;
    echo_on = 0;
    extra_reports = 0;
    slots(80);
  endtask

  // the model checks every value read against its own
  task automatic read_counters();
    bit [31:0] value;
    read_reg(PAIRS_COMMITTED, value);
    read_reg(PAIRS_DROPPED, value);
    read_reg(REPORTS_DROPPED, value);
    read_reg(REPORTS_IGNORED, value);
    read_reg(STARVED_MARKS, value);
    $display("xbs_tb: %0d pairs committed, %0d dropped, %0d reports dropped, %0d ignored, %0d marks",
             model.pairs_committed, model.pairs_dropped, model.reports_dropped, model.reports_ignored,
             model.starved_marks);
  endtask

  task automatic poll_status(bit [31:0] mask, bit [31:0] want, int limit, output int spent);
    bit [31:0] value;
    longint start = model.edges;
    spent = 0;
    do begin
      read_reg(STATUS, value);
      if (model.edges - start > limit) begin
        fail($sformatf("STATUS 0x%08h did not reach 0x%08h under mask 0x%08h in %0d cycles", value, want, mask, limit));
        return;
      end
    end while ((value & mask) != want);
    spent = int'(model.edges - start);
  endtask

  function automatic void preload(int packets);
    for (int i = 0; i < N; i++)
      for (int o = 0; o < N; o++)
        for (int n = 0; n < packets; n++) add_packet(i, o, $urandom_range(len_max, len_min));
  endfunction

  function automatic void print_figures();
    real per_slot = window_slots ? real'(window_pairs) / window_slots : 0.0;
    real matchings = window_slots ? real'(matched_slots) / window_slots : 0.0;
    $display("FIGURE matchings_per_slot %0.3f", matchings);
    $display("FIGURE pairs_per_slot %0.3f", per_slot);
  endfunction

  // ---------------------------------------------------------------
  // runs

  task automatic run_workload();
    load = 1.0;
    len_min = 1;
    len_max = 6;
    pattern = PAT_UNIFORM;
    extra_reports = 1;
    echo_on = 1;
    preload(3);
    arrivals_on = 1;
    slots(60);
    measuring = 1;
    slots(300);
    measuring = 0;
    print_figures();
    drain_traffic();
    read_counters();
  endtask

  task automatic run_one_cell();
    // VOQs armed before phase 6 of slots 10 and 11, which two runs in flight accept in one cycle
    report_phase = 4;
    schedule_packet(9, 3, 7, 1);
    schedule_packet(10, 4, 8, 1);
    schedule_packet(11, 9, 9, 1);
    schedule_packet(11, 10, 9, 1);
    wait_phase(20, 1);
    if (served[3][7] != 1 || served[4][8] != 1 || served[9][9] != 1 || served[10][9] != 1)
      fail($sformatf("one-cell VOQs served %0d, %0d, %0d and %0d times", served[3][7], served[4][8], served[9][9],
                     served[10][9]));
    // at phase 6 of slot 25 the matching awaiting commit still masks input 30, whose counter is loaded only
    // at phase 8, so output 11 goes to (12,11) and not to the heavier (30,11)
    schedule_packet(23, 30, 3, 1);
    repeat (4) schedule_packet(24, 30, 11, 1);
    schedule_packet(24, 12, 11, 1);
    wait_phase(27, 1);
    if (served[30][11] != 0 || served[12][11] != 1)
      fail($sformatf("VOQs (30,11) and (12,11) served %0d and %0d times by slot 27, expected 0 and 1", served[30][11],
                     served[12][11]));
    report_phase = -1;
    // hot VOQs of one-cell packets arriving at random times
    len_min = 1;
    len_max = 1;
    load = 0.5;
    arrivals_on = 1;
    for (int n = 0; n < 200; n++) begin
      slots(1);
      if ($urandom_range(2) == 0) add_packet($urandom_range(3), $urandom_range(3), 1);
    end
    drain_traffic();
    read_counters();
  endtask

  task automatic run_permutation();
    real per_slot;
    pattern = PAT_PERMUTATION;
    for (int i = 0; i < N; i++) perm[i] = (i * 7 + 3) % N;
    len_min = 1;
    len_max = 1;
    load = 1.0;
    max_packets = 16;
    for (int i = 0; i < N; i++) repeat (8) add_packet(i, perm[i], 1);
    arrivals_on = 1;
    slots(40);
    measuring = 1;
    slots(200);
    measuring = 0;
    print_figures();
    per_slot = real'(window_pairs) / window_slots;
    if (per_slot > 8.0) fail($sformatf("permutation gave %0.3f pairs per slot, above the bound of 8", per_slot));
    if (per_slot < 7.9) fail($sformatf("permutation gave %0.3f pairs per slot, short of 8", per_slot));
    drain_traffic();
    read_counters();
  endtask

  task automatic run_ignored_window();
    bit [31:0] value;
    // (3,7) is granted in slot 12 and drained by it; (6,2) has a second packet behind the first
    report_phase = 4;
    schedule_packet(9, 3, 7, 1);
    schedule_packet(9, 6, 2, 2);
    schedule_packet(9, 6, 2, 1);
    schedule_report(11, 2, 3, 7, 2, 1);
    schedule_report(11, 11, 6, 2, 2, 2);
    schedule_report(12, 3, 3, 7, 2, 1);
    schedule_report(12, 10, 6, 2, 2, 2);
    wait_phase(30, 1);
    if (served[3][7] != 1) fail($sformatf("drained VOQ (3,7) served %0d times", served[3][7]));
    if (served[6][2] != 2) fail($sformatf("VOQ (6,2) served %0d times, expected 2", served[6][2]));
    report_phase = -1;
    // random traffic with stale reports of every committed VOQ inside its window
    echo_on = 1;
    load = 0.8;
    len_min = 1;
    len_max = 3;
    arrivals_on = 1;
    slots(250);
    drain_traffic();
    read_reg(REPORTS_IGNORED, value);
    if (value != expected_ignored)
      fail($sformatf("REPORTS_IGNORED %0d, the neighbor sent %0d reports inside the window", value, expected_ignored));
    $display("xbs_tb: %0d reports ignored, %0d of them stale echoes", value, echoes_sent);
    read_counters();
  endtask

  task automatic run_starvation();
    bit [31:0] value;
    int light_slot = -1;
    write_reg(STARVE_LIMIT, 4);
    // heavy queues on output 0 from inputs 1 to 12, then a light one from input 20
    for (int i = 1; i <= 12; i++) repeat (8) add_packet(i, 0, 1);
    slots(3);
    add_packet(20, 0, 1);
    for (int n = 0; n < 200 && light_slot < 0; n++) begin
      slots(1);
      for (int i = 1; i <= 12; i++) if (voq[i][0].size() < 8) add_packet(i, 0, 1);
      if (served[20][0] != 0) light_slot = n;
    end
    if (light_slot < 0) fail("the light VOQ behind heavy starved ones was never served");
    $display("xbs_tb: light VOQ served %0d slots after its arrival", light_slot);
    // a VOQ served and left idle, the heavy ones drained to empty
    add_packet(25, 9, 2);
    slots(150);
    // then re-armed after a long idle time, beside a fresh one
    add_packet(25, 9, 1);
    add_packet(26, 9, 1);
    slots(20);
    load = 0.5;
    len_min = 1;
    len_max = 4;
    arrivals_on = 1;
    slots(150);
    drain_traffic();
    read_reg(STARVED_MARKS, value);
    if (value == 0) fail("no VOQ was marked starved");

    // VOQs that turn stale only while a run holds them, at every scan position of phases 1 to 5
    write_reg(STARVE_LIMIT, 0);
    report_phase = 4;
    for (int m = 0; m < 5; m++) begin
      // armed in slot a, accepted by the run that starts then, and scanned in slot a + 1
      int a = int'(model.slot) + 3;
      while ((model.m5 + a - int'(model.slot) + 1) % 5 != m) a++;
      for (int x = 0; x < 4; x++)
        if (7 * m + x < N) schedule_packet(a - 1, (30 + 4 * m + x) % N, 7 * m + x, 1);
      wait_phase(a + 6, 0);
    end
    report_phase = -1;
    read_reg(STARVED_MARKS, value);

    // VOQs armed again behind their own long packet, at the positions scanned in phase 6
    write_reg(STARVE_LIMIT, 2);
    for (int m = 0; m < 4; m++) begin
      add_packet(6 + 7 * m, 7 * ((m + 1) % 4) + 4, 24);
      add_packet(6 + 7 * m, 7 * ((m + 1) % 4) + 4, 1);
    end
    slots(40);
    drain_traffic();
    starve_recheck();
    starve_bound();
    starve_off();
    read_counters();
  endtask

  // VOQs armed on every input and left waiting with the guard off
  task automatic starve_off();
    bit [31:0] marks_before, marks_after;
    write_reg(CTRL, 0);
    write_reg(STARVE_LIMIT, 16'hFFFF);
    read_reg(STARVED_MARKS, marks_before);
    for (int i = 0; i < N; i++) add_packet(i, (i + 5) % N, 1);
    slots(12);
    read_reg(STARVED_MARKS, marks_after);
    if (marks_after != marks_before)
      fail($sformatf("STARVED_MARKS went from %0d to %0d with STARVE_LIMIT 0xFFFF", marks_before, marks_after));

    write_reg(CTRL, 1);
    drain_traffic();
  endtask

  // the age test and the mark fall in two cycles, and the entry must be armed and unclaimed in both
  task automatic starve_recheck();
    bit [31:0] value;
    int a, c;
    int served_before = served[8][9] + served[3][14];
    write_reg(CTRL, 0);
    write_reg(STARVE_LIMIT, 4);

    // output 14 is scanned in phase 1 of every slot with m = 2, and tested in phase 2 as the ingest writes
    a = int'(model.slot) + 3;
    while ((model.m5 + a - int'(model.slot)) % 5 != 2) a++;
    schedule_packet(a - 1, 3, 14, 1);
    schedule_packet(a - 1, 4, 14, 1);
    schedule_packet(a + 4, 5, 14, 1);
    schedule_report(a + 4, 6, 3, 14, 0, 0);
    wait_phase(a + 5, 4);
    if (!model.starved[4][14] || model.starved[3][14] || model.weight[3][14] != 0 || model.starved[5][14] ||
        model.weight[5][14] == 0)
      fail($sformatf("marks of output 14 in slot %0d: %0b %0b %0b, expected only (4,14)", a + 5,
                     model.starved[3][14], model.starved[4][14], model.starved[5][14]));
    read_reg(STARVED_MARKS, value);
    schedule_report(a + 6, 6, 3, 14, 1, 1);

    // output 9 is scanned in phase 4 of every slot with m = 1, and the last iteration accepts it in phase 5
    c = int'(model.slot) + 3;
    while ((model.m5 + c - int'(model.slot)) % 5 != 1) c++;
    schedule_packet(c - 1, 8, 9, 1);
    wait_phase(c + 4, 9);
    // the response can come after phase 7 of the next slot, depending on the reg_clk edge of phase 0
    fork
      write_reg(CTRL, 1);
      begin
        wait_phase(c + 5, 7);
        if (!model.cv[8] || model.co[8] != 9 || model.starved[8][9])
          fail($sformatf("VOQ (8,9) in slot %0d: commit %0b to %0d, starved %0b, expected committed unmarked", c + 5,
                         model.cv[8], model.co[8], model.starved[8][9]));
      end
    join
    slots(20);
    if (served[8][9] + served[3][14] != served_before + 2)
      fail($sformatf("VOQs (8,9) and (3,14) served %0d times together, expected once each",
                     served[8][9] + served[3][14] - served_before));
  endtask

  // the bound of the age test across a slot change and across a STARVE_LIMIT write
  task automatic starve_bound();
    bit [31:0] value;
    bit [15:0] limit_before, limit_after;
    int outputs[16:20];
    int a, u, m, change;
    write_reg(CTRL, 0);
    write_reg(STARVE_LIMIT, 4);

    // armed in slot a, words 7m + 5 and 7m + 6 are tested in phase 11 of slot a + 4 and phase 0 of slot a + 5,
    // at age 4 and 5, and only the second exceeds the limit
    a = int'(model.slot) + 3;
    while ((model.m5 + a + 4 - int'(model.slot)) % 5 == 4) a++;
    m = (model.m5 + a + 4 - int'(model.slot)) % 5;
    outputs[16] = 7 * m + 5;
    outputs[17] = 7 * m + 6;
    for (int i = 16; i <= 17; i++) schedule_packet(a - 1, i, outputs[i], 1);
    wait_phase(a + 5, 2);
    if (model.weight[16][outputs[16]] == 0 || model.weight[17][outputs[17]] == 0 || model.starved[16][outputs[16]] ||
        !model.starved[17][outputs[17]])
      fail($sformatf("marks at the slot change into slot %0d: (16,%0d) %0b, (17,%0d) %0b, expected only (17,%0d)", a + 5,
                     outputs[16], model.starved[16][outputs[16]], outputs[17], model.starved[17][outputs[17]],
                     outputs[17]));
    read_reg(STARVED_MARKS, value);

    // armed in slot a and at age 3 in slot u, words 7m + 1 to 7m + 3 are tested in phases 4 to 6 while
    // STARVE_LIMIT goes from 2 to 3, so only the tests before the change mark
    write_reg(STARVE_LIMIT, 2);
    a = int'(model.slot) + 3;
    u = a + 3;
    m = (model.m5 + u - int'(model.slot)) % 5;
    for (int x = 1; x <= 3; x++) begin
      outputs[17 + x] = 7 * m + x;
      schedule_packet(a - 1, 17 + x, outputs[17 + x], 1);
    end

    // the write is taken at the reg_clk edge that begins phase 3 or 4 and takes effect two edges later
    wait_phase(u, 2);
    if (clk_edges % 2) @(negedge clk);
    change = model.phase + 3;
    fork
      write_reg(STARVE_LIMIT, 3);
      begin
        wait_phase(u, change - 1);
        limit_before = model.starve_limit;
        @(negedge clk);
        limit_after = model.starve_limit;
      end
    join
    if (limit_before != 2 || limit_after != 3)
      fail($sformatf("STARVE_LIMIT %0d in phase %0d and %0d in phase %0d of slot %0d, expected 2 and 3", limit_before,
                     change - 1, limit_after, change, u));
    // the write's response can come after the marks
    while (model.slot == 16'(u) && model.phase < 9) @(negedge clk);
    for (int x = 1; x <= 3; x++)
      if (model.weight[17 + x][outputs[17 + x]] == 0 || model.starved[17 + x][outputs[17 + x]] != (x + 3 < change))
        fail($sformatf("VOQ (%0d,%0d) tested in phase %0d of slot %0d, STARVE_LIMIT changed in phase %0d: starved %0b",
                       17 + x, outputs[17 + x], x + 3, u, change, model.starved[17 + x][outputs[17 + x]]));
    read_reg(STARVED_MARKS, value);

    write_reg(CTRL, 1);
    slots(20);
    for (int i = 16; i <= 20; i++)
      if (served[i][outputs[i]] == 0) fail($sformatf("VOQ (%0d,%0d) was not served after ENABLE", i, outputs[i]));
  endtask

  // a core reset and empty queues between the parts of a run
  task automatic restart();
    core_reset(4);
    wait_reset_end();
    foreach (backlogged[n]) begin
      int i = backlogged[n] / N;
      int o = backlogged[n] % N;
      voq[i][o].delete();
      cells[i][o] = 0;
      backlog[i][o] = 0;
      code_low[i][o] = 0;
    end
    backlogged.delete();
    tie_port = -1;
    watched_in = -1;
    wait_ready();
  endtask

  // a VOQ that always holds the given number of packets and is reported with a queue code from a range
  function automatic void keep_backlog(int i, int o, int packets, int shortest_cells, int longest_cells, int lowest_code,
                                       int highest_code);
    backlogged.push_back(i * N + o);
    backlog[i][o] = packets;
    shortest[i][o] = shortest_cells;
    longest[i][o] = longest_cells;
    code_low[i][o] = lowest_code;
    code_high[i][o] = highest_code;
    drawn_code[i][o] = $urandom_range(highest_code, lowest_code);
  endfunction

  // VOQs of one key and one head length on one port, each alone on its other side
  task automatic tie_part(bit on_input, int port, int others[$], int cells, bit [15:0] limit);
    string side = on_input ? "input" : "output";
    restart();
    if (limit != 256) write_reg(STARVE_LIMIT, limit);
    tie_on_input = on_input;
    tie_cells = cells;
    contenders = others;
    tie_order.delete();
    tie_port = port;
    foreach (others[n]) begin
      if (on_input) keep_backlog(port, others[n], 4, cells, cells, 9, 9);
      else keep_backlog(others[n], port, 4, cells, cells, 9, 9);
    end
    slots(110);
    $display("xbs_tb: %s %0d, %0d contenders, %0d-cell packets, STARVE_LIMIT 0x%04h: %0d first-cell grants,%s", side,
             port, others.size(), cells, limit, tie_order.size(), order_text(2 * others.size()));
    if (tie_order.size() < 3 * others.size())
      fail($sformatf("%s %0d gave %0d first-cell grants to %0d contenders in 110 slots", side, port, tie_order.size(),
                     others.size()));
    tie_port = -1;
  endtask

  // output 30 and input 7, with the guard off and at its reset limit
  task automatic run_ties();
    for (int part = 0; part < 9; part++) begin
      bit on_input = part >= 5;
      int cells = 6;
      bit [15:0] limit = 16'hFFFF;
      int others[$];
      case (part)
        0: others = '{2, 11};
        1: others = '{2, 11, 19, 27};
        2: begin
          others = '{2, 11};
          limit = 256;
        end
        3: begin
          others = '{2, 11, 19, 27};
          limit = 256;
        end
        4: begin
          others = '{3, 8, 13};
          cells = 2;
        end
        5: others = '{3, 20};
        6: others = '{3, 12, 20, 29};
        7: begin
          others = '{3, 20};
          limit = 256;
        end
        default: begin
          others = '{3, 12, 20, 29};
          limit = 256;
        end
      endcase
      tie_part(on_input, on_input ? 7 : 30, others, cells, limit);
    end
    read_counters();
  endtask

  // VOQ (5,9) with one one-cell packet at a time and the lightest key, behind backlogged VOQs on input 5 and on
  // output 9 that can all starve too
  task automatic starved_part(bit [15:0] limit, int longest_cells, int rounds);
    int first_stamp;
    restart();
    if (limit != 256) write_reg(STARVE_LIMIT, limit);
    for (int o = 0; o < N; o++) if (o != 9) keep_backlog(5, o, 3, 1, longest_cells, 7, 9);
    for (int i = 0; i < N; i++) if (i != 5) keep_backlog(i, 9, 3, 1, longest_cells, 7, 9);
    // S counts the other VOQs, every one of which can starve too
    wait_bound = limit + 6 + (backlogged.size() + 2) * (longest_cells + 2 * subschedulers + 7);
    keep_backlog(5, 9, 1, 1, 1, 1, 1);
    waits = 0;
    longest_wait = 0;
    watched_armed = 0;
    watched_in = 5;
    watched_out = 9;
    do slots(1); while (!watched_armed);
    first_stamp = watched_stamp;
    while (int'(model.slot) - first_stamp <= rounds * wait_bound + 50) begin
      slots(1);
      check_open_wait();
    end
    $display("xbs_tb: VOQ (5,9) at STARVE_LIMIT %0d, packets of 1 to %0d cells: %0d waits, longest %0d slots, bound %0d",
             limit, longest_cells, waits, longest_wait, wait_bound);
    watched_in = -1;
  endtask

  // At STARVE_LIMIT 0 the case runs for two bounds, so that a grant that comes early by chance still leaves a
  // whole bound after it.
  task automatic run_starved_voq();
    for (int part = 0; part < 2; part++) starved_part(part ? 16'd0 : 16'd256, part ? 8 : 32, part + 1);
    read_counters();
  endtask

  task automatic run_unbalanced();
    pattern = PAT_UNBALANCED;
    load = 0.9;
    len_min = 1;
    len_max = 8;
    arrivals_on = 1;
    slots(60);
    measuring = 1;
    slots(300);
    measuring = 0;
    print_figures();
    drain_traffic();
    read_counters();
  endtask

  // when an access around a core reset is presented
  localparam int AT_FALL = 0;
  localparam int BEFORE_FALL = 1;
  localparam int IN_RESET = 2;
  localparam int AFTER_RESET = 3;

  // a core reset from E1 to E2, length cycles later, with E1 on a reg_clk edge or between two, and one access:
  // taken at the reg_clk edge at which the readies fall or one reg_clk cycle earlier, or presented in the first
  // reg_clk cycle with the readies low or in the first one after the reset
  task automatic reset_case(string what, bit on_reg_edge, int length, int timing, bit write, bit [11:0] addr,
                            bit [31:0] data, bit [1:0] expected, output bit [31:0] value);
    longint begin_edge, end_edge, fall_edge, rise_edge, present_edge, expected_taken;
    longint fall_seen, rise_seen;
    bit [1:0] resp;

    // a transfer just answered keeps the port busy until the core drops its acknowledge
    cycles(8);

    // rst_n falls after edge n, so the core's reset begins at edge n + 4
    do @(negedge clk); while (model.is_reg_edge(model.edges) != on_reg_edge);
    rst_n = 0;
    begin_edge = model.edges + 4;
    end_edge = begin_edge + length;
    fall_edge = on_reg_edge ? begin_edge : begin_edge - 1;
    rise_edge = model.is_reg_edge(end_edge) ? end_edge : end_edge + 1;
    case (timing)
      AT_FALL: present_edge = fall_edge - 1;
      BEFORE_FALL: present_edge = fall_edge - 3;
      IN_RESET: present_edge = fall_edge;
      default: present_edge = rise_edge;
    endcase
    expected_taken = (timing == AT_FALL) ? fall_edge : (timing == BEFORE_FALL) ? fall_edge - 2 : rise_edge + 2;

    value = 0;
    fork
      begin
        cycles(length);
        rst_n = 1;
      end
      begin
        while (model.edges < present_edge) @(negedge clk);
        if (write) axi_write(addr, data, 4'hF, resp);
        else axi_read(addr, value, resp);
      end
      // the edges of the readies before a transfer taken after the reset lowers them again
      begin
        while (model.edges <= rise_edge) @(negedge clk);
        fall_seen = readies_fall;
        rise_seen = readies_rise;
      end
    join
    $display("xbs_tb: %s: core reset %0d to %0d, readies low %0d to %0d, taken at %0d, response %0d at %0d",
             what, reset_begin, reset_end, fall_seen, rise_seen > fall_seen ? rise_seen : -1, taken_edge, resp,
             answered_edge);

    if (reset_begin != begin_edge || reset_end != end_edge)
      fail($sformatf("%s: core reset from edge %0d to %0d, expected %0d to %0d", what, reset_begin, reset_end,
                     begin_edge, end_edge));
    if (taken_edge != expected_taken)
      fail($sformatf("%s: taken at edge %0d, expected %0d", what, taken_edge, expected_taken));
    if (resp != expected)
      fail($sformatf("%s: answered %0d, expected %0d", what, resp, expected));
    if (resp == SLVERR && answered_edge <= end_edge)
      fail($sformatf("%s: SLVERR at edge %0d, before the reset ended at %0d", what, answered_edge, end_edge));
    if (timing == AT_FALL && fall_seen != fall_edge)
      fail($sformatf("%s: readies fell at edge %0d, expected %0d", what, fall_seen, fall_edge));
    // the port was idle before the reset, so the readies follow the reset alone
    if ((timing == IN_RESET || timing == AFTER_RESET) && (fall_seen != fall_edge || rise_seen != rise_edge))
      fail($sformatf("%s: readies low from edge %0d to %s, expected %0d to %0d", what, fall_seen,
                     rise_seen > fall_seen ? $sformatf("%0d", rise_seen) : "past the expected end", fall_edge,
                     rise_edge));
  endtask

  task automatic run_core_reset();
    bit [31:0] value;
    bit [1:0] resp;
    write_reg(STARVE_LIMIT, 16'h0033);
    load = 0.9;
    len_min = 1;
    len_max = 8;
    arrivals_on = 1;
    slots(60);

    // accesses taken as the readies fall, and one reg_clk cycle before, in flight across the reset
    reset_case("read at the fall, E1 on a reg_clk edge", 1, 9, AT_FALL, 0, PAIRS_COMMITTED, 0, SLVERR, value);
    wait_ready();
    slots(10);
    reset_case("write at the fall, E1 between reg_clk edges", 0, 8, AT_FALL, 1, STARVE_LIMIT, 16'h0055, SLVERR, value);
    read_reg(STARVE_LIMIT, value);
    if (value != 256) fail($sformatf("STARVE_LIMIT reads %0d after a write answered SLVERR", value));
    wait_ready();
    slots(10);
    write_reg(STARVE_LIMIT, 16'h0033);
    reset_case("read before the fall, E1 on a reg_clk edge", 1, 6, BEFORE_FALL, 0, STARVE_LIMIT, 0, SLVERR, value);
    wait_ready();
    slots(10);
    write_reg(STARVE_LIMIT, 16'h0033);
    reset_case("read before the fall, E1 between reg_clk edges", 0, 7, BEFORE_FALL, 0, STARVE_LIMIT, 0, OKAY, value);
    if (value != 16'h0033) fail($sformatf("STARVE_LIMIT reads %0d before the core reset", value));
    wait_ready();
    slots(10);

    // accesses that wait for the readies, with E1 and E2 each on a reg_clk edge and between two
    write_reg(STARVE_LIMIT, 16'h0033);
    reset_case("read in the reset, E1 on a reg_clk edge", 1, 9, IN_RESET, 0, STARVE_LIMIT, 0, OKAY, value);
    if (value != 256) fail($sformatf("STARVE_LIMIT reads %0d after the core reset", value));
    wait_ready();
    slots(10);
    reset_case("write in the reset, E1 between reg_clk edges", 0, 9, IN_RESET, 1, STARVE_LIMIT, 16'h0066, OKAY, value);
    read_reg(STARVE_LIMIT, value);
    if (value != 16'h0066) fail($sformatf("STARVE_LIMIT reads 0x%0h after a write taken after the core reset", value));
    wait_ready();
    slots(10);
    reset_case("read after the reset, E1 on a reg_clk edge", 1, 4, AFTER_RESET, 0, STARVE_LIMIT, 0, OKAY, value);
    if (value != 256) fail($sformatf("STARVE_LIMIT reads %0d after the core reset", value));
    wait_ready();
    slots(10);
    reset_case("write after the reset, E1 between reg_clk edges", 0, 4, AFTER_RESET, 1, STARVE_LIMIT, 16'h0044, OKAY,
               value);
    wait_ready();
    slots(60);

    // an indirect read waiting for its scan position, which comes only in a slot with m = 4
    do @(negedge clk); while (!(model.m5 == 0 && model.phase == 0 && !model.in_reset));
    fork
      axi_read(VOQ_WORD_LO, value, resp);
      begin
        cycles(8);
        core_reset(6);
      end
    join
    if (resp != SLVERR) fail($sformatf("an indirect read across the core reset answered %0d", resp));
    wait_ready();
    slots(40);

    // resets in the middle of a slot and at a slot start
    wait_phase(int'(model.slot) + 2, 7);
    core_reset(4);
    slots(60);
    wait_slot_start();
    core_reset(12);
    wait_reset_end();
    axi_write(STARVE_LIMIT, 32'h0000_0044, 4'hF, resp);
    slots(80);
    drain_traffic();
    read_counters();
  endtask

  task automatic run_reg_reset();
    bit [31:0] value;
    bit [1:0] resp;
    write_reg(STARVE_LIMIT, 16'h0123);
    write_reg(THRESHOLDS_LO, 32'h7654_3211);
    load = 0.9;
    len_min = 1;
    len_max = 6;
    arrivals_on = 1;
    slots(50);
    // a read in flight when the register port resets
    fork
      axi_read(PAIRS_COMMITTED, value, resp);
      begin
        do @(negedge clk); while (!hs_ar);
        @(negedge clk);
        reg_rst_n = 0;
        axi_abort = 1;
        cycles(6);
        reg_rst_n = 1;
      end
    join
    axi_abort = 0;
    axi_read(STARVE_LIMIT, value, resp);
    if (resp != OKAY || value != 16'h0123)
      fail($sformatf("STARVE_LIMIT after the register reset reads 0x%0h (%0d)", value, resp));
    slots(40);
    // a reset while idle, and a write presented as it ends
    reg_rst_n = 0;
    cycles(4);
    reg_rst_n = 1;
    write_reg(STARVE_LIMIT, 16'h0077);
    read_reg(STARVE_LIMIT, value);
    read_reg(THRESHOLDS_LO, value);
    slots(60);
    drain_traffic();
    read_counters();
  endtask

  // ports whose planted faults BIST must find
  function automatic bit [31:0] faulty_ports();
    int port;
    bit [31:0] ports = 0;
    void'($value$plusargs("sram_fault_mask=%h", ports));
    if ($value$plusargs("sram_fault_port=%d", port) && port >= 0 && port < N) ports[port] = 1;
    if ($value$plusargs("sram_disturb_port=%d", port) && port >= 0 && port < N) ports[port] = 1;
    return ports;
  endfunction

  task automatic bist_run();
    bit [31:0] value;
    bit [1:0] resp;
    longint start_edge;
    int spent;
    write_reg(CTRL, 0);
    poll_status(32'h2, 32'h2, 4000, spent);

    // the start, noting the edge at which the port holds both halves
    awaddr = CTRL;
    wdata = 2;
    wstrb = 4'hF;
    awvalid = 1;
    wvalid = 1;
    while (awvalid || wvalid) begin
      @(negedge clk);
      if (hs_aw) awvalid = 0;
      if (hs_w) wvalid = 0;
    end
    start_edge = model.edges;
    do @(negedge clk); while (!hs_b);
    if (hs_bresp != OKAY) fail($sformatf("BIST start answered %0d", hs_bresp));

    // a STATUS read that executes in the last of the 642 busy cycles
    while (model.edges < start_edge + 641) @(negedge clk);
    axi_read(STATUS, value, resp);
    if (value[3:2] != 2'b01) fail($sformatf("STATUS 0x%08h in the last cycle of BIST", value));

    poll_status(32'hC, 32'h8, 2000, spent);
    read_reg(BIST_FAIL, value);
    if (value != faulty_ports())
      fail($sformatf("BIST_FAIL 0x%08h, expected 0x%08h", value, faulty_ports()));
    $display("xbs_tb: BIST over within %0d cycles of its start, BIST_FAIL 0x%08h", spent, value);
  endtask

  task automatic run_bist_pass();
    int granted_before;
    load = 0.8;
    len_min = 1;
    len_max = 6;
    arrivals_on = 1;
    slots(60);
    bist_run();
    wait_ready();
    write_reg(CTRL, 1);
    granted_before = packets_granted;
    slots(120);
    if (packets_granted - granted_before < 100)
      fail($sformatf("only %0d packets granted after BIST", packets_granted - granted_before));
    drain_traffic();
    read_counters();
  endtask

  task automatic run_bist_fail();
    bit [31:0] value;
    int spent;
    // refused while ENABLE is set, and when the same write sets it
    write_reg(CTRL, 2, SLVERR);
    write_reg(CTRL, 0);
    write_reg(CTRL, 3, SLVERR);
    write_reg(CTRL, 1);
    // refused while long packets hold their locks
    len_min = 30;
    len_max = 40;
    load = 1.0;
    for (int i = 0; i < 8; i++) add_packet(i, i, 40);
    arrivals_on = 1;
    slots(20);
    arrivals_on = 0;
    write_reg(CTRL, 0);
    write_reg(CTRL, 2, SLVERR);
    // accepted once drained, then CTRL writes refused while it runs
    poll_status(32'h2, 32'h2, 8000, spent);
    write_reg(CTRL, 2);
    write_reg(CTRL, 1, SLVERR);
    write_reg(CTRL, 2, SLVERR);
    read_reg(STATUS, value);
    wait_ready();
    bist_run();
    wait_ready();
    write_reg(CTRL, 1);
    len_min = 1;
    len_max = 4;
    load = 0.7;
    arrivals_on = 1;
    slots(80);
    drain_traffic();
    for (int o = 0; o < 10; o++) begin
      write_reg(VOQ_SELECT, {19'd0, 5'(o), 3'd0, 5'd5});
      read_reg(VOQ_WORD_LO, value);
    end
    read_counters();
  endtask

  // the model takes every word as zero after BIST, the disturbed one too, so no traffic follows
  task automatic run_bist_faults();
    bist_run();
    wait_ready();
    write_reg(CTRL, 1);
    slots(5);
    read_counters();
  endtask

  task automatic run_registers();
    bit [31:0] value;
    bit [1:0] resp;
    // reads while the memories are filled
    core_reset(4);
    wait_reset_end();
    axi_read(STATUS, value, resp);
    axi_read(VOQ_WORD_LO, value, resp);
    if (resp != SLVERR) fail("an indirect read during initialization was not refused");
    axi_read(VOQ_WORD_HI, value, resp);
    // defaults
    read_reg(ID, value);
    read_reg(CTRL, value);
    read_reg(STATUS, value);
    read_reg(BIST_FAIL, value);
    read_reg(STARVE_LIMIT, value);
    read_reg(THRESHOLDS_LO, value);
    read_reg(THRESHOLDS_HI, value);
    read_reg(VOQ_SELECT, value);
    wait_ready();
    // a read and a write of one address taken together: the write goes first
    awaddr = STARVE_LIMIT;
    wdata = 32'h0000_1234;
    wstrb = 4'hF;
    araddr = STARVE_LIMIT;
    awvalid = 1;
    wvalid = 1;
    arvalid = 1;
    // the master moves on at once, so the waiting read must keep the address it took
    do begin
      @(negedge clk);
      if (hs_aw) begin
        awvalid = 0;
        awaddr = ID;
      end
      if (hs_w) begin
        wvalid = 0;
        wdata = 0;
      end
      if (hs_ar) begin
        arvalid = 0;
        araddr = ID;
      end
    end while (awvalid || wvalid || arvalid);
    do @(negedge clk); while (!hs_r);
    if (hs_rdata != 32'h1234) fail($sformatf("the read taken with a write returned 0x%08h", hs_rdata));
    cycles(10);
    // halves of a write taken apart, address first and data first
    split_write(STARVE_LIMIT, 32'h0000_0321, 1, 5);
    read_reg(STARVE_LIMIT, value);
    if (value != 32'h321) fail($sformatf("STARVE_LIMIT reads 0x%08h after a write with its address first", value));
    split_write(STARVE_LIMIT, 32'h0000_0654, 0, 5);
    read_reg(STARVE_LIMIT, value);
    if (value != 32'h654) fail($sformatf("STARVE_LIMIT reads 0x%08h after a write with its data first", value));
    // partial strobes
    axi_write(THRESHOLDS_LO, 32'hFFFF_FFFF, 4'b0101, resp);
    axi_write(THRESHOLDS_HI, 32'h1111_1111, 4'b1010, resp);
    axi_write(STARVE_LIMIT, 32'hABCD_0000, 4'b0100, resp);
    axi_write(STARVE_LIMIT, 32'h0000_0900, 4'b0010, resp);
    axi_write(VOQ_SELECT, 32'h0000_1F1F, 4'b0010, resp);
    axi_write(CTRL, 32'h0000_0000, 4'b1110, resp);
    axi_write(CTRL, 32'h0000_0000, 4'b0000, resp);
    read_reg(THRESHOLDS_LO, value);
    read_reg(THRESHOLDS_HI, value);
    read_reg(STARVE_LIMIT, value);
    read_reg(VOQ_SELECT, value);
    read_reg(CTRL, value);
    // read-only and unmapped addresses, and the low address bits
    write_reg(ID, 32'hFFFF_FFFF);
    write_reg(STATUS, 32'hFFFF_FFFF);
    write_reg(BIST_FAIL, 32'hFFFF_FFFF);
    write_reg(PAIRS_COMMITTED, 32'hFFFF_FFFF);
    write_reg(REPORTS_IGNORED, 32'hFFFF_FFFF);
    write_reg(VOQ_WORD_LO, 32'hFFFF_FFFF);
    write_reg(VOQ_WORD_HI, 32'hFFFF_FFFF);
    write_reg(12'h01C, 32'h1, SLVERR);
    write_reg(12'h034, 32'h1, SLVERR);
    write_reg(12'h04C, 32'h1, SLVERR);
    write_reg(12'hFFC, 32'h1, SLVERR);
    axi_read(12'h01C, value, resp);
    axi_read(12'h03C, value, resp);
    axi_read(12'h800, value, resp);
    axi_read(12'hFFF, value, resp);
    axi_read(12'h013, value, resp);
    axi_read(12'h001, value, resp);
    read_reg(ID, value);
    read_reg(PAIRS_COMMITTED, value);
    // thresholds of our own, then traffic whose weights follow them, with stalled responses
    write_reg(THRESHOLDS_LO, 32'h4433_2211);
    write_reg(THRESHOLDS_HI, 32'h0FED_A976);
    write_reg(STARVE_LIMIT, 40);
    load = 0.9;
    len_min = 1;
    len_max = 5;
    arrivals_on = 1;
    fork
      begin
        for (int n = 0; n < 80; n++) begin
          @(negedge clk);
          bready = $urandom_range(2) == 0;
          rready = $urandom_range(2) == 0;
        end
        bready = 1;
        rready = 1;
      end
      begin
        read_reg(REPORTS_DROPPED, value);
        write_reg(VOQ_SELECT, {19'd0, 5'd3, 3'd0, 5'd2});
        read_reg(VOQ_SELECT, value);
        read_reg(VOQ_WORD_LO, value);
      end
    join
    bready = 1;
    rready = 1;
    slots(100);
    // queue codes below T1 still weigh 1
    write_reg(THRESHOLDS_LO, 32'h6655_4433);
    slots(60);
    // indirect reads of VOQ words, during traffic and after it
    for (int n = 0; n < 8; n++) begin
      write_reg(VOQ_SELECT, {19'd0, 5'($urandom_range(N - 1)), 3'd0, 5'($urandom_range(N - 1))});
      read_reg(VOQ_WORD_LO, value);
      read_reg(VOQ_WORD_HI, value);
    end
    drain_traffic();
    for (int n = 0; n < 6; n++) begin
      write_reg(VOQ_SELECT, {19'd0, 5'($urandom_range(N - 1)), 3'd0, 5'($urandom_range(N - 1))});
      read_reg(VOQ_WORD_LO, value);
      read_reg(VOQ_WORD_HI, value);
    end
    read_counters();
  endtask

  // a VOQ served in slot 100, reported again once the slot number has wrapped to 98
  task automatic run_wrap();
    report_phase = 3;
    schedule_packet(97, 3, 7, 1);
    wait_phase(101, 0);
    if (served[3][7] != 1 || served_slot[3][7] != 100)
      fail($sformatf("VOQ (3,7) served %0d times, last in slot %0d, expected once in slot 100", served[3][7],
                     served_slot[3][7]));
    wait_phase(90, 0);
    schedule_packet(98, 3, 7, 1);
    wait_phase(110, 0);
    if (served[3][7] != 2) fail("VOQ (3,7), reported after the slot number wrapped, was not served");
    read_counters();
  endtask

  // ---------------------------------------------------------------
  // main

  initial begin
    rst_n = 0;
    reg_rst_n = 0;
    report_data = 0;
    awaddr = 0;
    awvalid = 0;
    wdata = 0;
    wstrb = 0;
    wvalid = 0;
    bready = 1;
    araddr = 0;
    arvalid = 0;
    rready = 1;
    scan_in = 0;
    scan_en = 0;
    test_mode = 0;
    clk_edges = 0;
    judged_cycles = 0;
    failed = 0;
    errors = 0;
    max_errors = 1;
    void'($value$plusargs("max_errors=%d", max_errors));
    axi_abort = 0;
    taken_edge = -1;
    answered_edge = -1;
    reset_begin = -1;
    reset_end = -1;
    readies_first_half = 0;
    reset_first_half = 0;
    first_half_seen = 0;
    readies_were_up = 0;
    readies_fall = -1;
    readies_rise = -1;
    ready_checks = 0;
    cap_awready = 0;
    cap_wready = 0;
    cap_arready = 0;
    cap_bvalid = 0;
    cap_rvalid = 0;
    hs_aw = 0;
    hs_w = 0;
    hs_ar = 0;
    hs_b = 0;
    hs_r = 0;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    model = new(2);
    neighbor_reset();

    start_up();
    wait_ready();
    case (test)
      "workload": run_workload();
      "one_cell": begin
        run_one_cell();
        run_permutation();
      end
      "ignored_window": run_ignored_window();
      "starvation": run_starvation();
      "unbalanced": run_unbalanced();
      "core_reset": begin
        run_core_reset();
        run_reg_reset();
      end
      "bist_pass": run_bist_pass();
      "bist_fail": run_bist_fail();
      "bist_faults": run_bist_faults();
      "registers": run_registers();
      "ties": run_ties();
      "starved_voq": run_starved_voq();
      "wrap": run_wrap();
      default: fail($sformatf("unknown test %s", test));
    endcase
    cycles(40);
    // the assertion's pass action counts, so that a build with assertions off cannot pass
    if (ready_checks == 0) fail("the readies were never checked against the core's reset");
    if (failed) begin
      $error("BENCH FAIL: %0d mismatches", errors);
    end else begin
      $display("xbs_tb: %0d cycles judged, %0d packets granted", judged_cycles, packets_granted);
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    longint limit;
    string name;
    limit = 200000;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    if (name == "wrap") limit = 900000;
    wait (clk_edges > limit);
    fail($sformatf("watchdog after %0d cycles", limit));
  end

endmodule
