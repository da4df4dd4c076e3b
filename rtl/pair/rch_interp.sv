module rch_interp (
  input  logic              clk,
  input  logic              rst_n,
  input  logic signed [9:0] equalized,
  input  logic              strobe,
  input  logic signed [6:0] mu,
  output logic signed [7:0] y,
  output logic              y_valid,
  output logic              y_near
);

  logic signed [9:0]  window [5];
  logic signed [9:0]  tap [6];
  logic signed [10:0] pair_sum [3];
  logic signed [10:0] pair_difference [3];
  logic signed [19:0] sum_wide [3];
  logic signed [19:0] difference_wide [3];
    logic signed [19:0] raw [3];
  logic signed [13:0] coefficient [3];
  logic signed [13:0] coefficient0_delayed;
  logic signed [6:0]  mu_delayed;
  logic [1:0]         strobe_delayed;
  logic [1:0]         near_delayed;
  logic signed [13:0] horner;
  logic signed [20:0] product1;
  logic signed [20:0] product2;
  logic signed [13:0] full;
  logic signed [9:0]  rounded;

  // six-sample window, tap[0] newest, the bit lies between tap[3] and tap[2]
  assign tap[0] = equalized;

  always_comb begin
    for (int i = 1; i < 6; i++) begin
      tap[i] = window[i-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 5; i++) begin
        window[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 5; i++) begin
        window[i] <= tap[i];
      end
    end
  end

  // symmetric pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        pair_sum[i] <= '0;
        pair_difference[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        pair_sum[i] <= 11'(tap[2-i]) + 11'(tap[3+i]);
        pair_difference[i] <= 11'(tap[2-i]) - 11'(tap[3+i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      sum_wide[i] = 20'(pair_sum[i]);
      difference_wide[i] = 20'(pair_difference[i]);
    end
  end

  // coefficients of 1, m and m^2 with m = mu - 1/2, gain G/5 included; the constants over 128,
  // (126, -31, 8), (223, -8, 1) and (-95, 126, -35), are written in canonical signed digits
  assign raw[0] = (sum_wide[0] <<< 7) - (sum_wide[0] <<< 1) - (sum_wide[1] <<< 5) + sum_wide[1]
                  + (sum_wide[2] <<< 3) + 20'sd32;
  assign raw[1] = (difference_wide[0] <<< 8) - (difference_wide[0] <<< 5) - difference_wide[0]
                  - (difference_wide[1] <<< 3) + difference_wide[2] + 20'sd32;
  assign raw[2] = (sum_wide[0] <<< 5) - (sum_wide[0] <<< 7) + sum_wide[0] + (sum_wide[1] <<< 7)
                  - (sum_wide[1] <<< 1) - (sum_wide[2] <<< 5) - (sum_wide[2] <<< 1) - sum_wide[2] + 20'sd32;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 3; j++) begin
        coefficient[j] <= '0;
      end
    end else begin
      for (int j = 0; j < 3; j++) begin
        coefficient[j] <= raw[j][19:6];
      end
    end
  end

  // horner evaluation, one multiply per stage
  assign product1 = coefficient[2] * mu + 21'sd64;
  assign product2 = horner * mu_delayed + 21'sd64;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horner <= '0;
      full <= '0;
      coefficient0_delayed <= '0;
      mu_delayed <= '0;
      strobe_delayed <= '0;
      near_delayed <= '0;
    end else begin
      horner <= coefficient[1] + product1[20:7];
      full <= coefficient0_delayed + product2[20:7];
      coefficient0_delayed <= coefficient[0];
      mu_delayed <= mu;
      strobe_delayed <= {strobe_delayed[0], strobe};
      near_delayed <= {near_delayed[0], !mu[6]};
    end
  end

  // round and saturate to the detector's range
  assign rounded = 10'((full + 14'sd8) >>> 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y <= '0;
    end else if (rounded > 10'sd127) begin
      y <= 8'sd127;
    end else if (rounded < -10'sd128) begin
      y <= -8'sd128;
    end else begin
      y <= rounded[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_near <= 1'b0;
    end else begin
      y_valid <= strobe_delayed[1];
      y_near <= near_delayed[1];
    end
  end

endmodule
