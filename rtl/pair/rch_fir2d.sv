module rch_fir2d #(
  parameter int OWN_TAPS = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic signed [5:0] sample_own,
  input  logic signed [5:0] sample_low,
  input  logic signed [5:0] sample_high,
  input  logic signed [9:0] tap_own [OWN_TAPS],
  input  logic signed [9:0] tap_low,
  input  logic signed [9:0] tap_high,
  output logic signed [9:0] equalized
);

  localparam int CENTRE = (OWN_TAPS - 1) / 2;
  localparam int PRODUCTS = OWN_TAPS + 2;

  logic signed [5:0]  own [OWN_TAPS];
  logic signed [5:0]  low [CENTRE + 1];
  logic signed [5:0]  high [CENTRE + 1];
  logic signed [15:0] product [PRODUCTS];
  logic signed [17:0] sum;
  logic signed [17:0] sum_next;
  logic signed [13:0] scaled;

  // sample delay lines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < OWN_TAPS; j++) begin
        own[j] <= '0;
      end
      for (int j = 0; j <= CENTRE; j++) begin
        low[j] <= '0;
        high[j] <= '0;
      end
    end else begin
      own[0] <= sample_own;
      low[0] <= sample_low;
      high[0] <= sample_high;
      for (int j = 1; j < OWN_TAPS; j++) begin
        own[j] <= own[j-1];
      end
      for (int j = 1; j <= CENTRE; j++) begin
        low[j] <= low[j-1];
        high[j] <= high[j-1];
      end
    end
  end

  // products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < PRODUCTS; j++) begin
        product[j] <= '0;
      end
    end else begin
      for (int j = 0; j < OWN_TAPS; j++) begin
        product[j] <= own[j] * tap_own[j];
      end
      product[OWN_TAPS] <= low[CENTRE] * tap_low;
      product[OWN_TAPS+1] <= high[CENTRE] * tap_high;
    end
  end

  // sum with rounding for the output shift
  always_comb begin
    sum_next = 18'sd8;
    for (int j = 0; j < PRODUCTS; j++) begin
      sum_next = sum_next + 18'(product[j]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= sum_next;
    end
  end

  // output in samples with three fraction bits
  assign scaled = sum[17:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      equalized <= '0;
    end else if (scaled > 14'sd511) begin
      equalized <= 10'sd511;
    end else if (scaled < -14'sd512) begin
      equalized <= -10'sd512;
    end else begin
      equalized <= scaled[9:0];
    end
  end

endmodule
