module rch_toggle_event (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle,
  output logic update,
  output logic seen
);

  logic toggle_sync;

  rch_sync_2ff u_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(toggle),
    .q(toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 1'b0;
    end else begin
      seen <= toggle_sync;
    end
  end

  assign update = toggle_sync != seen;

endmodule
