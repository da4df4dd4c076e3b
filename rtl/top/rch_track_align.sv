module rch_track_align (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,

  input  logic [1:0] found,
  input  logic [1:0] finding,
  input  logic [1:0] advance,
  input  logic [1:0] leaving,
  input  logic [1:0] lost,
  input  logic [1:0] idle,
  input  logic [1:0] pop,
  input  logic       half_free,

  output logic       start,
  output logic [1:0] drop,
  output logic [1:0] abandon,
  output logic       pair_abandon,
  output logic       locked,
  output logic       drop_event
);

  // W is 1,024 bits, two bits per step
  localparam int WINDOW_STEPS = 512;
  localparam int IDLE_CYCLES = 4;
  localparam int WAIT_RATE = 251;

  logic [9:0] skew;
  logic [2:0] quiet;
  logic [8:0] phase;
  logic [9:0] wait_sum;
  logic       backlog;
  logic       backlog_found;
  logic       held;
  logic       partner_advance;
  logic       partner_finding;
  logic       partner_idle;
  logic       partner_pop;
  logic       caught_up;
  logic       wait_step;
  logic       timeout;

  assign held = found[0] != found[1];
  assign partner_advance = found[0] ? advance[1] : advance[0];
  assign partner_finding = found[0] ? finding[1] : finding[0];
  assign partner_idle = found[0] ? idle[1] : idle[0];
  assign partner_pop = found[0] ? pop[1] : pop[0];
  assign caught_up = quiet == 3'(IDLE_CYCLES);
  assign wait_sum = {1'b0, phase} + 10'(WAIT_RATE);
  assign wait_step = wait_sum[9];
  assign backlog_found = !caught_up && !backlog && partner_pop && quiet == 3'd0;
  assign timeout = held && caught_up && skew == 10'(WINDOW_STEPS) && !partner_finding;

  assign start = found[0] && found[1] && half_free;
  assign drop = found & {2{timeout}};

  // a restart mark inside one track's payload ends the partner's frame as well
  assign abandon = {lost[0], lost[1]};
  assign pair_abandon = lost[0] || lost[1];

  // a partner that takes a new word without having waited for it works off a backlog and consumes
  // faster than the tape moves, so until it runs out of bits W advances with time instead, 251 steps in
  // 512 cycles for the channel's 0.98 bit per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= '0;
      phase <= '0;
      backlog <= 1'b0;
    end else if (clear || !held || timeout) begin
      quiet <= '0;
      phase <= '0;
      backlog <= 1'b0;
    end else if (!caught_up) begin
      quiet <= partner_idle ? quiet + 3'd1 : 3'd0;
      phase <= backlog ? wait_sum[8:0] : phase;
      backlog <= backlog || backlog_found;
    end
  end

  // the steps from the head register before a backlog shows took one cycle each, so they are halved
  // to the count that time gives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skew <= '0;
    end else if (clear || !held || timeout) begin
      skew <= '0;
    end else if (backlog_found) begin
      skew <= {1'b0, skew[9:1]};
    end else if ((backlog && !caught_up ? wait_step : partner_advance) && skew != 10'(WINDOW_STEPS)) begin
      skew <= skew + 10'd1;
    end
  end

  // lock lasts from the first aligned pair until either track returns to search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      drop_event <= 1'b0;
    end else if (clear) begin
      locked <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      drop_event <= locked && leaving != 2'b00;
      if (start) begin
        locked <= 1'b1;
      end else if (leaving != 2'b00) begin
        locked <= 1'b0;
      end
    end
  end

endmodule
