module rch_toggle_event #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] toggle,
  output logic [WIDTH-1:0] update,
  output logic [WIDTH-1:0] seen
);

  logic [WIDTH-1:0] toggle_sync;

  rch_sync_2ff #(
    .WIDTH(WIDTH)
  ) u_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(toggle),
    .q(toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= '0;
    end else begin
      seen <= toggle_sync;
    end
  end

  assign update = toggle_sync ^ seen;

endmodule
