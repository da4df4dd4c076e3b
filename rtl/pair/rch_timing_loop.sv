module rch_timing_loop #(
  parameter int ACQUIRE_LOG2 = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic signed [7:0] y,
  input  logic              y_valid,
  input  logic [3:0]        kp_shift,
  input  logic [3:0]        ki_shift,
  input  logic              state_load,
  input  logic [15:0]       load_frequency,
  input  logic [15:0]       load_phase,
  output logic              strobe,
  output logic signed [6:0] mu,
  output logic              tracking,
  output logic [15:0]       frequency,
  output logic [15:0]       phase
);

  // lock blocks of 2^BLOCK_LOG2 bits, at most 2^ACQUIRE_LOG2, each scored from -128 to 128
  localparam int BLOCK_LOG2 = 7;
  localparam logic signed [8:0] LOCK_SCORE = 9'sd24;
  localparam logic signed [8:0] LOSS_SCORE = 9'sd12;
  localparam int LOSS_BLOCKS = 4;
  localparam int LOSS_WIDTH = $clog2(LOSS_BLOCKS);
  localparam logic [1:0] TRIAL_BLOCKS = 2'd2;

  // bound on the timing error summed over a block in acquisition, 0.075 bit of mean error at the
  // detector's 10 units per bit in random data (24 LSB of frequency at the default ki_shift); in the
  // model a locked loop stays within it in 3 of 4 blocks and one that still pulls in or slips in 1 of 6
  localparam logic signed [17:0] LOCK_DRIFT = 18'sd96;

  logic [ACQUIRE_LOG2:0] acquire_count;
  logic                  scoring;
  logic                  block_end;
  logic [3:0]            remainder;
  logic                  near;
  logic                  far;
  logic signed [8:0]     score;
  logic signed [8:0]     score_sum;
  logic                  alternate;
  logic                  pattern;
  logic [1:0]            trial;
  logic [LOSS_WIDTH-1:0] losses;
  logic                  locked;
  logic                  short;
  logic                  settled;
  logic signed [17:0]    drift;
  logic signed [17:0]    drift_sum;
  logic signed [10:0]    error_before;
  logic signed [2:0]     decision;
  logic signed [2:0]     level;
  logic signed [7:0]     y_current;
  logic signed [7:0]     y_previous;
  logic signed [2:0]     decision_current;
  logic signed [2:0]     decision_previous;
  logic                  pair_valid;
  logic signed [10:0]    timing_error;
  logic signed [25:0]    integral;
  logic signed [25:0]    proportional;
  logic [23:0]           step;
  logic signed [25:0]    step_sum;
  logic signed [25:0]    increment_sum;
  logic [23:0]           increment;
  logic [23:0]           accumulator;
  logic [24:0]           phase_sum;
  logic [5:0]            distance;

  // lock detector on the distance of y from the nearest multiple of 16, which is the slicer's
  // distance for |y| up to 40; a block with more near than far bits counts toward lock
  assign remainder = y[3:0];
  assign near = remainder <= 4'd2 || remainder >= 4'd14;
  assign far = remainder >= 4'd6 && remainder <= 4'd10;
  assign score_sum = score + (near ? 9'sd1 : far ? -9'sd1 : 9'sd0);
  assign locked = score_sum >= LOCK_SCORE;

  // the preamble also counts as lock, because coherent crosstalk and the untrained gain can hold
  // its levels halfway between the slicer's; its signs alternate at a lag of two bits
  assign alternate = y[7] != y_previous[7];

  // the first block is the last of the acquisition period, so a loop that is locked on the preamble
  // tracks from 2^ACQUIRE_LOG2 bits
  assign scoring = acquire_count >= (ACQUIRE_LOG2+1)'(2 ** ACQUIRE_LOG2 - 2 ** BLOCK_LOG2);
  assign block_end = scoring && &acquire_count[BLOCK_LOG2-1:0];

  // timing error summed over the block, taken one cycle late from its register
  assign drift_sum = drift + 18'(error_before);

  // in data a block shows lock only with the loop no longer pulling in, because at low noise a loop
  // that slips slowly or still holds a large phase error scores 24 and more, and level decisions
  // taken there can settle half a bit away
  assign settled = drift_sum >= -LOCK_DRIFT && drift_sum <= LOCK_DRIFT;

  assign short = score_sum < LOSS_SCORE;

  // acquisition uses sign decisions, which have no false lock at half a bit, for at least
  // 2^ACQUIRE_LOG2 bits and until a block shows lock. Tracking that a block of data starts is on trial
  // for TRIAL_BLOCKS blocks, each of which must show lock by the same rule, since a loop that still pulls
  // in or slips can show lock in a block now and then. In tracking a block below LOSS_SCORE counts a
  // loss and a block that shows lock takes one back, so a loop whose scores lie on both sides of
  // LOSS_SCORE also returns to acquisition once the losses reach LOSS_BLOCKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acquire_count <= '0;
      score <= '0;
      pattern <= 1'b1;
      tracking <= 1'b0;
      trial <= '0;
      losses <= '0;
      drift <= '0;
    end else begin
      drift <= ((y_valid && block_end) || !scoring) ? 18'sd0 : drift_sum;
      if (y_valid) begin
        if (!acquire_count[ACQUIRE_LOG2]) begin
          acquire_count <= acquire_count + 1'b1;
        end else begin
          acquire_count[BLOCK_LOG2-1:0] <= acquire_count[BLOCK_LOG2-1:0] + 1'b1;
        end
        if (scoring) begin
          score <= block_end ? 9'sd0 : score_sum;
          pattern <= block_end || (pattern && alternate);
        end
        if (block_end) begin
          if (!tracking) begin
            tracking <= (acquire_count[ACQUIRE_LOG2] && locked && settled) || (pattern && alternate);
            trial <= (pattern && alternate) ? TRIAL_BLOCKS : 2'd0;
            losses <= '0;
          end else if (trial != TRIAL_BLOCKS && !(locked && settled)) begin
            acquire_count <= '0;
            tracking <= 1'b0;
          end else if (short && losses == LOSS_WIDTH'(LOSS_BLOCKS - 1)) begin
            acquire_count <= '0;
            tracking <= 1'b0;
            trial <= '0;
          end else begin
            trial <= trial + {1'b0, trial != TRIAL_BLOCKS};
            if (short) begin
              losses <= losses + 1'b1;
            end else if (score_sum >= LOCK_SCORE && losses != '0) begin
              losses <= losses - 1'b1;
            end
          end
        end
      end
    end
  end

  // slicer on the PR2 levels, in units of 2G
  always_comb begin
    if (y >= 8'sd24) begin
      level = 3'sd2;
    end else if (y >= 8'sd8) begin
      level = 3'sd1;
    end else if (y <= -8'sd24) begin
      level = -3'sd2;
    end else if (y <= -8'sd8) begin
      level = -3'sd1;
    end else begin
      level = 3'sd0;
    end
  end

  always_comb begin
    if (tracking) begin
      decision = level;
    end else if (y[7]) begin
      decision = -3'sd1;
    end else begin
      decision = 3'sd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_current <= '0;
      y_previous <= '0;
      decision_current <= '0;
      decision_previous <= '0;
    end else if (y_valid) begin
      y_current <= y;
      y_previous <= y_current;
      decision_current <= decision;
      decision_previous <= decision_current;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= y_valid;
    end
  end

  // mueller-muller detector, scaled for both paths of the loop filter
  assign timing_error = pair_valid ? decision_current * y_previous - decision_previous * y_current : 11'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
      proportional <= '0;
      error_before <= '0;
    end else begin
      integral <= 26'(timing_error) <<< (4'd15 - ki_shift);
      proportional <= 26'(timing_error) <<< (4'd15 - kp_shift);
      error_before <= timing_error;
    end
  end

  // frequency register, the step of the accumulator
  assign step_sum = 26'(step) + integral;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (state_load) begin
      step <= {load_frequency, 8'h00};
    end else if (step_sum < 0) begin
      step <= '0;
    end else if (step_sum > 26'sh0ffffff) begin
      step <= 24'hffffff;
    end else begin
      step <= step_sum[23:0];
    end
  end

  // at most one bit per sample, so the increment stays below one
  assign increment_sum = 26'(step) + proportional;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
    end else if (increment_sum < 0) begin
      increment <= '0;
    end else if (increment_sum > 26'sh0ffffff) begin
      increment <= 24'hffffff;
    end else begin
      increment <= increment_sum[23:0];
    end
  end

  // phase accumulator
  assign phase_sum = 25'(accumulator) + 25'(increment);

  // the bit lies phase/step samples before the next one, taken as phase because the step is
  // close to one; the position error is at most 2% of a sample
  assign distance = phase_sum[23:18];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (state_load) begin
      accumulator <= {load_phase, 8'h00};
    end else begin
      accumulator <= phase_sum[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
      mu <= '0;
    end else begin
      strobe <= phase_sum[24];
      mu <= {distance[5], ~distance[4:0], 1'b1};
    end
  end

  assign frequency = step[23:8];
  assign phase = accumulator[23:8];

endmodule
