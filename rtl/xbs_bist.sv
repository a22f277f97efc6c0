module xbs_bist (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  output logic        busy,
  output logic        finish,

  // collar broadcast
  output logic        clear,
  output logic        sram_enable,
  output logic        sram_write,
  output logic [4:0]  sram_address,
  output logic [45:0] sram_write_data,
  output logic        compare,
  output logic [1:0]  pattern
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       stepping;
  logic       background;
  logic [2:0] element;
  logic [4:0] count;
  logic       second;

  logic       paired;
  logic       descending;
  logic       step_write;
  logic       step_inverted;
  logic       word_done;
  logic       element_done;
  logic       test_done;

  logic       write_odd;
  logic       write_even;

  // march c- elements
  // 0 up(w B), 1 up(r B, w ~B), 2 up(r ~B, w B), 3 down(r B, w ~B), 4 down(r ~B, w B), 5 up(r B)
  assign paired = element != 3'd0 && element != LAST_ELEMENT;
  assign descending = element == 3'd3 || element == 3'd4;
  assign step_write = element == 3'd0 || second;
  assign step_inverted = paired && (second ^ (element == 3'd2 || element == 3'd4));

  assign word_done = !paired || second;
  assign element_done = word_done && count == 5'd31;
  assign test_done = element_done && element == LAST_ELEMENT && background;

  // sequencer, one step ahead of the sram operation
  // a complete test leaves every sequencer register at zero again
  always_ff @(posedge clk) begin
    if (reset) begin
      stepping <= 1'b0;
      background <= 1'b0;
      element <= 3'd0;
      count <= 5'd0;
      second <= 1'b0;
    end else begin
      if (start) begin
        stepping <= 1'b1;
      end else if (test_done) begin
        stepping <= 1'b0;
      end

      if (stepping) begin
        second <= paired && !second;
        if (word_done) begin
          count <= count + 5'd1;
        end
        if (element_done) begin
          element <= (element == LAST_ELEMENT) ? 3'd0 : element + 3'd1;
          background <= background ^ (element == LAST_ELEMENT);
        end
      end
    end
  end

  // sram operation
  // background 0 is 0x2aaa_aaaa_aaaa (odd bits set), background 1 is zero
  always_ff @(posedge clk) begin
    sram_write <= step_write;
    sram_address <= count ^ {5{descending}};
    write_odd <= !background ^ step_inverted;
    write_even <= step_inverted;
  end

  assign sram_write_data = {23{write_odd, write_even}};
  assign pattern = {write_odd, write_even};

  // test control
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      clear <= 1'b0;
      sram_enable <= 1'b0;
      compare <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      clear <= start;
      sram_enable <= stepping;
      compare <= sram_enable && !sram_write;
    end
  end

  // last cycle: the final compare, with no sram operation
  assign finish = busy && !stepping && !sram_enable;

endmodule
