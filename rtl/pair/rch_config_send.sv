module rch_config_send #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             seen,
  output logic [WIDTH-1:0] value,
  output logic             toggle
);

  logic seen_sync;
  logic outstanding;
  logic dirty;

  rch_sync_2ff u_seen_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(seen),
    .q(seen_sync)
  );

  // a write while the last one is still crossing is sent again once it has landed, because
  // a second toggle could cancel the first while the destination clock is stopped
  assign outstanding = toggle != seen_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= RESET_VALUE;
      toggle <= 1'b0;
      dirty <= 1'b0;
    end else begin
      if (write) begin
        value <= write_data;
      end
      if (!outstanding && (write || dirty)) begin
        toggle <= !toggle;
      end
      dirty <= outstanding && (write || dirty);
    end
  end

endmodule
