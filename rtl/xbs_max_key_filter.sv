module xbs_max_key_filter (
  input  logic [31:0]      request,
  input  logic [31:0]      starved,
  input  logic [31:0][3:0] weight,
  output logic [31:0]      candidate,
  output logic [4:0]       max_key
);

  // The key is 31 for a starved entry and the weight otherwise. Starved requests
  // all tie at the top, so they bypass the weight steps, which eliminate two bits
  // at a time to keep the path short.
  logic [31:0]      starved_request;
  logic             any_starved;
  logic [3:1][31:0] high_at_least;
  logic [3:1][31:0] low_at_least;
  logic [3:1]       any_high;
  logic [3:1]       any_low;
  logic [31:0]      high_candidate;
  logic [31:0]      low_candidate;
  logic [1:0]       high_level;
  logic [1:0]       low_level;

  assign starved_request = request & starved;
  assign any_starved = |starved_request;

  // weight classes
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      high_at_least[1][k] = weight[k][3] | weight[k][2];
      high_at_least[2][k] = weight[k][3];
      high_at_least[3][k] = weight[k][3] & weight[k][2];
      low_at_least[1][k] = weight[k][1] | weight[k][0];
      low_at_least[2][k] = weight[k][1];
      low_at_least[3][k] = weight[k][1] & weight[k][0];
    end
  end

  // upper two bits
  always_comb begin
    high_candidate = request;
    for (int v = 1; v < 4; v++) begin
      any_high[v] = |(request & high_at_least[v]);
      high_candidate = high_candidate & (high_at_least[v] | {32{~any_high[v]}});
    end
  end

  // lower two bits
  always_comb begin
    low_candidate = high_candidate;
    for (int v = 1; v < 4; v++) begin
      any_low[v] = |(high_candidate & low_at_least[v]);
      low_candidate = low_candidate & (low_at_least[v] | {32{~any_low[v]}});
    end
  end

  assign high_level = {any_high[2], any_high[3] | any_high[1] & ~any_high[2]};
  assign low_level = {any_low[2], any_low[3] | any_low[1] & ~any_low[2]};

  assign candidate = any_starved ? starved_request : low_candidate;
  assign max_key = any_starved ? 5'd31 : {1'b0, high_level, low_level};

endmodule
