module rch_track #(
  parameter int OWN_TAPS = 5,
  // ERROR_DELAY of rch_error
  parameter int ERROR_DELAY = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  sample_own,
  input  logic [5:0]  sample_low,
  input  logic [5:0]  sample_high,
  input  logic [3:0]  lms_shift,
  input  logic        lms_freeze,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift,
  input  logic [1:0]  state_word_select,
  output logic [63:0] state_word,
  input  logic        state_load,
  input  logic [1:0]  state_load_select,
  input  logic [63:0] state_load_data,
  output logic        bit_valid,
  output logic        bit_value
);

  logic signed [15:0] tap_own [OWN_TAPS];
  logic signed [15:0] tap_low;
  logic signed [15:0] tap_high;
  logic signed [9:0]  multiplier_own [OWN_TAPS];
  logic signed [9:0]  equalized;
  logic               strobe;
  logic signed [6:0]  mu;
  logic signed [7:0]  y;
  logic               y_valid;
  logic               y_near;
  logic               tracking;
  logic [15:0]        frequency;
  logic [15:0]        phase;
  logic               early_valid;
  logic [2:0]         early_bits;
  logic               error_valid;
  logic signed [7:0]  error;
  logic [2:0]         load_word;
  logic [15:0]        field [16];

  always_comb begin
    for (int j = 0; j < OWN_TAPS; j++) begin
      multiplier_own[j] = tap_own[j][15:6];
    end
  end

  rch_fir2d #(
    .OWN_TAPS(OWN_TAPS)
  ) u_fir2d (
    .clk        (clk),
    .rst_n      (rst_n),
    .sample_own (sample_own),
    .sample_low (sample_low),
    .sample_high(sample_high),
    .tap_own    (multiplier_own),
    .tap_low    (tap_low[15:6]),
    .tap_high   (tap_high[15:6]),
    .equalized  (equalized)
  );

  rch_interp u_interp (
    .clk      (clk),
    .rst_n    (rst_n),
    .equalized(equalized),
    .strobe   (strobe),
    .mu       (mu),
    .y        (y),
    .y_valid  (y_valid),
    .y_near   (y_near)
  );

  rch_timing_loop u_timing_loop (
    .clk           (clk),
    .rst_n         (rst_n),
    .y             (y),
    .y_valid       (y_valid),
    .kp_shift      (kp_shift),
    .ki_shift      (ki_shift),
    .state_load    (load_word[2]),
    .load_frequency(state_load_data[47:32]),
    .load_phase    (state_load_data[63:48]),
    .strobe        (strobe),
    .mu            (mu),
    .tracking      (tracking),
    .frequency     (frequency),
    .phase         (phase)
  );

  rch_npml u_npml (
    .clk        (clk),
    .rst_n      (rst_n),
    .y_valid    (y_valid),
    .y          (y),
    .early_valid(early_valid),
    .early_bits (early_bits),
    .bit_valid  (bit_valid),
    .bit_value  (bit_value)
  );

  rch_error u_error (
    .clk        (clk),
    .rst_n      (rst_n),
    .y_valid    (y_valid),
    .y          (y),
    .early_valid(early_valid),
    .early_bits (early_bits),
    .error_valid(error_valid),
    .error      (error)
  );

  rch_lms #(
    .OWN_TAPS   (OWN_TAPS),
    .ERROR_DELAY(ERROR_DELAY)
  ) u_lms (
    .clk        (clk),
    .rst_n      (rst_n),
    .sign_own   (sample_own[5]),
    .sign_low   (sample_low[5]),
    .sign_high  (sample_high[5]),
    .y_valid    (y_valid),
    .y_near     (y_near),
    .early_valid(early_valid),
    .error_valid(error_valid),
    .error      (error),
    .tracking   (tracking),
    .lms_shift  (lms_shift),
    .lms_freeze (lms_freeze),
    .load_word  (load_word),
    .load_data  (state_load_data),
    .tap_own    (tap_own),
    .tap_low    (tap_low),
    .tap_high   (tap_high)
  );

  // state save and restore
  always_comb begin
    for (int w = 0; w < 3; w++) begin
      load_word[w] = state_load && state_load_select == 2'(w);
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      field[i] = '0;
    end
    for (int j = 0; j < OWN_TAPS; j++) begin
      field[j] = tap_own[j];
    end
    field[7] = tap_low;
    field[8] = tap_high;
    field[10] = frequency;
    field[11] = phase;
  end

  assign state_word = {field[4*state_word_select+3], field[4*state_word_select+2],
                       field[4*state_word_select+1], field[4*state_word_select]};

endmodule
