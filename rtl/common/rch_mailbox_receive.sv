module rch_mailbox_receive #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0][WIDTH-1:0] entries,
  input  logic [1:0]            index,
  input  logic                  toggle,
  output logic                  seen,
  output logic [WIDTH-1:0]      value
);

  logic       toggle_sync;
  logic [1:0] index_sync;
  logic       update;
  logic [1:0] update_delayed;

  rch_sync_2ff u_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(toggle),
    .q(toggle_sync)
  );

  // the index moves one Gray step at a time, so the synchronizer gives the old or the new index
  rch_sync_2ff #(
    .WIDTH(2)
  ) u_index_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(index),
    .q(index_sync)
  );

  assign update = toggle_sync != seen;

  // the entry is loaded again on the two edges after an update, because the index can come through its
  // synchronizer an edge later than the toggle, or stand stale in it after the clock has been stopped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 1'b0;
      update_delayed <= 2'b00;
      value <= RESET_VALUE;
    end else begin
      seen <= toggle_sync;
      update_delayed <= {update_delayed[0], update};
      if (update || update_delayed != 2'b00) begin
        value <= entries[index_sync];
      end
    end
  end

endmodule
