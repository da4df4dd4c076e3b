`timescale 1ns / 1ps

module rch_detector_tb;

  localparam int MAX_STROBES = 1100000;
  localparam int D_E = 5;
  localparam int D_F = 24;

  logic              clk;
  logic              rst_n;
  logic              y_valid;
  logic signed [7:0] y;
  logic              early_valid;
  logic [2:0]        early_bits;
  logic              bit_valid;
  logic              bit_value;
  logic              error_valid;
  logic signed [7:0] error;

  logic [31:0]       vectors [MAX_STROBES];
  int                strobes;
  int                gap_percent;
  real               period_ns;
  bit                clock_on;

  int                early_seen;
  int                error_seen;
  int                failures;
  int                final_errors;
  int                early_errors;
  int                known_bits;
  logic [2:0]        last_early;
  logic              last_bit;
  logic signed [7:0] last_error;

  rch_npml dut_npml (
    .clk(clk),
    .rst_n(rst_n),
    .y_valid(y_valid),
    .y(y),
    .early_valid(early_valid),
    .early_bits(early_bits),
    .bit_valid(bit_valid),
    .bit_value(bit_value)
  );

  rch_error dut_error (
    .clk(clk),
    .rst_n(rst_n),
    .y_valid(y_valid),
    .y(y),
    .early_valid(early_valid),
    .early_bits(early_bits),
    .error_valid(error_valid),
    .error(error)
  );

  // clock that can be stopped for the reset
  initial begin
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (clock_on) begin
        clk = ~clk;
      end
    end
  end

  task automatic fail(string what, int index, int got, int want);
    failures++;
    if (failures <= 10) begin
      $display("BENCH FAIL %s at strobe %0d: got %0d, want %0d", what, index, got, want);
    end
  endtask

  // outputs against the model, strobe by strobe
  always @(posedge clk) begin
    if (rst_n) begin
      if (early_valid) begin
        if (early_bits !== vectors[early_seen][10:8]) begin
          fail("early_bits", early_seen, early_bits, vectors[early_seen][10:8]);
        end
        if (bit_value !== vectors[early_seen][0]) begin
          fail("bit_value", early_seen, bit_value, vectors[early_seen][0]);
        end
        if (bit_valid !== 1'b1) begin
          fail("bit_valid", early_seen, bit_valid, 1);
        end
        if (vectors[early_seen][5]) begin
          known_bits++;
          if (bit_value != vectors[early_seen][4]) begin
            final_errors++;
          end
        end
        if (early_seen + D_F - D_E < strobes && vectors[early_seen + D_F - D_E][5]) begin
          if (early_bits[2] != vectors[early_seen + D_F - D_E][4]) begin
            early_errors++;
          end
        end
        early_seen++;
      end else if (early_bits !== last_early || bit_value !== last_bit || bit_valid !== 1'b0) begin
        fail("hold of early_bits, bit_value or bit_valid", early_seen, bit_value, last_bit);
      end

      if (error_valid) begin
        if (error !== $signed(vectors[error_seen][23:16])) begin
          fail("error", error_seen, error, $signed(vectors[error_seen][23:16]));
        end
        error_seen++;
      end else if (error !== last_error) begin
        fail("hold of error", error_seen, error, last_error);
      end

      last_early <= early_bits;
      last_bit <= bit_value;
      last_error <= error;
    end
  end

  // stimulus away from the rising edge, random y between strobes
  task automatic feed(int count);
    int n;
    n = 0;
    while (n < count) begin
      @(negedge clk);
      if ($urandom_range(99) < gap_percent) begin
        y_valid = 1'b0;
        y = 8'($urandom);
      end else begin
        y_valid = 1'b1;
        y = $signed(vectors[n][31:24]);
        n++;
      end
    end
    @(negedge clk);
    y_valid = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // the group reset changes only while the clock is stopped
  task automatic restart();
    clock_on = 1'b0;
    #(period_ns * 3);
    rst_n = 1'b0;
    #(period_ns * 2);
    rst_n = 1'b1;
    #(period_ns * 2);
    early_seen = 0;
    error_seen = 0;
    final_errors = 0;
    early_errors = 0;
    known_bits = 0;
    last_early = 3'b000;
    last_bit = 1'b0;
    last_error = 8'sd0;
    clock_on = 1'b1;
  endtask

  task automatic summary(string pass_name, int count);
    if (early_seen != count || error_seen != count) begin
      fail("output count", count, early_seen, error_seen);
    end
    $display("%s: %0d strobes, final bit errors %0d, early bit errors %0d, of %0d known bits",
             pass_name, count, final_errors, early_errors, known_bits);
  endtask

  initial begin
    string file;
    int seed;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.5;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 2;
    end
    if (!$value$plusargs("vectors=%s", file)) begin
      file = "vectors.hex";
    end
    void'($urandom(seed));

    for (int i = 0; i < MAX_STROBES; i++) begin
      vectors[i] = 32'hffffffff;
    end
    $readmemh(file, vectors);
    strobes = 0;
    while (strobes < MAX_STROBES && vectors[strobes] != 32'hffffffff) begin
      strobes++;
    end
    if (strobes == 0) begin
      $display("BENCH FAIL no vectors in %s", file);
      $finish;
    end

    failures = 0;
    y_valid = 1'b0;
    y = 8'sd0;
    rst_n = 1'b0;
    clock_on = 1'b0;
    restart();
    feed(strobes / 3);
    summary("first third", strobes / 3);

    // reset in mid-stream, then the whole stream
    restart();
    feed(strobes);
    summary("whole stream after reset", strobes);

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", failures);
    end
    $finish;
  end

  initial begin
    #(100ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
