`timescale 1ns/1ps

module xbs_model_tb;
  import xbs_model_pkg::*;

  xbs_model model;
  pins_t pins;
  int failures;
  bit [7:0] seen_grant[int][int];

  function automatic void clear_pins();
    pins = '{default: 0};
    pins.rst_n = 1;
    pins.reg_rst_n = 1;
  endfunction

  function automatic void tick();
    pins.reg_edge = (model.edges % 2) == 1;
    model.clock(pins);
    pins.report_data = 0;
    pins.aw_hs = 0;
    pins.w_hs = 0;
    if (model.phase == 0)
      for (int i = 0; i < N; i++)
        if (model.grant[i][7]) seen_grant[model.slot][i] = model.grant[i];
  endfunction

  function automatic void reset_model();
    model = new(2);
    seen_grant.delete();
    clear_pins();
    pins.rst_n = 0;
    repeat (4) tick();
    pins.rst_n = 1;
    while (!(model.known && !model.in_reset && model.cycle == 0)) tick();
  endfunction

  function automatic void run_to(int slot, int phase);
    while (!(model.slot == slot && model.phase == phase)) tick();
  endfunction

  function automatic void report(int i, int o, int q, int h);
    pins.report_data[16*i +: 16] = {1'b1, 5'(o), 4'(q), 6'(h)};
  endfunction

  function automatic void write_reg(bit [11:0] addr, bit [31:0] data);
    while (model.edges % 2 != 1) tick();
    pins.aw_hs = 1;
    pins.w_hs = 1;
    pins.awaddr = addr;
    pins.wdata = data;
    pins.wstrb = 4'hF;
    tick();
    repeat (8) tick();
  endfunction

  function automatic void expect_value(string what, longint seen, longint expected);
    if (seen != expected) begin
      $display("FAIL %s: expected %0d, seen %0d", what, expected, seen);
      failures++;
    end
  endfunction

  function automatic void expect_grants(string what, int i, int slots[$], int o, int length);
    int n = 0;
    foreach (seen_grant[s]) if (seen_grant[s].exists(i)) begin
      bit [7:0] g = seen_grant[s][i];
      if (n >= slots.size() || s != slots[n] || g[4:0] != o || g[6] != (n % length == 0) || g[5] != (n % length == length - 1)) begin
        $display("FAIL %s: input %0d slot %0d grant %08b", what, i, s, g);
        failures++;
      end
      n++;
    end
    if (n != slots.size()) begin
      $display("FAIL %s: input %0d had %0d grants, expected %0d", what, i, n, slots.size());
      failures++;
    end
  endfunction

  initial begin
    failures = 0;

    // sched_ready rises at slot 3
    reset_model();
    run_to(2, 11);
    expect_value("ready before slot 3", model.ready, 0);
    tick();
    expect_value("ready at slot 3", model.ready, 1);
    expect_value("cycle of ready", model.cycle, 36);

    // rst_n acts at the fifth edge after it falls, and the core leaves reset four edges after it rises
    reset_model();
    run_to(4, 0);
    pins.rst_n = 0;
    repeat (4) tick();
    expect_value("ready four edges after rst_n falls", model.ready, 1);
    tick();
    expect_value("ready five edges after rst_n falls", model.ready, 0);
    pins.rst_n = 1;
    repeat (3) tick();
    expect_value("in reset three edges after rst_n rises", model.in_reset, 1);
    tick();
    expect_value("in reset four edges after rst_n rises", model.in_reset, 0);
    expect_value("cycle after the reset", model.cycle, 0);

    // one VOQ armed before phase 6 of slot 10: both runs accept it in one cycle, the earlier target keeps it
    reset_model();
    run_to(9, 4);
    report(3, 7, 1, 1);
    run_to(20, 0);
    expect_grants("single VOQ", 3, '{12}, 7, 1);
    expect_value("single VOQ committed", model.pairs_committed, 1);
    expect_value("single VOQ dropped", model.pairs_dropped, 0);
    expect_value("single VOQ stamp", model.sram[3][7][29:14], 12);
    expect_value("single VOQ served", model.sram[3][7][45:30], 1);

    // the ignored window: reports in slots 11 and 12, re-report in 13
    reset_model();
    run_to(9, 4);
    report(3, 7, 1, 1);
    run_to(11, 10);
    report(3, 7, 2, 1);
    run_to(12, 3);
    report(3, 7, 2, 1);
    run_to(13, 5);
    report(3, 7, 1, 1);
    run_to(24, 0);
    expect_grants("ignored window", 3, '{12, 16}, 7, 1);
    expect_value("ignored reports", model.reports_ignored, 2);

    // two VOQs on one output: the heavier first, the lighter one masked until the lock is known, then behind it
    reset_model();
    run_to(9, 2);
    report(2, 5, 6, 3);
    report(1, 5, 3, 1);
    run_to(24, 0);
    expect_grants("heavy VOQ", 2, '{12, 13, 14}, 5, 3);
    expect_grants("light VOQ", 1, '{15}, 5, 1);
    expect_value("two VOQs committed", model.pairs_committed, 2);
    expect_value("two VOQs dropped", model.pairs_dropped, 0);

    // a tie: the round-robin pointer at 0 picks input 1 first
    reset_model();
    run_to(9, 2);
    report(2, 5, 3, 1);
    report(1, 5, 3, 1);
    run_to(24, 0);
    expect_grants("tie first", 1, '{12}, 5, 1);
    expect_grants("tie second", 2, '{13}, 5, 1);

    // second report of one input in one slot is dropped
    reset_model();
    run_to(9, 2);
    report(4, 1, 1, 1);
    run_to(9, 5);
    report(4, 2, 1, 1);
    run_to(20, 0);
    expect_grants("first report kept", 4, '{12}, 1, 1);
    expect_value("dropped reports", model.reports_dropped, 1);

    // a starved VOQ is marked once its age passes the limit
    reset_model();
    write_reg(12'h010, 4);
    write_reg(12'h004, 0);
    run_to(9, 2);
    report(1, 5, 1, 1);
    // scanned in phase 10 of slot 15 at age 5, tested in phase 11 and marked in phase 0 of slot 16
    run_to(16, 0);
    expect_value("not yet starved", model.starved[1][5], 0);
    tick();
    expect_value("starved", model.starved[1][5], 1);
    run_to(30, 0);
    expect_value("marks", model.starved_marks, 1);

    // a starved light VOQ ties with heavier starved ones
    reset_model();
    write_reg(12'h010, 2);
    write_reg(12'h004, 0);
    run_to(9, 2);
    report(2, 5, 15, 1);
    report(1, 5, 1, 1);
    run_to(25, 0);
    expect_value("both starved", model.starved[1][5] && model.starved[2][5], 1);
    write_reg(12'h004, 1);
    run_to(40, 0);
    expect_value("light served", model.sram[1][5][45:30], 1);
    expect_value("heavy served", model.sram[2][5][45:30], 1);

    // BIST: 642 cycles, ready back at the next phase 0
    reset_model();
    write_reg(12'h004, 0);
    run_to(10, 0);
    write_reg(12'h004, 2);
    expect_value("bist busy", model.bist_busy, 1);
    while (model.bist_busy) tick();
    expect_value("bist done", model.bist_done, 1);
    expect_value("ready after bist", model.ready, 0);
    while (!model.ready) tick();
    expect_value("ready at phase 0", model.phase, 0);

    if (failures == 0) $display("MODEL PASS");
    else $display("MODEL FAIL %0d", failures);
    $finish;
  end
endmodule
