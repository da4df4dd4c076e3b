`timescale 1ns/1ps
module tb_rch_track;

  localparam int DEPTH = 65536;
  localparam int MODEL_STROBES = 250;
  localparam logic [63:0] INITIAL_WORD0 = 64'h0000_2000_0000_0000;
  localparam logic [63:0] INITIAL_WORD2 = 64'h0000_fae1_0000_0000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [5:0]  sample_own = '0;
  logic [5:0]  sample_low = '0;
  logic [5:0]  sample_high = '0;
  logic [3:0]  lms_shift = 4'd7;
  logic        lms_freeze = 1'b0;
  logic [3:0]  kp_shift = 4'd1;
  logic [3:0]  ki_shift = 4'd9;
  logic [1:0]  state_word_select = '0;
  logic [63:0] state_word;
  logic        state_load = 1'b0;
  logic [1:0]  state_load_select = '0;
  logic [63:0] state_load_data = '0;
  logic        bit_valid;
  logic        bit_value;

  rch_track dut (.*);

  logic [17:0] samples [DEPTH];
  logic [7:0]  model_y [DEPTH];
  logic [0:0]  truth [DEPTH];
  logic [0:0]  detected [DEPTH];
  logic [63:0] words [3];
  string       folder;
  int          cycles [2];
  int          exact;
  int          failures = 0;
  int          y_count;
  int          bit_count;

  always #3.75 clk = ~clk;

  initial begin
    #10ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic check_word(input int select, input logic [63:0] mask, input logic [63:0] expected);
    state_word_select = 2'(select);
    #1;
    if ((state_word & mask) !== (expected & mask)) begin
      $display("state word %0d is %016x, expected %016x under %016x", select, state_word, expected, mask);
      failures++;
    end
  endtask

  task automatic run_segment(input string name, input int count);
    string path;
    path = {folder, "/", name};
    for (int i = 0; i < DEPTH; i++) begin
      samples[i] = '0;
      model_y[i] = 'x;
      truth[i] = 'x;
    end
    $readmemh({path, "_samples.hex"}, samples);
    $readmemh({path, "_y.hex"}, model_y);
    $readmemh({path, "_truth.hex"}, truth);
    y_count = 0;
    bit_count = 0;
    for (int c = 0; c < count; c++) begin
      sample_low = samples[c][5:0];
      sample_own = samples[c][11:6];
      sample_high = samples[c][17:12];
      state_load = c >= 4 && c < 7;
      state_load_select = 2'(c - 4);
      state_load_data = words[(c >= 4 && c < 7) ? c - 4 : 0];
      @(posedge clk);
      #1;
      if (dut.y_valid) begin
        if ((exact != 0 || y_count < MODEL_STROBES) && dut.y !== model_y[y_count]) begin
          if (failures < 10) $display("%s: y[%0d] = %0d, model %0d", name, y_count, dut.y, $signed(model_y[y_count]));
          failures++;
        end
        y_count++;
      end
      if (bit_valid) begin
        detected[bit_count] = bit_value;
        bit_count++;
      end
    end
    state_load = 1'b0;
  endtask

  // detected bits against the written bits, from the alignment that fits the end best
  task automatic count_errors(input string name, input int from_bit);
    int best_offset;
    int best_errors;
    int errors;
    int last_error;
    best_errors = 1 << 30;
    best_offset = 0;
    for (int offset = -100; offset < 100; offset++) begin
      errors = 0;
      for (int i = bit_count - 600; i < bit_count - 100; i++) begin
        if (i + offset >= 0 && detected[i] !== truth[i + offset]) errors++;
      end
      if (errors < best_errors) begin
        best_errors = errors;
        best_offset = offset;
      end
    end
    errors = 0;
    last_error = -1;
    for (int i = 0; i < bit_count - 100; i++) begin
      if (i + best_offset >= 0 && detected[i] !== truth[i + best_offset]) begin
        last_error = i + best_offset;
        if (last_error >= from_bit) errors++;
      end
    end
    $display("%s: %0d bits, last error at bit %0d, %0d errors from bit %0d", name, bit_count, last_error, errors, from_bit);
    if (errors != 0) failures++;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "vectors";
    if (!$value$plusargs("exact=%d", exact)) exact = 0;
    if (!$value$plusargs("powerup=%d", cycles[0])) cycles[0] = 8000;
    if (!$value$plusargs("restart=%d", cycles[1])) cycles[1] = 4000;

    // power-up with the initial values; fields 5, 6 and 9 do not exist and ignore loads
    words[0] = INITIAL_WORD0;
    words[1] = 64'h0000_5555_aaaa_0000;
    words[2] = INITIAL_WORD2 | 64'h0000_0000_1234_0000;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    run_segment("powerup", 7);
    check_word(0, '1, INITIAL_WORD0);
    check_word(1, '1, 64'h0);
    check_word(2, 64'h0000_ffff_ffff_ffff, INITIAL_WORD2);
    check_word(3, '1, 64'h0);
    rst_n = 1'b0;
    #1 rst_n = 1'b1;
    run_segment("powerup", cycles[0]);
    count_errors("powerup", 544);

    // group reset with the clock stopped, then resume mid-data from the model's saved state, which
    // matches the saved words of the RTL only where both detectors decided alike
    $readmemh({folder, "/restart_words.hex"}, words);
    rst_n = 1'b0;
    #1 rst_n = 1'b1;
    run_segment("restart", cycles[1]);
    count_errors("restart", 1000);

    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d", failures);
    $finish;
  end

endmodule
