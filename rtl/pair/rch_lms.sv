module rch_lms #(
  parameter int OWN_TAPS = 5,
  parameter int ERROR_DELAY = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sign_own,
  input  logic               sign_low,
  input  logic               sign_high,
  input  logic               y_valid,
  input  logic               y_near,
  input  logic               early_valid,
  input  logic               error_valid,
  input  logic signed [7:0]  error,
  input  logic               tracking,
  input  logic [3:0]         lms_shift,
  input  logic               lms_freeze,
  input  logic [2:0]         load_word,
  input  logic [63:0]        load_data,
  output logic signed [15:0] tap_own [OWN_TAPS],
  output logic signed [15:0] tap_low,
  output logic signed [15:0] tap_high
);

  localparam int CENTRE = (OWN_TAPS - 1) / 2;
  localparam int TAPS = OWN_TAPS + 2;
  localparam int FRACTION = 9;
  localparam int WIDTH = 16 + FRACTION;

  // sample signs are taken 11 or 12 cycles after the input, where the interpolator put the bit
  localparam int OWN_SIGNS = OWN_TAPS + 11;
  localparam int NEIGHBOR_SIGNS = CENTRE + 12;

  logic [OWN_SIGNS-1:0]      own_signs;
  logic [NEIGHBOR_SIGNS-1:0] low_signs;
  logic [NEIGHBOR_SIGNS-1:0] high_signs;
  logic [TAPS-1:0]           regressor;
  logic [TAPS-1:0]           regressor_line [ERROR_DELAY + 1];
  logic [TAPS-1:0]           regressor_taken;
  logic                      update;
  logic signed [22:0]        delta;
  logic signed [23:0]        delta_negative;
  logic [TAPS-1:0]           update_sign;
  logic signed [WIDTH-1:0]   coefficient [TAPS];
  logic signed [WIDTH-1:0]   coefficient_sum [TAPS];
  logic [TAPS-1:0]           step_up;
  logic [TAPS-1:0]           held;
  logic                      paired;
  logic [TAPS-1:0]           enable;
  logic [15:0]               load_field [TAPS];
  logic [TAPS-1:0]           load_enable;

  // sign history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_signs <= '0;
      low_signs <= '0;
      high_signs <= '0;
    end else begin
      own_signs <= {own_signs[OWN_SIGNS-2:0], sign_own};
      low_signs <= {low_signs[NEIGHBOR_SIGNS-2:0], sign_low};
      high_signs <= {high_signs[NEIGHBOR_SIGNS-2:0], sign_high};
    end
  end

  // regressor of each bit, from the sample nearest to its instant
  always_comb begin
    for (int j = 0; j < OWN_TAPS; j++) begin
      regressor[j] = y_near ? own_signs[10+j] : own_signs[11+j];
    end
    regressor[OWN_TAPS] = y_near ? low_signs[10+CENTRE] : low_signs[11+CENTRE];
    regressor[OWN_TAPS+1] = y_near ? high_signs[10+CENTRE] : high_signs[11+CENTRE];
  end

  // bit-rate delay to meet the error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= ERROR_DELAY; k++) begin
        regressor_line[k] <= '0;
      end
    end else if (y_valid) begin
      regressor_line[0] <= regressor;
      for (int k = 1; k <= ERROR_DELAY; k++) begin
        regressor_line[k] <= regressor_line[k-1];
      end
    end
  end

  // the error of y[k] follows the early_valid of strobe k + ERROR_DELAY by one cycle, and by then
  // the delay line may have advanced again, so the regressor is taken on early_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regressor_taken <= '0;
    end else if (early_valid) begin
      regressor_taken <= regressor_line[ERROR_DELAY];
    end
  end

  // step and sign for the update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= 1'b0;
      delta <= '0;
      delta_negative <= '0;
      update_sign <= '0;
    end else begin
      update <= error_valid && tracking && !lms_freeze;
      delta <= 23'(error) <<< (4'd15 - lms_shift);
      delta_negative <= -(24'(error) <<< (4'd15 - lms_shift));
      update_sign <= regressor_taken;
    end
  end

  // state fields of the taps
  always_comb begin
    for (int j = 0; j < OWN_TAPS; j++) begin
      load_field[j] = load_data[16*(j%4) +: 16];
      load_enable[j] = load_word[j/4];
    end
    load_field[OWN_TAPS] = load_data[63:48];
    load_enable[OWN_TAPS] = load_word[1];
    load_field[OWN_TAPS+1] = load_data[15:0];
    load_enable[OWN_TAPS+1] = load_word[2];
  end

  // coefficient accumulators
  // a tap beyond 2.0 only moves back toward zero, so that no sum can overflow
  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      if (update_sign[j]) begin
        coefficient_sum[j] = coefficient[j] + WIDTH'(delta);
      end else begin
        coefficient_sum[j] = coefficient[j] + WIDTH'(delta_negative);
      end
      step_up[j] = update_sign[j] ^ delta[22];
      held[j] = coefficient[j][WIDTH-1] != coefficient[j][WIDTH-2] && coefficient[j][WIDTH-1] != step_up[j];
    end
  end

  // the taps beside the centre only move together, so that the equalizer cannot shift its
  // delay against the timing loop
  assign paired = update_sign[CENTRE-1] == update_sign[CENTRE+1];

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      enable[j] = update && !held[j];
    end
    enable[CENTRE-1] = update && !held[CENTRE-1] && paired;
    enable[CENTRE+1] = update && !held[CENTRE+1] && paired;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < TAPS; j++) begin
        coefficient[j] <= '0;
      end
    end else begin
      for (int j = 0; j < TAPS; j++) begin
        if (load_enable[j]) begin
          coefficient[j] <= {load_field[j], FRACTION'(0)};
        end else if (enable[j]) begin
          coefficient[j] <= coefficient_sum[j];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < OWN_TAPS; j++) begin
      tap_own[j] = coefficient[j][WIDTH-1:FRACTION];
    end
    tap_low = coefficient[OWN_TAPS][WIDTH-1:FRACTION];
    tap_high = coefficient[OWN_TAPS+1][WIDTH-1:FRACTION];
  end

endmodule
