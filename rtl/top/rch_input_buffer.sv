module rch_input_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        word_valid,
  input  logic [30:0] word,
  input  logic        word_restart,
  output logic        ready,

  output logic        head_valid,
  output logic [31:0] head_word,
  output logic [2:0]  count,
  input  logic        pop
);

  localparam int DEPTH = 5;

  logic [31:0] entry [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  count_next;

  // the pop arrives late from the detector, so it moves only the read pointer
  assign count_next = count + {2'b00, word_valid} - {2'b00, pop};
  assign head_word = entry[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else if (word_valid) begin
      entry[write_pointer] <= {word_restart, word};
    end
  end

  // the partition may present one word at the edge where a low ready is first seen and three after it,
  // so ready is raised only while all five entries are free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
      ready <= 1'b0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (word_valid) begin
        write_pointer <= write_pointer == 3'(DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 3'(DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      count <= count_next;
      head_valid <= count_next != 3'd0;
      ready <= count_next == 3'd0;
    end
  end

endmodule
