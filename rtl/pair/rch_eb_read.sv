module rch_eb_read (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            core_clear,
  input  logic [1:0]      eb_ready,
  input  logic [1:0][7:0] write_pointer_gray,
  output logic [1:0][7:0] read_pointer_gray,
  output logic            read_enable,
  output logic [7:0]      read_address,
  input  logic [31:0]     read_data,
  output logic [30:0]     eb_word,
  output logic            eb_restart,
  output logic            eb_track,
  output logic            eb_valid
);

  logic            clear;
  logic [1:0]      ready;
  logic [7:0]      write_pointer_sync [2];
  logic [7:0]      read_pointer [2];
  logic [7:0]      read_gray [2];
  logic [1:0]      available;
  logic            issue;
  logic            issue_track;
  logic            last_track;
  logic            fetch_valid;
  logic            fetch_track;
  logic [2:0]      ready_low_edges [2];

  // entry registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b0;
      ready <= 2'b00;
    end else begin
      clear <= core_clear;
      ready <= eb_ready;
    end
  end

  // write pointers and read pointers, reset only at power-on
  for (genvar t = 0; t < 2; t++) begin : g_track
    rch_sync_2ff #(
      .WIDTH(8)
    ) u_write_pointer_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(write_pointer_gray[t]),
      .q(write_pointer_sync[t])
    );

    assign available[t] = ready[t] && (read_pointer[t] ^ (read_pointer[t] >> 1)) != write_pointer_sync[t];

    // the gray copy follows one cycle later, so a slot is freed only after the macro read it
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer[t] <= 8'h00;
        read_gray[t] <= 8'h00;
      end else begin
        if (issue && issue_track == t) begin
          read_pointer[t] <= read_pointer[t] + 8'd1;
        end
        read_gray[t] <= read_pointer[t] ^ (read_pointer[t] >> 1);
      end
    end

    assign read_pointer_gray[t] = read_gray[t];

    // words of a track stop 3 edges after its ready is seen low
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready_low_edges[t] <= 3'd0;
      end else begin
        if (eb_ready[t]) begin
          ready_low_edges[t] <= 3'd0;
        end else if (ready_low_edges[t] != 3'd4) begin
          ready_low_edges[t] <= ready_low_edges[t] + 3'd1;
        end
        assert (!(eb_valid && eb_track == t && ready_low_edges[t] == 3'd4));
      end
    end
  end

  // issue, alternating when both tracks may be read
  assign issue = !clear && available != 2'b00;
  assign issue_track = (available == 2'b11) ? !last_track : available[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= 8'h00;
      last_track <= 1'b0;
    end else begin
      read_enable <= issue;
      if (issue) begin
        read_address <= {issue_track, read_pointer[issue_track][6:0]};
        last_track <= issue_track;
      end
    end
  end

  // fetch and output, with the read data straight into eb_word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_track <= 1'b0;
      eb_valid <= 1'b0;
      eb_track <= 1'b0;
      eb_word <= 31'h0;
      eb_restart <= 1'b0;
    end else begin
      fetch_valid <= read_enable && !clear;
      fetch_track <= read_address[7];
      eb_valid <= fetch_valid && !clear;
      eb_track <= fetch_track;
      eb_word <= read_data[30:0];
      // the flag is a control output, so it is qualified; the memory is unwritten after power-on
      eb_restart <= fetch_valid && read_data[31];
    end
  end

endmodule
