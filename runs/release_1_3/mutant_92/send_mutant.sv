module send_mutant #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  write,
  input  logic [WIDTH-1:0]      write_data,
  input  logic                  seen,
  output logic [3:0][WIDTH-1:0] entries,
  output logic [1:0]            index,
  output logic                  toggle,
  output logic [WIDTH-1:0]      value,
  output logic [1:0] probe_sent_index,
  output logic probe_dirty,
  output logic probe_seen_sync
);

  logic       seen_sync;
  logic       outstanding;
  logic       dirty;
  logic [1:0] sent_index;
  logic [1:0] step_index;

  rch_sync_2ff u_seen_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(seen),
    .q(seen_sync)
  );

  assign outstanding = toggle != seen_sync;

  // one Gray step along 00, 01, 11, 10, forward unless that reaches the entry of the outstanding transfer
  assign step_index = {index[0], !index[1]} != sent_index ? {index[0], !index[1]} : {!index[0], index[1]};

  // every write goes into a neighboring entry and steps the index, so the entries that the destination
  // may be loading stay put. A write while a transfer is outstanding is sent on a toggle of its own once
  // the last one has been seen, because a second toggle could cancel the first while the destination
  // clock is stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries <= {4{RESET_VALUE}};
      index <= 2'b00;
      sent_index <= 2'b00;
      toggle <= 1'b0;
      dirty <= 1'b0;
    end else begin
      if (write) begin
        entries[step_index] <= write_data;
        index <= step_index;
      end
      if (!outstanding && 1'b1) begin
        sent_index <= write ? step_index : index;
      end
      if (!outstanding && (write || dirty)) begin
        toggle <= !toggle;
      end
      dirty <= outstanding && (write || dirty);
    end
  end

  assign value = entries[index];

  assign probe_sent_index = sent_index;
  assign probe_dirty = dirty;
  assign probe_seen_sync = seen_sync;
endmodule
