module rch_eb_write (
  input  logic        clk,
  input  logic        por_rst_n,
  input  logic        group_rst_n,
  input  logic        bit_valid,
  input  logic        bit_value,
  input  logic [7:0]  read_pointer_gray,
  input  logic        written,
  output logic        request,
  output logic [31:0] word,
  output logic [6:0]  index,
  output logic [7:0]  write_pointer_gray,
  output logic        dropped
);

  localparam logic [4:0] LAST_BIT = 5'd30;

  logic [30:0] bits;
  logic [4:0]  count;
  logic        complete;
  logic        mark_pending;
  logic        request_mark;
  logic [7:0]  read_pointer_sync;
  logic        full;
  logic [7:0]  write_pointer;
  logic [7:0]  write_pointer_next;

  // packer, bit 0 detected first
  assign complete = bit_valid && count == LAST_BIT;

  always_ff @(posedge clk or negedge group_rst_n) begin
    if (!group_rst_n) begin
      bits <= 31'h0;
      count <= 5'd0;
    end else if (bit_valid) begin
      bits[count] <= bit_value;
      count <= complete ? 5'd0 : count + 5'd1;
    end
  end

  // full when the write pointer leads the read pointer by 128
  rch_sync_2ff #(
    .WIDTH(8)
  ) u_read_pointer_sync (
    .clk(clk),
    .rst_n(por_rst_n),
    .d(read_pointer_gray),
    .q(read_pointer_sync)
  );

  assign full = write_pointer_gray == {~read_pointer_sync[7:6], read_pointer_sync[5:0]};
  assign dropped = complete && full;

  // word hand-off and restart mark
  always_ff @(posedge clk or negedge group_rst_n) begin
    if (!group_rst_n) begin
      request <= 1'b0;
      request_mark <= 1'b0;
      mark_pending <= 1'b1;
    end else begin
      request <= complete && !full;
      if (complete) begin
        request_mark <= mark_pending;
        mark_pending <= full;
      end
    end
  end

  // the packer reuses bit 0 at the write edge, which still samples the old value
  assign word = {request_mark, bits};
  assign index = write_pointer[6:0];

  // pointers survive the group reset
  assign write_pointer_next = write_pointer + 8'd1;

  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      write_pointer <= 8'h00;
      write_pointer_gray <= 8'h00;
    end else if (written) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

endmodule
