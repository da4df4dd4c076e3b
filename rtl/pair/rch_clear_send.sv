module rch_clear_send #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             seen,
  output logic [WIDTH-1:0] held,
  output logic             toggle
);

  logic             seen_sync;
  logic             outstanding;
  logic [WIDTH-1:0] requested;
  logic [WIDTH-1:0] pending;

  rch_sync_2ff u_seen_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(seen),
    .q(seen_sync)
  );

  // clear bits collect while a transfer is crossing, and each bit is sent once
  assign outstanding = toggle != seen_sync;
  assign requested = pending | (write ? write_data : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      pending <= '0;
      toggle <= 1'b0;
    end else if (!outstanding && requested != '0) begin
      held <= requested;
      pending <= '0;
      toggle <= !toggle;
    end else begin
      pending <= requested;
    end
  end

endmodule
