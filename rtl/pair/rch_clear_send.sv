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
  logic [WIDTH-1:0] requested;
  logic [WIDTH-1:0] pending;

  rch_sync_2ff #(
    .WIDTH(WIDTH)
  ) u_seen_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(seen),
    .q(seen_sync)
  );

  // each flag's clear crosses on a toggle of its own, because a stopped sample clock returns no
  // acknowledgement and clears of other flags must still land before the restore reads them. A flag
  // cleared again while its transfer is outstanding is sent once that transfer has been seen.
  assign outstanding = toggle ^ seen_sync;
  assign requested = pending | (write ? write_data : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      toggle <= '0;
    end else begin
      pending <= requested & outstanding;
      toggle <= toggle ^ (requested & ~outstanding);
    end
  end

endmodule
