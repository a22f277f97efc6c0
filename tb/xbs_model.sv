`timescale 1ns/1ps

package xbs_model_pkg;

  localparam int N = 32;
  localparam bit [31:0] ID_BASE = 32'h5842_5300;
  localparam int BIST_CYCLES = 642;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  // pins as they stand in the cycle that a clock edge ends
  typedef struct {
    bit         rst_n;
    bit         reg_rst_n;
    bit         reg_edge;
    bit [511:0] report_data;
    bit         aw_hs;
    bit [11:0]  awaddr;
    bit         w_hs;
    bit [31:0]  wdata;
    bit [3:0]   wstrb;
    bit         ar_hs;
    bit [11:0]  araddr;
    bit         b_hs;
    bit         r_hs;
  } pins_t;

  typedef struct {
    bit       valid;
    bit [4:0] out;
    bit [3:0] queue;
    bit [5:0] head;
  } report_t;

  // one register access, from its handshake to its response
  class access;
    bit        write;
    bit        aw_taken, w_taken;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strb;
    longint    raised = -1;
    bit        queued;
    bit        executed;
    bit        acked;
    longint    ack_edge;
    bit        stale;
    bit        abandoned;
    bit        indirect;
    longint    first_read, last_read;
    longint    earliest, latest;
    bit [1:0]  resp;
    bit        any_response;
    bit [31:0] values[$];
    bit        seen;
  endclass

  class xbs_model;

    int K;
    bit k_adopted;

    // stuck-at faults planted in one macro or a mask of them by plusargs, and a read-disturb cell
    int fault_port, fault_addr, fault_bit, fault_value;
    bit [31:0] fault_mask;
    int disturb_port;

    // reset synchronizers and time
    bit sync1, sync2, sync3, sync4, reg_sync1, reg_sync2;
    bit known, reg_known;
    bit in_reset, in_reset_before;
    longint edges;
    longint last_reg_edge;
    longint reset_end_edge;
    longint cycle;
    longint slots;

    // slot timing
    int phase;
    bit [15:0] slot;
    int m5;
    int kslot;

    // status
    bit ready, bist_busy, bist_done;
    int bist_left;
    bit [31:0] bist_fail;

    // configuration
    bit enable;
    bit [15:0] starve_limit;
    bit [3:0] thr[1:15];
    bit [4:0] sel_in, sel_out;

    // counters
    bit [31:0] pairs_committed, pairs_dropped, reports_dropped, reports_ignored, starved_marks;

    // lanes
    report_t port_reg[N], hold_reg[N], ingest[N];
    bit [45:0] ingest_word[N];

    // memories and matrix
    bit [45:0] sram[N][N];
    bit [3:0] weight[N][N];
    bit starved[N][N];
    bit hist_v[N][2];
    bit [4:0] hist_o[N][2];

    // sub-schedulers
    bit mv[3][N];
    bit [4:0] mo[3][N];
    bit [31:0] cand[3][N];
    bit [4:0] cand_key[3][N];
    bit gv[3][N];
    bit [4:0] gi[3][N];
    bit [4:0] gk[3][N];
    bit [31:0] acand[3][N];

    // round-robin pointers, one set for every sub-scheduler
    bit [4:0] gptr[N], aptr[N];

    // starvation guard: the reserved VOQ, and the search while there is none
    bit res_v;
    int res_in, res_out;
    int search_out, search_from;

    // commit
    bit cv[N];
    bit [4:0] co[N];
    bit ckeep[N];
    bit [45:0] cword[N];
    bit wv[N];
    bit [4:0] wo[N];
    bit [45:0] wword[N];
    bit kept_v[N];
    bit [4:0] kept_o[N];

    // locks and ports
    bit [5:0] rin[N], rout[N];
    bit [4:0] lock_o[N], lock_i[N];
    bit first[N];
    bit [7:0] grant[N];
    bit [5:0] select[N];

    // scanner
    bit scan_v;
    int scan_addr;
    bit [45:0] scan_word[N];
    bit stale_v;
    int stale_addr;
    bit stale[N];

    // register port
    access pend[$];

    string error;

    function new(int k = 2);
      K = k;
      fault_port = -1;
      fault_addr = 0;
      fault_bit = 0;
      fault_value = 0;
      fault_mask = 0;
      void'($value$plusargs("sram_fault_mask=%h", fault_mask));
      if ($value$plusargs("sram_fault_port=%d", fault_port) || fault_mask != 0) begin
        void'($value$plusargs("sram_fault_addr=%d", fault_addr));
        void'($value$plusargs("sram_fault_bit=%d", fault_bit));
        void'($value$plusargs("sram_fault_value=%d", fault_value));
      end
      disturb_port = -1;
      void'($value$plusargs("sram_disturb_port=%d", disturb_port));
      // the synchronizers are taken as released until a reset is seen
      sync1 = 1;
      sync2 = 1;
      sync3 = 1;
      sync4 = 1;
      reg_sync1 = 1;
      reg_sync2 = 1;
      edges = 0;
      last_reg_edge = 0;
      reset_end_edge = -1;
      error = "";
      core_reset();
    endfunction

    // ---------------------------------------------------------------
    // helpers

    function bit [45:0] faulted(int port, int addr, bit [45:0] word);
      if (port == fault_port && addr == fault_addr)
        word[fault_bit] = fault_value[0];
      else if (fault_mask[port] && addr == (fault_addr + port) % N)
        word[(fault_bit + port) % 46] = fault_value[0] ^ port[0];
      return word;
    endfunction

    function void sram_write(int port, int addr, bit [45:0] word);
      sram[port][addr] = faulted(port, addr, word);
    endfunction

    function bit [3:0] weight_of(bit [3:0] queue);
      int w = 0;
      for (int k = 1; k <= 15; k++)
        if (queue >= thr[k]) w++;
      return (w == 0) ? 4'd1 : 4'(w);
    endfunction

    function int key(int i, int o);
      return starved[i][o] ? 31 : int'(weight[i][o]);
    endfunction

    function bit [31:0] claims(int i);
      bit [31:0] mask = 0;
      for (int k = 0; k < K; k++)
        if (mv[k][i]) mask[mo[k][i]] = 1;
      if (cv[i]) mask[co[i]] = 1;
      return mask;
    endfunction

    function bit drained();
      for (int i = 0; i < N; i++) begin
        if (rin[i] != 0 || rout[i] != 0) return 0;
        if (grant[i][7]) return 0;
        if (phase == 8 && cv[i] && ckeep[i]) return 0;
      end
      return 1;
    endfunction

    function bit [31:0] status();
      return {27'd0, cycle < 32, bist_done, bist_busy, drained(), ready};
    endfunction

    function bit is_reg_edge(longint e);
      return ((e - last_reg_edge) % 2) == 0;
    endfunction

    // cycles since sub-scheduler k started the run in flight
    function int run_offset(int k);
      int delta = (kslot - k + K) % K;
      if (delta == 0 && phase < 6) delta = K;
      return delta * 12 + phase - 6;
    endfunction

    function int first_at_or_after(bit [31:0] mask, int start);
      for (int n = 0; n < N; n++)
        if (mask[(start + n) % N]) return (start + n) % N;
      return -1;
    endfunction

    function void flag(string text);
      if (error == "") error = $sformatf("cycle %0d slot %0d phase %0d: %s", cycle, slot, phase, text);
    endfunction

    function bit [7:0] grant_lane(int i);
      return grant[i];
    endfunction

    function bit slot_start();
      return known && !in_reset && phase == 0;
    endfunction

    // ---------------------------------------------------------------
    // core reset

    function void core_reset();
      phase = 0;
      slot = 0;
      m5 = 0;
      kslot = 0;
      cycle = 0;
      slots = 0;
      ready = 0;
      bist_busy = 0;
      bist_done = 0;
      bist_left = 0;
      bist_fail = 0;
      enable = 1;
      starve_limit = 256;
      for (int k = 1; k <= 15; k++) thr[k] = 4'(k);
      sel_in = 0;
      sel_out = 0;
      pairs_committed = 0;
      pairs_dropped = 0;
      reports_dropped = 0;
      reports_ignored = 0;
      starved_marks = 0;
      scan_v = 0;
      scan_addr = 0;
      stale_v = 0;
      stale_addr = 0;
      res_v = 0;
      res_in = 0;
      res_out = 0;
      search_out = 0;
      search_from = 0;
      for (int i = 0; i < N; i++) begin
        port_reg[i] = '{default: 0};
        hold_reg[i] = '{default: 0};
        ingest[i] = '{default: 0};
        hist_v[i][0] = 0;
        hist_v[i][1] = 0;
        cv[i] = 0;
        ckeep[i] = 0;
        wv[i] = 0;
        kept_v[i] = 0;
        rin[i] = 0;
        rout[i] = 0;
        first[i] = 0;
        grant[i] = 0;
        select[i] = 0;
        stale[i] = 0;
        for (int o = 0; o < N; o++) begin
          weight[i][o] = 0;
          starved[i][o] = 0;
        end
        gptr[i] = 0;
        aptr[i] = 0;
        for (int k = 0; k < 3; k++) begin
          mv[k][i] = 0;
          gv[k][i] = 0;
          cand[k][i] = 0;
          acand[k][i] = 0;
        end
      end
    endfunction

    // ---------------------------------------------------------------
    // registers

    function bit [31:0] read_value(bit [11:0] addr, output bit [1:0] resp);
      resp = OKAY;
      case ({addr[11:2], 2'b00})
        12'h000: return ID_BASE | K;
        12'h004: return {31'd0, enable};
        12'h008: return status();
        12'h00C: return bist_fail;
        12'h010: return {16'd0, starve_limit};
        12'h014: return {thr[8], thr[7], thr[6], thr[5], thr[4], thr[3], thr[2], thr[1]};
        12'h018: return {4'd0, thr[15], thr[14], thr[13], thr[12], thr[11], thr[10], thr[9]};
        12'h020: return pairs_committed;
        12'h024: return pairs_dropped;
        12'h028: return reports_dropped;
        12'h02C: return reports_ignored;
        12'h030: return starved_marks;
        12'h040: return {19'd0, sel_out, 3'd0, sel_in};
        default: begin
          resp = SLVERR;
          return 0;
        end
      endcase
    endfunction

    function bit is_indirect(bit [11:0] addr);
      return addr[11:2] == 10'h011 || addr[11:2] == 10'h012;
    endfunction

    function bit [31:0] word_part(bit [11:0] addr, bit [45:0] word);
      return (addr[11:2] == 10'h011) ? word[31:0] : {18'd0, word[45:32]};
    endfunction

    function bit [31:0] merge(bit [31:0] old, bit [31:0] data, bit [3:0] strb);
      for (int b = 0; b < 4; b++)
        if (strb[b]) old[8*b +: 8] = data[8*b +: 8];
      return old;
    endfunction

    // the response of a write, judged on the state of the cycle it executes in
    function bit [1:0] write_response(access a, bit is_drained);
      case ({a.addr[11:2], 2'b00})
        12'h004: begin
          if (bist_busy) return SLVERR;
          if (!a.strb[0]) return OKAY;
          if (a.data[1] && (enable || !is_drained || !ready || a.data[0])) return SLVERR;
          return OKAY;
        end
        12'h000, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h020, 12'h024, 12'h028, 12'h02C,
        12'h030, 12'h040, 12'h044, 12'h048:
          return OKAY;
        default: return SLVERR;
      endcase
    endfunction

    // the write's effect, at the edge that ends the cycle it executes in
    function void write_apply(access a);
      bit [31:0] v;
      if (a.resp != OKAY) return;
      case ({a.addr[11:2], 2'b00})
        12'h004: begin
          if (!a.strb[0]) return;
          if (a.data[1]) begin
            bist_busy = 1;
            bist_left = BIST_CYCLES;
            bist_done = 0;
            bist_fail = 0;
          end else
            enable = a.data[0];
        end
        12'h010: begin
          v = merge({16'd0, starve_limit}, a.data, a.strb & 4'b0011);
          starve_limit = v[15:0];
        end
        12'h014: begin
          v = merge({thr[8], thr[7], thr[6], thr[5], thr[4], thr[3], thr[2], thr[1]}, a.data, a.strb);
          for (int k = 1; k <= 8; k++) thr[k] = v[4*(k-1) +: 4];
        end
        12'h018: begin
          v = merge({4'd0, thr[15], thr[14], thr[13], thr[12], thr[11], thr[10], thr[9]}, a.data, a.strb);
          for (int k = 9; k <= 15; k++) thr[k] = v[4*(k-9) +: 4];
        end
        12'h040: begin
          v = merge({19'd0, sel_out, 3'd0, sel_in}, a.data, a.strb & 4'b0011);
          sel_in = v[4:0];
          sel_out = v[12:8];
        end
        default: ;
      endcase
    endfunction

    // cycles from the current one to the first free scan position at least that far ahead
    function int free_position(int ahead);
      int p = phase, mm = m5;
      for (int n = 0; n < 80; n++) begin
        if (n >= ahead && mm == 4 && (p == 6 || p == 10 || p == 11)) return n;
        p++;
        if (p == 12) begin
          p = 0;
          mm = (mm + 1) % 5;
        end
      end
      return 0;
    endfunction

    // the response is valid from the second register edge after the acknowledge
    function longint response_edge(longint ack);
      return ack + (is_reg_edge(ack) ? 4 : 3);
    endfunction

    function bit port_busy();
      foreach (pend[n]) if (pend[n].raised >= 0 || pend[n].queued) return 1;
      return 0;
    endfunction

    function void raise(access a);
      a.raised = edges;
      // a request that the core registers within its reset, or in its first cycle after, is stale
      if (in_reset) begin
        a.stale = 1;
        a.resp = SLVERR;
      end
    endfunction

    function void observe_handshakes(pins_t p);
      access w = null;
      access r;
      if (!p.reg_edge) return;
      foreach (pend[n])
        if (pend[n].write && pend[n].raised < 0) w = pend[n];
      if ((p.aw_hs || p.w_hs || p.ar_hs) && port_busy())
        flag("the register port took a transfer while another was in progress");
      // a ready holds for a whole reg_clk cycle and must be low if either of its clk cycles is in core reset
      if ((p.aw_hs || p.w_hs || p.ar_hs) && (in_reset || in_reset_before))
        flag("the register port took a transfer in a reg_clk cycle in which the core was in reset");
      if (p.aw_hs || p.w_hs) begin
        if (w == null) begin
          w = new();
          w.write = 1;
          pend.push_back(w);
        end
        if (p.aw_hs) begin
          w.aw_taken = 1;
          w.addr = p.awaddr;
        end
        if (p.w_hs) begin
          w.w_taken = 1;
          w.data = p.wdata;
          w.strb = p.wstrb;
        end
        if (w.aw_taken && w.w_taken) raise(w);
      end
      if (p.ar_hs) begin
        r = new();
        r.write = 0;
        r.addr = p.araddr;
        r.indirect = is_indirect(p.araddr);
        // taken with a write in one cycle: the write goes first, the read follows at a time of the port's choosing
        // nested, since Verilator does not cut && short on a null handle
        r.queued = 0;
        if (w != null)
          if (w.raised == edges) r.queued = 1;
        if (!r.queued) raise(r);
        pend.push_back(r);
      end
    endfunction

    function void retire(pins_t p);
      if (!p.reg_edge) return;
      for (int n = 0; n < pend.size(); n++) begin
        access a = pend[n];
        if (a.seen && ((a.write && p.b_hs) || (!a.write && p.r_hs))) begin
          pend.delete(n);
          n--;
        end
      end
    endfunction

    function void acknowledge(access a, longint e);
      a.acked = 1;
      a.ack_edge = e;
      a.earliest = response_edge(e);
      a.latest = a.earliest;
    endfunction

    // reads and write responses for the cycle this edge ends; a write waits in to_apply for the edge
    access to_apply;
    function void execute_accesses();
      bit write_waiting = 0;
      to_apply = null;
      foreach (pend[n])
        if (pend[n].write && !pend[n].executed) write_waiting = 1;
      foreach (pend[n]) begin
        access a = pend[n];
        bit [1:0] resp;
        if (a.queued) begin
          bit [31:0] v;
          if (write_waiting) continue;
          v = read_value(a.addr, resp);
          a.resp = resp;
          if (!(v inside {a.values})) a.values.push_back(v);
          continue;
        end
        if (a.raised < 0 || a.stale) continue;
        if (!a.executed && edges == a.raised + 2) begin
          a.executed = 1;
          if (a.write) begin
            a.resp = write_response(a, drained());
            to_apply = a;
            acknowledge(a, edges);
          end else if (a.indirect && ready) begin
            int pa = free_position(0);
            int pb = free_position(1);
            longint ea = edges - 1 + pa;
            longint eb = edges - 1 + pb;
            a.resp = OKAY;
            a.first_read = ea - (phase + pa) % 12;
            a.last_read = eb + 11 - (phase + pb) % 12;
            // read at the free position, registered in the next cycle and answered in the one after
            a.earliest = response_edge(ea + 3);
            a.latest = response_edge(eb + 3);
            a.acked = 1;
            a.ack_edge = eb + 3;
          end else if (a.indirect) begin
            a.resp = SLVERR;
            a.values.push_back(0);
            acknowledge(a, edges);
          end else begin
            a.values.push_back(read_value(a.addr, resp));
            a.resp = resp;
            acknowledge(a, edges);
          end
        end
        if (a.indirect && a.resp == OKAY && a.executed && edges - 1 >= a.first_read && edges - 1 <= a.last_read)
          a.values.push_back(word_part(a.addr, sram[sel_in][sel_out]));
      end
    endfunction

    // a core reset cycle meets the accesses in flight
    function void reset_accesses();
      foreach (pend[n]) begin
        access a = pend[n];
        longint seen_at;
        if (a.raised < 0 && !a.queued) continue;
        seen_at = a.acked ? a.ack_edge + (is_reg_edge(a.ack_edge) ? 2 : 1) : 0;
        if (a.queued || !a.acked || edges < seen_at) begin
          a.stale = 1;
          a.resp = SLVERR;
          a.any_response = a.queued;
        end
      end
    endfunction

    // the ID register gives the model its K, once, before any traffic
    function void adopt_id(bit [31:0] data);
      if (k_adopted || data[31:2] != ID_BASE[31:2] || data[1:0] == 0) return;
      K = data[1:0];
      kslot = int'(slots % K);
      k_adopted = 1;
      foreach (pend[n])
        if (!pend[n].write && pend[n].addr[11:2] == 0) begin
          pend[n].values.delete();
          pend[n].values.push_back(ID_BASE | K);
        end
    endfunction

    function void check_responses(bit bvalid, bit [1:0] bresp, bit rvalid, bit [1:0] rresp, bit [31:0] rdata);
      access w = null, r = null;
      foreach (pend[n]) begin
        if (pend[n].write && w == null && pend[n].raised >= 0) w = pend[n];
        if (!pend[n].write && r == null && (pend[n].raised >= 0 || pend[n].queued)) r = pend[n];
      end
      if (r != null)
        if (rvalid && !r.seen && r.addr[11:2] == 0) adopt_id(rdata);
      check_one("write", w, bvalid, bresp, 0);
      check_one("read", r, rvalid, rresp, rdata);
    endfunction

    function void check_one(string what, access a, bit valid, bit [1:0] resp, bit [31:0] data);
      if (a == null) begin
        if (valid) flag($sformatf("%s response with no access in flight", what));
        return;
      end
      if (a.abandoned) begin
        if (valid) a.seen = 1;
        return;
      end
      if (valid && !a.seen) begin
        a.seen = 1;
        if (a.stale) begin
          if (!a.any_response && resp != SLVERR)
            flag($sformatf("%s of 0x%03h across a core reset answered %0d, expected SLVERR", what, a.addr, resp));
        end else if (a.queued) begin
          if (resp != a.resp || !(data inside {a.values}))
            flag($sformatf("read of 0x%03h after a write in the same cycle: expected %0d 0x%08h, seen %0d 0x%08h",
                           a.addr, a.resp, a.values.size() ? a.values[a.values.size() - 1] : 0, resp, data));
        end else if (!a.acked || edges < a.earliest) begin
          flag($sformatf("%s of 0x%03h answered %0d edges after its handshake, expected %0d", what, a.addr,
                         edges - a.raised, a.acked ? a.earliest - a.raised : -1));
        end else begin
          if (resp != a.resp)
            flag($sformatf("%s of 0x%03h: expected response %0d, seen %0d", what, a.addr, a.resp, resp));
          else if (!a.write && !(data inside {a.values}))
            flag($sformatf("read of 0x%03h: expected 0x%08h, seen 0x%08h", a.addr,
                           a.values.size() ? a.values[0] : 0, data));
        end
      end
      if (!valid && !a.seen) begin
        if (a.stale || a.queued) begin
          if (!in_reset && reset_end_edge >= 0 && edges > reset_end_edge + 60 && a.stale)
            flag($sformatf("%s of 0x%03h across a core reset was never answered", what, a.addr));
        end else if (a.acked && edges > a.latest)
          flag($sformatf("%s of 0x%03h: no response %0d edges after its handshake, expected %0d", what, a.addr,
                         edges - a.raised, a.latest - a.raised));
      end
    endfunction

    // ---------------------------------------------------------------
    // one clock edge

    function void clock(pins_t p);
      bit reset_cycle;
      edges++;
      if (p.reg_edge) last_reg_edge = edges;

      // two synchronizer stages, the look-ahead register, then the register that distributes the reset
      reset_cycle = !sync4;
      sync4 = sync3;
      sync3 = sync2;
      sync2 = sync1;
      sync1 = p.rst_n;
      if (p.reg_edge) begin
        bit reg_reset_cycle = !reg_sync2;
        reg_sync2 = reg_sync1;
        reg_sync1 = p.reg_rst_n;
        if (reg_reset_cycle) reg_known = 1;
        // a register-port reset abandons the transfer in flight, whose response may or may not come
        if (!p.reg_rst_n)
          foreach (pend[n]) pend[n].abandoned = 1;
        if (reg_reset_cycle && reg_sync2) begin
          for (int n = 0; n < pend.size(); n++)
            if (pend[n].abandoned) begin
              pend.delete(n);
              n--;
            end
        end
      end

      retire(p);
      observe_handshakes(p);

      if (reset_cycle) begin
        core_reset();
        reset_accesses();
        known = 1;
      end else if (known)
        core_cycle(p);
      in_reset_before = in_reset;
      in_reset = !sync4;
      if (reset_cycle && !in_reset) reset_end_edge = edges;
    endfunction

    function void core_cycle(pins_t p);
      bit lanes_on = ready && !bist_busy;
      bit bist_was = bist_busy;
      bit [31:0] claim[N];
      report_t port_next[N];
      bit ing_v[N];
      bit [4:0] ing_o[N];
      bit [3:0] ing_w[N];
      bit ing_starved[N];
      bit mark[N];
      bit stale_next[N];
      bit scan_next_v;
      int scan_next_addr;
      int offs[3];
      int sub;
      bit acc_v[3][N];
      bit [4:0] acc_o[3][N];
      bit [31:0] cleared;
      bit res_v_next;
      int res_in_next, res_out_next, search_out_next, search_from_next;

      for (int i = 0; i < N; i++) claim[i] = claims(i);

      // starvation guard, from the starved flags as they stand in this cycle
      res_v_next = res_v;
      res_in_next = res_in;
      res_out_next = res_out;
      search_out_next = search_out;
      search_from_next = search_from;
      if (res_v) begin
        if (!starved[res_in][res_out]) begin
          res_v_next = 0;
          search_out_next = res_out;
          search_from_next = res_in + 1;
        end
      end else begin
        int found = -1;
        for (int i = N - 1; i >= search_from; i--)
          if (starved[i][search_out]) found = i;
        if (found >= 0) begin
          res_v_next = 1;
          res_in_next = found;
          res_out_next = search_out;
        end else begin
          search_out_next = (search_out + 1) % N;
          search_from_next = 0;
        end
      end

      execute_accesses();

      // port registers
      for (int i = 0; i < N; i++) begin
        bit [15:0] lane = p.report_data[16*i +: 16];
        port_next[i].valid = lane[15] && ready;
        port_next[i].out = lane[14:10];
        port_next[i].queue = lane[9:6];
        port_next[i].head = lane[5:0];
        ing_v[i] = 0;
        mark[i] = 0;
      end

      // ingest write
      if (phase == 2 && lanes_on) begin
        for (int i = 0; i < N; i++) begin
          if (ingest[i].valid) begin
            int o = ingest[i].out;
            bit armed = weight[i][o] != 0;
            bit [45:0] word = ingest_word[i];
            ing_v[i] = 1;
            ing_o[i] = 5'(o);
            word[9:4] = ingest[i].head;
            word[13:10] = ingest[i].queue;
            if (ingest[i].queue == 0) begin
              ing_w[i] = 0;
              ing_starved[i] = 0;
              word[3:0] = 0;
            end else begin
              ing_w[i] = weight_of(ingest[i].queue);
              ing_starved[i] = armed ? starved[i][o] : 1'b0;
              word[3:0] = ing_w[i];
              if (!armed) word[29:14] = slot;
            end
            sram_write(i, o, word);
          end
        end
      end
      if (phase == 2)
        for (int i = 0; i < N; i++) ingest[i].valid = 0;

      // lanes
      for (int i = 0; i < N; i++) begin
        if (!lanes_on) begin
          hold_reg[i].valid = 0;
          ingest[i].valid = 0;
        end else if (phase == 0) begin
          report_t r = hold_reg[i].valid ? hold_reg[i] : port_reg[i];
          if (hold_reg[i].valid && port_reg[i].valid) reports_dropped++;
          hold_reg[i].valid = 0;
          ingest[i].valid = 0;
          if (r.valid) begin
            if ((hist_v[i][0] && hist_o[i][0] == r.out) || (hist_v[i][1] && hist_o[i][1] == r.out))
              reports_ignored++;
            else begin
              ingest[i] = r;
              ingest_word[i] = sram[i][r.out];
            end
          end
        end else if (port_reg[i].valid) begin
          if (hold_reg[i].valid) reports_dropped++;
          else hold_reg[i] = port_reg[i];
        end
      end
      port_reg = port_next;

      // starvation marks from the age test of the cycle before, on entries still armed and unclaimed
      if (stale_v && lanes_on)
        for (int i = 0; i < N; i++)
          if (stale[i] && weight[i][stale_addr] != 0 && !claim[i][stale_addr]) mark[i] = 1;

      // age test of the word scanned in the cycle before
      for (int i = 0; i < N; i++) begin
        bit [15:0] age = slot - scan_word[i][29:14];
        stale_next[i] = scan_v && lanes_on && weight[i][scan_addr] != 0 && !claim[i][scan_addr] &&
                        age > starve_limit;
      end
      scan_next_v = 0;
      scan_next_addr = 0;
      if (lanes_on) begin
        int x;
        case (phase)
          1: x = 0;
          3: x = 1;
          4: x = 2;
          5: x = 3;
          6: x = 4;
          10: x = 5;
          11: x = 6;
          default: x = -1;
        endcase
        if (x >= 0 && 7 * m5 + x < N) begin
          scan_next_v = 1;
          scan_next_addr = 7 * m5 + x;
          for (int i = 0; i < N; i++) scan_word[i] = sram[i][scan_next_addr];
        end
      end

      // matching runs
      sub = (phase + 6) % 4;
      for (int k = 0; k < K; k++) begin
        int off = run_offset(k);
        int d = K + 1 - (off + 6) / 12;
        offs[k] = off;
        for (int n = 0; n < N; n++) acc_v[k][n] = 0;
        case (sub)
          0: begin
            bit [31:0] in_m = 0, out_m = 0;
            // every run's matching, and at a run's start the final matching that its registers still hold
            for (int k2 = 0; k2 < K; k2++)
              for (int i = 0; i < N; i++)
                if (mv[k2][i]) begin
                  in_m[i] = 1;
                  out_m[mo[k2][i]] = 1;
                end
            for (int o = 0; o < N; o++) begin
              int best = -1;
              bit [31:0] mask = 0;
              if (enable && !out_m[o] && int'(rout[o]) < d) begin
                for (int i = 0; i < N; i++) begin
                  if (weight[i][o] != 0 && !in_m[i] && int'(rin[i]) < d &&
                      (res_v && res_in == i) == (res_v && res_out == o)) begin
                    int kv = key(i, o);
                    if (kv > best) begin
                      best = kv;
                      mask = 0;
                    end
                    if (kv == best) mask[i] = 1;
                  end
                end
              end
              cand[k][o] = mask;
              cand_key[k][o] = (best < 0) ? 5'd0 : 5'(best);
            end
          end
          1: begin
            for (int o = 0; o < N; o++) begin
              int i = first_at_or_after(cand[k][o], gptr[o]);
              gv[k][o] = i >= 0;
              gi[k][o] = (i < 0) ? 5'd0 : 5'(i);
              gk[k][o] = cand_key[k][o];
            end
          end
          2: begin
            for (int i = 0; i < N; i++) begin
              int best = -1;
              bit [31:0] mask = 0;
              for (int o = 0; o < N; o++) begin
                if (gv[k][o] && gi[k][o] == i) begin
                  if (int'(gk[k][o]) > best) begin
                    best = gk[k][o];
                    mask = 0;
                  end
                  if (int'(gk[k][o]) == best) mask[o] = 1;
                end
              end
              acand[k][i] = mask;
            end
          end
          default: begin
            for (int i = 0; i < N; i++) begin
              int o = first_at_or_after(acand[k][i], aptr[i]);
              if (o >= 0) begin
                acc_v[k][i] = 1;
                acc_o[k][i] = 5'(o);
              end
            end
          end
        endcase
      end
      if (sub == 3) begin
        for (int k = 0; k < K; k++) begin
          for (int i = 0; i < N; i++) begin
            bit keep = acc_v[k][i];
            // the run with the earlier target slot keeps an input or an output that both accept now
            for (int k2 = 0; k2 < K; k2++)
              if (k2 != k && offs[k2] > offs[k]) begin
                if (acc_v[k2][i]) keep = 0;
                for (int i2 = 0; i2 < N; i2++)
                  if (acc_v[k][i] && acc_v[k2][i2] && acc_o[k2][i2] == acc_o[k][i]) keep = 0;
              end
            if (keep) begin
              int o = acc_o[k][i];
              mv[k][i] = 1;
              mo[k][i] = 5'(o);
            end
          end
        end
      end

      // commit
      cleared = 0;
      case (phase)
        6: begin
          for (int i = 0; i < N; i++) begin
            cv[i] = mv[kslot][i];
            co[i] = mo[kslot][i];
            mv[kslot][i] = 0;
          end
        end
        7: begin
          for (int i = 0; i < N; i++) begin
            ckeep[i] = 0;
            if (cv[i]) begin
              int o = co[i];
              cword[i] = sram[i][o];
              ckeep[i] = enable && weight[i][o] != 0 && rin[i] == 0 && rout[o] == 0;
            end
          end
        end
        8: begin
          for (int i = 0; i < N; i++) begin
            hist_v[i][1] = hist_v[i][0];
            hist_o[i][1] = hist_o[i][0];
            hist_v[i][0] = 0;
            hist_o[i][0] = 0;
            kept_v[i] = 0;
            if (cv[i] && ckeep[i]) begin
              int o = co[i];
              bit [5:0] len = (cword[i][9:4] == 0) ? 6'd1 : cword[i][9:4];
              rin[i] = len;
              rout[o] = len;
              lock_o[i] = 5'(o);
              lock_i[o] = 5'(i);
              first[i] = 1;
              hist_v[i][0] = 1;
              hist_o[i][0] = 5'(o);
              wv[i] = 1;
              wo[i] = 5'(o);
              wword[i] = cword[i];
              kept_v[i] = 1;
              kept_o[i] = 5'(o);
              cleared[i] = 1;
              gptr[o] = 5'((i + 1) % N);
              aptr[i] = 5'((o + 1) % N);
              pairs_committed++;
            end else if (cv[i])
              pairs_dropped++;
            cv[i] = 0;
            ckeep[i] = 0;
          end
        end
        9: begin
          for (int i = 0; i < N; i++) begin
            if (wv[i]) begin
              bit [45:0] word = wword[i];
              word[3:0] = 0;
              word[29:14] = slot + 16'd1;
              word[45:30] = word[45:30] + 16'd1;
              sram_write(i, wo[i], word);
              wv[i] = 0;
            end
          end
        end
        default: ;
      endcase

      // matrix writers: the commit's clear beats the ingest, which beats the scanner
      for (int i = 0; i < N; i++)
        if (mark[i] && !starved[i][stale_addr] && !(ing_v[i] && ing_o[i] == stale_addr)) begin
          starved[i][stale_addr] = 1;
          starved_marks++;
        end
      for (int i = 0; i < N; i++)
        if (ing_v[i]) begin
          weight[i][ing_o[i]] = ing_w[i];
          starved[i][ing_o[i]] = ing_starved[i];
        end
      for (int i = 0; i < N; i++)
        if (cleared[i]) begin
          weight[i][kept_o[i]] = 0;
          starved[i][kept_o[i]] = 0;
        end
      res_v = res_v_next;
      res_in = res_in_next;
      res_out = res_out_next;
      search_out = search_out_next;
      search_from = search_from_next;
      stale_v = scan_v && lanes_on;
      stale_addr = scan_addr;
      stale = stale_next;
      scan_v = scan_next_v;
      scan_addr = scan_next_addr;

      // output stage
      if (phase == 11) begin
        for (int i = 0; i < N; i++) begin
          if (rin[i] != 0) begin
            grant[i] = {1'b1, first[i], rin[i] == 1, lock_o[i]};
            rin[i]--;
          end else
            grant[i] = 0;
          if (rout[i] != 0) begin
            select[i] = {1'b1, lock_i[i]};
            rout[i]--;
          end else
            select[i] = 0;
          first[i] = 0;
        end
      end

      // zero fill
      if (cycle < 32)
        for (int i = 0; i < N; i++) sram_write(i, int'(cycle), 0);

      // BIST
      if (bist_was) begin
        for (int i = 0; i < N; i++) begin
          hold_reg[i].valid = 0;
          ingest[i].valid = 0;
          hist_v[i][0] = 0;
          hist_v[i][1] = 0;
          for (int o = 0; o < N; o++) begin
            weight[i][o] = 0;
            starved[i][o] = 0;
          end
        end
        if (bist_left == BIST_CYCLES) ready = 0;
        bist_left--;
        if (bist_left == 0) begin
          bist_busy = 0;
          bist_done = 1;
          for (int i = 0; i < N; i++)
            for (int a = 0; a < N; a++) sram_write(i, a, 0);
          if (fault_port >= 0 && fault_port < N) bist_fail[fault_port] = 1;
          bist_fail |= fault_mask;
          if (disturb_port >= 0 && disturb_port < N) bist_fail[disturb_port] = 1;
        end
      end

      // sched_ready rises at a phase 0 once the fill and BIST are over
      if (phase == 11 && !ready && cycle >= 32 && !bist_was) ready = 1;

      if (to_apply != null) write_apply(to_apply);

      // slot timing
      cycle++;
      phase++;
      if (phase == 12) begin
        phase = 0;
        slot++;
        slots++;
        m5 = (m5 + 1) % 5;
        kslot = (kslot + 1) % K;
      end
    endfunction

  endclass

endpackage
