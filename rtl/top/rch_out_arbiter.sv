module rch_out_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  input  logic [3:0]       frame_ready,
  output logic [3:0]       read_request,
  output logic [6:0]       read_index,
  input  logic [3:0]       read_accepted,
  output logic [3:0]       read_done,
  input  logic [3:0][31:0] read_data,

  output logic [31:0]      fmt_data,
  output logic [1:0]       fmt_group,
  output logic             fmt_last,
  output logic             fmt_valid,
  input  logic             fmt_ready
);

  localparam int DEPTH = 4;

  logic        busy;
  logic [1:0]  grant;
  logic [1:0]  last_served;
  logic [1:0]  pick;
  logic        pick_valid;
  logic        room;
  logic        accepted;
  logic        final_read;

  logic        issued_valid;
  logic [1:0]  issued_group;
  logic        issued_last;
  logic        captured_valid;
  logic [1:0]  captured_group;
  logic        captured_last;

  logic [31:0] entry_data [DEPTH];
  logic [1:0]  entry_group [DEPTH];
  logic        entry_last [DEPTH];
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic [2:0]  write_index;
  logic        take;

  // round robin from the group after the one served last
  always_comb begin
    pick = last_served;
    pick_valid = 1'b0;
    for (int k = 1; k <= 4; k++) begin
      if (!pick_valid && frame_ready[2'(last_served + 2'(k))]) begin
        pick = 2'(last_served + 2'(k));
        pick_valid = 1'b1;
      end
    end
  end

  // a read is issued only with an entry reserved for it, so fmt_ready reaches no read path
  assign room = {1'b0, count} + {3'b000, issued_valid} + {3'b000, captured_valid} < 4'(DEPTH);
  assign read_request = (busy && room) ? 4'b0001 << grant : 4'b0000;
  assign accepted = read_accepted[grant];
  assign final_read = accepted && read_index == 7'd127;
  assign read_done = final_read ? 4'b0001 << grant : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      grant <= '0;
      last_served <= 2'd3;
      read_index <= '0;
    end else if (clear) begin
      busy <= 1'b0;
      grant <= '0;
      last_served <= 2'd3;
      read_index <= '0;
    end else if (!busy) begin
      busy <= pick_valid;
      grant <= pick;
      read_index <= '0;
    end else if (accepted) begin
      read_index <= read_index + 7'd1;
      if (final_read) begin
        busy <= 1'b0;
        last_served <= grant;
      end
    end
  end

  // read in the macro, then its output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      issued_group <= '0;
      issued_last <= 1'b0;
      captured_valid <= 1'b0;
      captured_group <= '0;
      captured_last <= 1'b0;
    end else if (clear) begin
      issued_valid <= 1'b0;
      captured_valid <= 1'b0;
    end else begin
      issued_valid <= accepted;
      issued_group <= grant;
      issued_last <= final_read;
      captured_valid <= issued_valid;
      captured_group <= issued_group;
      captured_last <= issued_last;
    end
  end

  // output queue, entry 0 drives the port
  assign take = fmt_valid && fmt_ready;
  assign write_index = count - {2'b00, take};
  assign count_next = count + {2'b00, captured_valid} - {2'b00, take};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_data[i] <= '0;
        entry_group[i] <= '0;
        entry_last[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (captured_valid && write_index == 3'(i)) begin
          entry_data[i] <= read_data[captured_group];
          entry_group[i] <= captured_group;
          entry_last[i] <= captured_last;
        end else if (take && i < DEPTH - 1) begin
          entry_data[i] <= entry_data[(i + 1) % DEPTH];
          entry_group[i] <= entry_group[(i + 1) % DEPTH];
          entry_last[i] <= entry_last[(i + 1) % DEPTH];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      fmt_valid <= 1'b0;
    end else if (clear) begin
      count <= '0;
      fmt_valid <= 1'b0;
    end else begin
      count <= count_next;
      fmt_valid <= count_next != 3'd0;
    end
  end

  assign fmt_data = entry_data[0];
  assign fmt_group = entry_group[0];
  assign fmt_last = entry_last[0];

endmodule
