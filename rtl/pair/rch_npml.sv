module rch_npml (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              y_valid,
  input  logic signed [7:0] y,
  output logic              early_valid,
  output logic [2:0]        early_bits,
  output logic              bit_valid,
  output logic              bit_value
);

  localparam int D_E = 5;
  localparam int D_F = 24;
  localparam int PM_BITS = 8;
  localparam int BM_BITS = 4;
  localparam int COLUMNS = D_F - 8;
  localparam int SLOTS = 33;

  // expected whitened sample of a branch {a[n], .., a[n-4]}. the predictor
  // (1/8, -1/8) turns the PR2 target into 8 + 15D + 7D^2 + D^3 + D^4, so the
  // 32 branches share 17 even values from -32 to 32, one metric each.
  function automatic int expected(logic [4:0] pattern);
    int value;
    value = pattern[4] ? 8 : -8;
    value += pattern[3] ? 15 : -15;
    value += pattern[2] ? 7 : -7;
    value += pattern[1] ? 1 : -1;
    value += pattern[0] ? 1 : -1;
    return value;
  endfunction

  function automatic int slot(logic [4:0] pattern);
    return expected(pattern) / 2 + 16;
  endfunction

  function automatic logic used(int index);
    for (int pattern = 0; pattern < 32; pattern++) begin
      if (slot(5'(pattern)) == index) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  logic signed [7:0]  sample [3];
  logic signed [11:0] filtered;
  logic signed [8:0]  whitened;
  logic signed [6:0]  clipped;
  logic [BM_BITS-1:0] metric [SLOTS];
  logic [PM_BITS-1:0] path_metric [16];
  logic [PM_BITS-1:0] path_metric_next [16];
  logic [7:0]         spread_negative;
  logic [7:0]         spread_zero;
  logic [7:0]         spread_minus_one;
  logic [15:0]        decision;
  logic [COLUMNS-1:0] survivor [16];
  logic [COLUMNS-1:0] survivor_next [16];
  logic [15:0]        tail [2];
  logic [PM_BITS-1:0] group_metric [4];
  logic [PM_BITS-1:0] group_metric_next [4];
  logic [1:0]         group_index [4];
  logic [1:0]         group_index_next [4];
  logic [3:0]         best;
  logic [3:0]         best_next;
  logic               output_valid;

  // sample history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample[0] <= '0;
      sample[1] <= '0;
      sample[2] <= '0;
    end else if (y_valid) begin
      sample[0] <= y;
      sample[1] <= sample[0];
      sample[2] <= sample[1];
    end
  end

  // whitening, z = y[k] - y[k-1]/8 + y[k-2]/8 rounded
  assign filtered = (12'(sample[0]) <<< 3) - 12'(sample[1]) + 12'(sample[2]) + 12'sd4;
  assign whitened = 9'(filtered >>> 3);

  // beyond +-64 every branch metric saturates, so z is clipped first
  always_comb begin
    if (whitened > 9'sd63) begin
      clipped = 7'sd63;
    end else if (whitened < -9'sd64) begin
      clipped = -7'sd64;
    end else begin
      clipped = 7'(whitened);
    end
  end

  // branch metrics, |z - expected| / 2 saturated at 15
  for (genvar v = 0; v < SLOTS; v++) begin : g_metric
    if (used(v)) begin : g_used
      logic signed [7:0] difference;
      logic [6:0]        magnitude;

      assign difference = 8'(clipped) - 8'(2 * v - 32);
      assign magnitude = difference[7] ? 7'(-difference) : 7'(difference);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          metric[v] <= '0;
        end else if (y_valid) begin
          metric[v] <= magnitude > 7'd31 ? 4'd15 : magnitude[4:1];
        end
      end
    end
  end

  // add-compare-select. state s holds {a[n], a[n-1], a[n-2], a[n-3]} with a[n]
  // in bit 3, and its two predecessors 2q and 2q+1 (q = s mod 8) differ in
  // a[n-4], the decision bit. path metrics wrap, and survivors stay within 60 of
  // each other while a branch metric is at most 15, so the sign of an 8-bit
  // difference orders two sums.
  for (genvar q = 0; q < 8; q++) begin : g_butterfly
    logic [PM_BITS-1:0] spread;

    assign spread = path_metric[2*q+1] - path_metric[2*q];
    assign spread_negative[q] = spread[PM_BITS-1];
    assign spread_zero[q] = spread == '0;
    assign spread_minus_one[q] = spread == '1;
  end

  // the two branch metrics of a state differ by at most 1, because their
  // expected values differ by 2 before the halving. the compare therefore
  // needs only the sign of the path metric spread and whether it is 0 or -1,
  // and the select comes before the add.
  for (genvar s = 0; s < 16; s++) begin : g_acs
    localparam int Q = s % 8;

    logic [BM_BITS-1:0] metric0;
    logic [BM_BITS-1:0] metric1;
    logic               oldest;
    logic [PM_BITS-1:0] survivor_metric;
    logic [BM_BITS-1:0] branch_metric;
    logic [COLUMNS-2:0] history;

    assign metric0 = metric[slot(5'(2*s))];
    assign metric1 = metric[slot(5'(2*s+1))];

    always_comb begin
      if (metric1 > metric0) begin
        oldest = spread_negative[Q] && !spread_minus_one[Q];
      end else if (metric1 < metric0) begin
        oldest = spread_negative[Q] || spread_zero[Q];
      end else begin
        oldest = spread_negative[Q];
      end
    end

    assign decision[s] = oldest;
    assign survivor_metric = decision[s] ? path_metric[2*Q+1] : path_metric[2*Q];
    assign branch_metric = decision[s] ? metric1 : metric0;
    assign path_metric_next[s] = survivor_metric + PM_BITS'(branch_metric);
    assign history = decision[s] ? survivor[2*Q+1][COLUMNS-2:0] : survivor[2*Q][COLUMNS-2:0];
    assign survivor_next[s] = {history, decision[s]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 16; s++) begin
        path_metric[s] <= '0;
        survivor[s] <= '0;
      end
    end else if (y_valid) begin
      for (int s = 0; s < 16; s++) begin
        path_metric[s] <= path_metric_next[s];
        survivor[s] <= survivor_next[s];
      end
    end
  end

  // best state, two levels of the search per stage
  function automatic logic below(logic [PM_BITS-1:0] a, logic [PM_BITS-1:0] b);
    logic [PM_BITS-1:0] gap;
    gap = a - b;
    return gap[PM_BITS-1];
  endfunction

  // the first level is the butterfly spread of the add-compare-select
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic               low_pick;
    logic               high_pick;
    logic               pick;
    logic [PM_BITS-1:0] low_metric;
    logic [PM_BITS-1:0] high_metric;

    assign low_pick = spread_negative[2*g];
    assign high_pick = spread_negative[2*g+1];
    assign low_metric = low_pick ? path_metric[4*g+1] : path_metric[4*g];
    assign high_metric = high_pick ? path_metric[4*g+3] : path_metric[4*g+2];
    assign pick = below(high_metric, low_metric);
    assign group_metric_next[g] = pick ? high_metric : low_metric;
    assign group_index_next[g] = pick ? {1'b1, high_pick} : {1'b0, low_pick};
  end

  always_comb begin
    logic               low_pick;
    logic               high_pick;
    logic [PM_BITS-1:0] low_metric;
    logic [PM_BITS-1:0] high_metric;

    low_pick = below(group_metric[1], group_metric[0]);
    high_pick = below(group_metric[3], group_metric[2]);
    low_metric = low_pick ? group_metric[1] : group_metric[0];
    high_metric = high_pick ? group_metric[3] : group_metric[2];
    if (below(high_metric, low_metric)) begin
      best_next = high_pick ? {2'b11, group_index[3]} : {2'b10, group_index[2]};
    end else begin
      best_next = low_pick ? {2'b01, group_index[1]} : {2'b00, group_index[0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 4; g++) begin
        group_metric[g] <= '0;
        group_index[g] <= '0;
      end
      best <= '0;
    end else if (y_valid) begin
      for (int g = 0; g < 4; g++) begin
        group_metric[g] <= group_metric_next[g];
        group_index[g] <= group_index_next[g];
      end
      best <= best_next;
    end
  end

  // final decision. the best state lags the path memory by two strobes, so the
  // oldest column is held two strobes to stay aligned with it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail[0] <= '0;
      tail[1] <= '0;
      bit_value <= 1'b0;
    end else if (y_valid) begin
      for (int s = 0; s < 16; s++) begin
        tail[0][s] <= survivor[s][COLUMNS-1];
      end
      tail[1] <= tail[0];
      bit_value <= tail[1][best];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= y_valid;
    end
  end

  // best holds a[k-4] to a[k-7]
  assign early_bits = best[7-D_E -: 3];
  assign early_valid = output_valid;
  assign bit_valid = output_valid;

endmodule
