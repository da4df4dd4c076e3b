module rch_track_align (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,

  input  logic [1:0] found,
  input  logic [1:0] finding,
  input  logic [1:0] advance,
  input  logic [1:0] leaving,
  input  logic [1:0] lost,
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

  logic [9:0] skew;
  logic       held;
  logic       partner_advance;
  logic       partner_finding;
  logic       timeout;

  assign held = found[0] != found[1];
  assign partner_advance = found[0] ? advance[1] : advance[0];
  assign partner_finding = found[0] ? finding[1] : finding[0];
  assign timeout = held && skew == 10'(WINDOW_STEPS) && !partner_finding;

  assign start = found[0] && found[1] && half_free;
  assign drop = found & {2{timeout}};

  // a restart mark inside one track's payload ends the partner's frame as well
  assign abandon = {lost[0], lost[1]};
  assign pair_abandon = lost[0] || lost[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skew <= '0;
    end else if (clear || !held || timeout) begin
      skew <= '0;
    end else if (partner_advance) begin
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
