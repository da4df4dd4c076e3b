module rch_deinterleave (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  input  logic             pair_start,
  input  logic             pair_abandon,
  output logic             half_free,

  input  logic [1:0]       write_valid,
  input  logic [1:0][31:0] write_word,
  input  logic [1:0][5:0]  write_block,
  output logic [1:0]       write_taken,

  output logic             frame_ready,
  input  logic             read_request,
  input  logic [6:0]       read_index,
  output logic             read_accepted,
  input  logic             read_done,
  output logic [31:0]      read_data
);

  logic        filling;
  logic        fill_half;
  logic        read_half;
  logic [1:0]  full_count;
  logic [1:0]  done;

  logic        write_now;
  logic        write_track;
  logic        complete;
  logic [5:0]  read_block;
  logic [7:0]  address;
  logic [31:0] sram_data;

  // track A writes first, and words of an abandoned pair are taken and dropped
  assign write_track = !write_valid[0];
  assign write_now = filling && write_valid != 2'b00;
  assign write_taken = !filling ? write_valid : write_track ? 2'b10 : 2'b01;

  // writes win, a refused read is issued again by the arbiter
  assign read_accepted = read_request && !write_now;

  // block p(i) = 17 i mod 64 moves only bits 5:4
  assign read_block = {read_index[6:5] + read_index[2:1], read_index[4:1]};
  assign address = write_now ? {fill_half, write_track, write_block[write_track]}
                             : {read_half, read_index[0], read_block};

  rch_sram_sp256x32 u_sram (
    .clk(clk),
    .enable(write_now || read_accepted),
    .write(write_now),
    .address(address),
    .write_data(write_word[write_track]),
    .read_data(sram_data)
  );

  // the macro's 5.3 ns clock to output leaves no time for logic ahead of this register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= sram_data;
    end
  end

  // half bookkeeping, halves are filled and read in turn
  assign complete = filling && done == 2'b11;
  assign half_free = !filling && full_count != 2'd2;
  assign frame_ready = full_count != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
      done <= '0;
      fill_half <= 1'b0;
      read_half <= 1'b0;
      full_count <= '0;
    end else if (clear) begin
      filling <= 1'b0;
      done <= '0;
      fill_half <= 1'b0;
      read_half <= 1'b0;
      full_count <= '0;
    end else begin
      if (pair_start) begin
        filling <= 1'b1;
        done <= '0;
      end else if (pair_abandon || complete) begin
        filling <= 1'b0;
      end else if (write_now && write_block[write_track] == 6'd63) begin
        done[write_track] <= 1'b1;
      end
      if (complete) begin
        fill_half <= !fill_half;
      end
      if (read_done) begin
        read_half <= !read_half;
      end
      full_count <= full_count + {1'b0, complete} - {1'b0, read_done};
    end
  end

endmodule
