`timescale 1ns/1ps

module scan_shift;

  localparam int CHAINS = 16;
  // a segment of the pattern is the longest chain plus twice this, and its walking bit starts this far in
  localparam int MARGIN = 16;

  logic clk = 1'b0;
  logic scan_en = 1'bx;
  logic test_mode = 1'bx;
  logic [15:0] scan_in = '0;

  wire [255:0] grant_data;
  wire [191:0] select_data;
  wire slot_start, sched_ready;
  wire awready, wready, arready, bvalid, rvalid;
  wire [1:0] bresp, rresp;
  wire [31:0] rdata;
  wire [15:0] scan_out;

  xbs dut (
    .clk(clk), .rst_n(1'b1), .reg_clk(1'b0), .reg_rst_n(1'b1),
    .report_data(512'd0), .grant_data(grant_data), .select_data(select_data),
    .slot_start(slot_start), .sched_ready(sched_ready),
    .s_axi_awaddr(12'd0), .s_axi_awvalid(1'b0), .s_axi_awready(awready),
    .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0), .s_axi_wvalid(1'b0), .s_axi_wready(wready),
    .s_axi_bresp(bresp), .s_axi_bvalid(bvalid), .s_axi_bready(1'b1),
    .s_axi_araddr(12'd0), .s_axi_arvalid(1'b0), .s_axi_arready(arready),
    .s_axi_rdata(rdata), .s_axi_rresp(rresp), .s_axi_rvalid(rvalid), .s_axi_rready(1'b1),
    .scan_in(scan_in), .scan_out(scan_out), .scan_en(scan_en), .test_mode(test_mode)
  );

  // every flop's QN, in the order of the description
  scan_flops flops ();

  // chains as the scan description gives them
  real period_ns = 0.0;
  int length [CHAINS];
  bit inverted [CHAINS];
  int in_port [CHAINS];
  int out_port [CHAINS];
  int listed [CHAINS];
  bit described [CHAINS];
  int shortest = 0;
  int longest = 0;
  int flop_chain [$];
  int flop_position [$];
  bit flop_inverted [$];
  string flop_name [$];

  task automatic read_description(string file);
    int handle = $fopen(file, "r");
    string line, input_name, output_name, first_control, second_control, master, name;
    int chain, count, position, inversion, first_value, second_value;
    if (handle == 0) $fatal(1, "scan check: cannot read %s", file);
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "chain %d %s %s %d %d", chain, input_name, output_name, count, inversion) == 5) begin
        if (chain < 0 || chain >= CHAINS || described[chain]) $fatal(1, "scan check: chain %0d listed twice or out of range", chain);
        if ($sscanf(input_name, "scan_in[%d]", in_port[chain]) != 1 || $sscanf(output_name, "scan_out[%d]", out_port[chain]) != 1)
          $fatal(1, "scan check: chain %0d runs from %s to %s", chain, input_name, output_name);
        if (count < 1) $fatal(1, "scan check: chain %0d has no flops", chain);
        described[chain] = 1;
        length[chain] = count;
        inverted[chain] = inversion[0];
        if (count > longest) longest = count;
        if (shortest == 0 || count < shortest) shortest = count;
      end else if ($sscanf(line, "flop %d %d %d %s %s", chain, position, inversion, master, name) == 5) begin
        if (chain < 0 || chain >= CHAINS || !described[chain] || position != listed[chain])
          $fatal(1, "scan check: flop %s out of order at chain %0d position %0d", name, chain, position);
        listed[chain]++;
        flop_chain.push_back(chain);
        flop_position.push_back(position);
        flop_inverted.push_back(inversion[0]);
        flop_name.push_back(name);
      end else if ($sscanf(line, "clock clk %f", period_ns) == 1) begin
      end else if ($sscanf(line, "mode shift %s %d %s %d", first_control, first_value, second_control, second_value) == 4) begin
        if (first_control == "scan_en") scan_en = first_value[0];
        if (first_control == "test_mode") test_mode = first_value[0];
        if (second_control == "scan_en") scan_en = second_value[0];
        if (second_control == "test_mode") test_mode = second_value[0];
      end
    end
    $fclose(handle);
    for (int chain_index = 0; chain_index < CHAINS; chain_index++) begin
      if (!described[chain_index]) $fatal(1, "scan check: chain %0d is not described", chain_index);
      if (listed[chain_index] != length[chain_index])
        $fatal(1, "scan check: chain %0d lists %0d flops for a length of %0d", chain_index, listed[chain_index], length[chain_index]);
    end
    if (period_ns <= 0.0 || $isunknown({scan_en, test_mode})) $fatal(1, "scan check: no shift clock or shift mode in %s", file);
    if (flop_name.size() != flops.COUNT) $fatal(1, "scan check: %0d flops described, %0d gathered", flop_name.size(), flops.COUNT);
  endtask

  // each chain runs an 11-bit maximal sequence from its own phase, so that any 11 bits in a row tell
  // their position apart and crossed chains differ
  logic [10:0] sequence_state [CHAINS];

  function automatic bit next_bit(int chain);
    bit out = sequence_state[chain][10];
    sequence_state[chain] = {sequence_state[chain][9:0], sequence_state[chain][10] ^ sequence_state[chain][8]};
    return out;
  endfunction

  // segments: the sequence, its complement, a walking one and a walking zero
  int segment;
  bit sent [CHAINS][$];
  logic seen [CHAINS][$];

  function automatic bit stimulus(int chain, int cycle);
    int offset = cycle % segment;
    case (cycle / segment)
      0: return next_bit(chain);
      1: return !sent[chain][offset];
      2: return offset == MARGIN + chain;
      3: return offset != MARGIN + chain;
      default: return 1'b0;
    endcase
  endfunction

  // the delay and polarity at which 32 bits of the sequence come out whole, whatever was described
  function automatic string measure(int chain);
    for (int delay = 1; delay < segment; delay++)
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit whole = 1;
        for (int source = MARGIN; source < MARGIN + 32 && whole; source++)
          whole = seen[chain][source + delay - 1] === (sent[chain][source] ^ polarity[0]);
        if (whole) return $sformatf("%0d flops, %s", delay, polarity ? "inverting" : "not inverting");
      end
    return "no delay passes the sequence";
  endfunction

  // after edge e the flop at position k holds the bit sent before edge e - k, and eleven edges in a row
  // of the sequence and of its complement give every flop a history of its own
  bit flop_wrong [];

  function automatic bit snapshot(int edges);
    return (edges >= segment && edges < segment + 11) || (edges >= 2 * segment && edges < 2 * segment + 11);
  endfunction

  task automatic check_flops(int edges);
    foreach (flop_name[index]) begin
      bit value = sent[flop_chain[index]][edges - flop_position[index] - 1] ^ flop_inverted[index];
      if (flops.outputs[index] !== !value) flop_wrong[index] = 1;
    end
  endtask

  initial begin
    string file;
    int cycles, passed, failed;
    if (!$value$plusargs("description=%s", file)) $fatal(1, "scan check: no +description=FILE");
    read_description(file);
    segment = longest + 2 * MARGIN;
    cycles = 4 * segment + longest;
    flop_wrong = new[flop_name.size()];
    for (int chain = 0; chain < CHAINS; chain++) sequence_state[chain] = 11'(chain * 127 + 1);
    $display("scan check: %0d chains of %0d to %0d flops, %0d shift cycles of %.3f ns", CHAINS,
      shortest, longest, cycles, period_ns);

    fork
      forever begin
        #(period_ns / 2.0) clk = 1'b1;
        #(period_ns / 2.0) clk = 1'b0;
      end
    join_none

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain].push_back(stimulus(chain, cycle));
        scan_in[in_port[chain]] = sent[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain].push_back(scan_out[out_port[chain]]);
      if (snapshot(cycle + 1)) check_flops(cycle + 1);
    end

    // the bit sent before edge t is due at scan_out after edge t + length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong, first_wrong, misplaced;
      string first_misplaced;
      wrong = 0;
      first_wrong = -1;
      misplaced = 0;
      for (int source = 0; source < 4 * segment; source++)
        if (seen[chain][source + length[chain] - 1] !== (sent[chain][source] ^ inverted[chain])) begin
          wrong++;
          if (first_wrong < 0) first_wrong = source;
        end
      foreach (flop_name[index])
        if (flop_chain[index] == chain && flop_wrong[index]) begin
          if (misplaced == 0) first_misplaced = $sformatf("%0d (%s)", flop_position[index], flop_name[index]);
          misplaced++;
        end
      if (wrong == 0 && misplaced == 0) begin
        passed++;
        $display("scan check: chain %0d: %s, %0d bits whole, every flop in place", chain, measure(chain), 4 * segment);
      end else begin
        failed++;
        $display("scan check: chain %0d: %s, described %0d flops, %s, %0d of %0d bits wrong%s, %0d of %0d flops out of place%s",
          chain, measure(chain), length[chain], inverted[chain] ? "inverting" : "not inverting",
          wrong, 4 * segment, wrong ? $sformatf(" from bit %0d", first_wrong) : "",
          misplaced, length[chain], misplaced ? {" from position ", first_misplaced} : "");
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed) $fatal(1);
    $finish;
  end

endmodule
