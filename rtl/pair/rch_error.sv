module rch_error (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              y_valid,
  input  logic signed [7:0] y,
  input  logic              early_valid,
  input  logic [2:0]        early_bits,
  output logic              error_valid,
  output logic signed [7:0] error
);

  // equal to D_E of rch_npml
  localparam int ERROR_DELAY = 5;
  localparam logic signed [9:0] GAIN = 10'sd8;

  logic signed [7:0] history [ERROR_DELAY+1];
  logic signed [9:0] reference;
  logic signed [9:0] difference;
  logic signed [7:0] saturated;

  // samples aligned to the early decisions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i <= ERROR_DELAY; i++) begin
        history[i] <= '0;
      end
    end else if (y_valid) begin
      history[0] <= y;
      for (int i = 1; i <= ERROR_DELAY; i++) begin
        history[i] <= history[i-1];
      end
    end
  end

  // PR2 reference from {a[k], a[k-1], a[k-2]}
  always_comb begin
    reference = early_bits[2] ? GAIN : -GAIN;
    reference += early_bits[1] ? 2 * GAIN : -2 * GAIN;
    reference += early_bits[0] ? GAIN : -GAIN;
  end

  assign difference = 10'(history[ERROR_DELAY]) - reference;

  always_comb begin
    if (difference > 10'sd127) begin
      saturated = 8'sd127;
    end else if (difference < -10'sd128) begin
      saturated = -8'sd128;
    end else begin
      saturated = 8'(difference);
    end
  end

  // early_valid follows the strobe by one cycle, so history still holds the
  // samples of that strobe when it is taken here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else if (early_valid) begin
      error <= saturated;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= early_valid;
    end
  end

endmodule
