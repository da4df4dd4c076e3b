module rch_eb_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_a,
  input  logic [31:0] word_a,
  input  logic [6:0]  index_a,
  input  logic        request_b,
  input  logic [31:0] word_b,
  input  logic [6:0]  index_b,
  output logic        written_a,
  output logic        written_b,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data
);

  logic        hold_valid;
  logic [31:0] hold_word;

  // track b waits one cycle when both tracks complete together
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_word <= 32'h0;
    end else begin
      hold_valid <= request_a && request_b;
      if (request_a && request_b) begin
        hold_word <= word_b;
      end
    end
  end

  assign written_a = request_a;
  assign written_b = hold_valid || (request_b && !request_a);

  assign write_enable = request_a || written_b;
  assign write_address = request_a ? {1'b0, index_a} : {1'b1, index_b};
  assign write_data = request_a ? word_a : (hold_valid ? hold_word : word_b);

endmodule
