module miter (
  input logic       clk,
  input logic       rst_n,
  input logic       write,
  input logic [7:0] write_data,
  input logic       seen
);

  logic [3:0][7:0] entries_a, entries_b;
  logic [1:0]      index_a, index_b, sent_a, sent_b;
  logic            toggle_a, toggle_b, dirty_a, dirty_b, seen_sync_a, seen_sync_b;
  logic [7:0]      value_a, value_b;

  send_original #(.WIDTH(8), .RESET_VALUE(8'h80)) u_original (
    .clk(clk), .rst_n(rst_n), .write(write), .write_data(write_data), .seen(seen),
    .entries(entries_a), .index(index_a), .toggle(toggle_a), .value(value_a),
    .probe_sent_index(sent_a), .probe_dirty(dirty_a), .probe_seen_sync(seen_sync_a));

  send_mutant #(.WIDTH(8), .RESET_VALUE(8'h80)) u_mutant (
    .clk(clk), .rst_n(rst_n), .write(write), .write_data(write_data), .seen(seen),
    .entries(entries_b), .index(index_b), .toggle(toggle_b), .value(value_b),
    .probe_sent_index(sent_b), .probe_dirty(dirty_b), .probe_seen_sync(seen_sync_b));

  // both start from reset, after which every input is free, seen included
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  always_comb begin
    if (started) begin
      assert (entries_a == entries_b);
      assert (index_a == index_b);
      assert (toggle_a == toggle_b);
      assert (value_a == value_b);
      assert (sent_a == sent_b);
      assert (dirty_a == dirty_b);
      assert (seen_sync_a == seen_sync_b);
      // the invariant that makes the mutant equivalent
      assert (dirty_a || sent_a == index_a);
    end
  end

endmodule
