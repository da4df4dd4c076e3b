module rch_ring_node (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] node_id,
  input  logic [7:0] ring_in,
  output logic [7:0] ring_out,

  output logic [7:0] reg_address,
  output logic       reg_write,
  output logic       reg_read,
  output logic [7:0] reg_write_data,
  input  logic [7:0] reg_read_data,
  input  logic       reg_error
);

  localparam logic [1:0] HEADER = 2'd0;
  localparam logic [1:0] ADDRESS = 2'd1;
  localparam logic [1:0] DATA = 2'd2;
  localparam logic [1:0] STATUS = 2'd3;

  logic [1:0] position;
  logic       selected;
  logic       write_packet;
  logic       access_error;
  logic       header_seen;
  logic       data_cycle;

  // packet position
  assign header_seen = (position == HEADER) && ring_in[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= HEADER;
    end else if (position != HEADER || header_seen) begin
      position <= position + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected <= 1'b0;
      write_packet <= 1'b0;
      reg_address <= 8'h00;
    end else if (header_seen) begin
      selected <= (ring_in[5:3] == node_id);
      write_packet <= ring_in[6];
    end else if (position == ADDRESS) begin
      reg_address <= ring_in;
    end
  end

  // register access as byte 2 passes
  assign data_cycle = selected && (position == DATA);
  assign reg_write = data_cycle && write_packet;
  assign reg_read = data_cycle && !write_packet;
  assign reg_write_data = ring_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_error <= 1'b0;
    end else if (data_cycle) begin
      access_error <= reg_error;
    end
  end

  // one stage, with read data and status merged
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out <= 8'h00;
    end else if (reg_read) begin
      ring_out <= reg_read_data;
    end else if (selected && position == STATUS) begin
      ring_out <= {ring_in[7:2], ring_in[1] | access_error, ring_in[0] | !access_error};
    end else begin
      ring_out <= ring_in;
    end
  end

endmodule
