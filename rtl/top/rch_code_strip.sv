module rch_code_strip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        start,
  input  logic        pair_valid,
  input  logic [1:0]  pair,

  output logic        word_valid,
  output logic [31:0] word,
  output logic [5:0]  block,
  input  logic        word_taken
);

  localparam logic [15:0] SEED = 16'hACE1;

  logic [15:0] lfsr;
  logic [5:0]  position;
  logic [5:0]  block_count;
  logic [30:0] user;

  logic        inserted_first;
  logic        inserted_second;
  logic        user_first;
  logic        user_second;
  logic        feedback_first;
  logic        feedback_second;
  logic        complete_first;
  logic        complete_second;

  // block positions 0 to 32, the inserted bit at 16
  assign inserted_first = position == 6'd16;
  assign inserted_second = position == 6'd15;
  assign complete_first = position == 6'd32;
  assign complete_second = position == 6'd31;

  // descrambler, two steps when both bits are user bits
  assign user_first = (inserted_first ? pair[1] : pair[0]) ^ lfsr[15];
  assign user_second = pair[1] ^ lfsr[14];
  assign feedback_first = lfsr[15] ^ lfsr[14] ^ lfsr[12] ^ lfsr[3];
  assign feedback_second = lfsr[14] ^ lfsr[13] ^ lfsr[11] ^ lfsr[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= SEED;
      position <= '0;
      block_count <= '0;
      user <= '0;
    end else if (start) begin
      lfsr <= SEED;
      position <= '0;
      block_count <= '0;
    end else if (pair_valid) begin
      if (inserted_first || inserted_second) begin
        lfsr <= {lfsr[14:0], feedback_first};
        user <= {user[29:0], user_first};
        position <= position + 6'd2;
      end else begin
        lfsr <= {lfsr[13:0], feedback_first, feedback_second};
        user <= {user[28:0], user_first, user_second};
        if (complete_second) begin
          position <= 6'd0;
        end else if (complete_first) begin
          position <= 6'd1;
        end else begin
          position <= position + 6'd2;
        end
        if (complete_first || complete_second) begin
          block_count <= block_count + 6'd1;
        end
      end
    end
  end

  // one word waits here for its de-interleave write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word <= '0;
      block <= '0;
    end else if (clear) begin
      word_valid <= 1'b0;
    end else if (pair_valid && (complete_first || complete_second)) begin
      word_valid <= 1'b1;
      word <= complete_second ? {user[29:0], user_first, user_second} : {user[30:0], user_first};
      block <= block_count;
    end else if (word_taken) begin
      word_valid <= 1'b0;
    end
  end

endmodule
