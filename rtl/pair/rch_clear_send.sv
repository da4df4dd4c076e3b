module rch_clear_send #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic [WIDTH-1:0] seen,
  output logic [WIDTH-1:0] toggle
);

  logic [WIDTH-1:0] seen_sync;
  logic [WIDTH-1:0] outstanding;

  rch_sync_2ff #(
    .WIDTH(WIDTH)
  ) u_seen_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(seen),
    .q(seen_sync)
  );

  // each flag's clear crosses on a toggle of its own, because a stopped sample clock returns no
  // acknowledgement and clears of other flags must still land before the restore reads them. A clear
  // of a flag whose last clear is still crossing is merged into it, so that no clear lands after the
  // restore that the clock's return starts.
  assign outstanding = toggle ^ seen_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle <= '0;
    end else if (write) begin
      toggle <= toggle ^ (write_data & ~outstanding);
    end
  end

endmodule
