// behavioural model that replaces the partition in the top's unit bench, reading as fast as the
// transfer rule allows, so three words still arrive after eb_ready falls
module rch_pair #(
  parameter int OWN_TAPS = 5
) (
  input  logic        smp_clk,
  input  logic        smp_clk_stable,
  input  logic [23:0] smp_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_clear,
  output logic [30:0] eb_word,
  output logic        eb_restart,
  output logic        eb_track,
  output logic        eb_valid,
  input  logic [1:0]  eb_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  input  logic [1:0]  grp_id,
  input  logic        por_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  import rch_top_unit_pkg::*;

  localparam int STOPPED = 0;
  localparam int SKEW = 1;
  localparam int PREAMBLE = 2;
  localparam int FRAME = 3;

  assign scan_out = '0;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out <= 8'h00;
    end else begin
      ring_out <= ring_in;
    end
  end

  // sample side: bit_rate bits per 100,000 cycles, packed into 31-bit words of a 128-word buffer per track
  bit [31:0]   buffer [2][$];
  int          accumulator;
  int          mode [2];
  int          position [2];
  int          frame [2];
  bit [2143:0] frame_bits [2];
  bit [30:0]   pack [2];
  int          pack_count [2];
  bit          restart_pending [2];
  bit          overflow_pending [2];
  int          word_frame [2];
  int          word_next_mark [2];
  bit          running;
  int          reset_gap;
  int          next_frame;
  int          group;

  assign group = int'(grp_id);

  function automatic int skew_length();
    return skew_bits[group] < 0 ? -skew_bits[group] : skew_bits[group];
  endfunction

  // a negative skew delays track A, a positive one track B
  task automatic start_stream(int track);
    if ((track == 1 && skew_bits[group] > 0) || (track == 0 && skew_bits[group] < 0)) begin
      mode[track] = SKEW;
    end else begin
      mode[track] = PREAMBLE;
    end
    position[track] = 0;
    pack_count[track] = 0;
    restart_pending[track] = 1;
  endtask

  function automatic bit next_bit(int track);
    bit value;
    int errors;
    case (mode[track])
      SKEW: begin
        value = filler_bit(2048 - skew_length() + position[track]);
        position[track]++;
        if (position[track] >= skew_length()) begin
          mode[track] = PREAMBLE;
          position[track] = 0;
        end
      end
      PREAMBLE: begin
        value = (position[track] % 4) < 2;
        position[track]++;
        if (position[track] == 512) begin
          mode[track] = FRAME;
          position[track] = 0;
          frame[track] = next_frame;
        end
      end
      default: begin
        if (position[track] == 0) begin
          errors = mark_errors_next[group][track];
          mark_errors_next[group][track] = 0;
          if (errors == 0 && mark_errors_max[group] > 0) begin
            errors = $urandom % (mark_errors_max[group] + 1);
          end
          if (frame[track] < 1024 && mark_missed[group][track][frame[track]]) begin
            errors = 4 + frame[track] % 3;
          end
          make_frame(group, track, frame[track], errors, frame_bits[track]);
        end
        value = frame_bits[track][position[track]];
        position[track]++;
        if (position[track] == 2144) begin
          position[track] = 0;
          frame[track]++;
        end
      end
    endcase
    return value;
  endfunction

  // a restart inside the data keeps both tracks where the tape has moved them, so their skew stays
  task automatic resume_stream(int track);
    bit skipped;
    repeat (resume_gap_bits[group]) skipped = next_bit(track);
    pack_count[track] = 0;
    restart_pending[track] = 1;
  endtask

  // a sample soft reset closes the gate for 8 cycles and clears the channel's 33 bits in flight, so the
  // tape moves on by 41 bits before the next word, which carries the restart mark; one that comes while
  // the group is stopped is absorbed
  localparam int RESET_GAP_CYCLES = 41;

  // a stop discards the partial words, and the tape has moved on three frames at the restart
  always @(posedge smp_clk or negedge por_n) begin
    bit skipped;
    if (!por_n) begin
      running = 0;
      reset_gap = 0;
      accumulator = 0;
      next_frame = 1;
      for (int track = 0; track < 2; track++) begin
        buffer[track].delete();
        mode[track] = STOPPED;
        overflow_pending[track] = 0;
      end
    end else if (!smp_clk_stable) begin
      if (running) begin
        next_frame = frame[0] + 3;
      end
      running = 0;
      sample_reset[group] = 0;
    end else begin
      if (!running) begin
        running = 1;
        reset_gap = 0;
        if (resume_in_data[group] && mode[0] != STOPPED && mode[1] != STOPPED) begin
          resume_stream(0);
          resume_stream(1);
        end else begin
          start_stream(0);
          start_stream(1);
          first_frame_after_restart[group] = next_frame;
        end
      end

      // sample soft reset
      if (sample_reset[group]) begin
        sample_reset[group] = 0;
        reset_gap = RESET_GAP_CYCLES;
        for (int track = 0; track < 2; track++) begin
          pack_count[track] = 0;
          restart_pending[track] = 1;
        end
      end

      accumulator += bit_rate[group];
      if (accumulator >= 100000 && reset_gap > 0) begin
        accumulator -= 100000;
        skipped = next_bit(0);
        skipped = next_bit(1);
      end else if (accumulator >= 100000) begin
        accumulator -= 100000;
        for (int track = 0; track < 2; track++) begin
          if (pack_count[track] == 0) begin
            word_frame[track] = mode[track] == FRAME ? frame[track] : next_frame - 1;
            word_next_mark[track] = mode[track] != FRAME ? next_frame
                                    : frame[track] + (position[track] > 0 ? 1 : 0);
          end
          pack[track][pack_count[track]] = next_bit(track);
          pack_count[track]++;
          if (pack_count[track] == 31) begin
            pack_count[track] = 0;
            if (buffer[track].size() >= 128) begin
              if (!overflow_pending[track]) begin
                gap_frame[group][track] = word_frame[track];
              end
              overflow_pending[track] = 1;
              overflows[group]++;
              track_overflows[group][track]++;
            end else begin
              if (restart_pending[track] || overflow_pending[track]) begin
                restart_words[group][track]++;
                resume_frame[group][track] = word_next_mark[track];
              end
              buffer[track].push_back({restart_pending[track] | overflow_pending[track], pack[track]});
              restart_pending[track] = 0;
              overflow_pending[track] = 0;
            end
          end
        end
      end
      if (reset_gap > 0) begin
        reset_gap--;
      end
    end
    for (int track = 0; track < 2; track++) begin
      in_frames[group][track] = mode[track] == FRAME;
      tape_frame[group][track] = mode[track] == FRAME ? frame[track] : next_frame - 1;
      tape_position[group][track] = position[track];
      buffered_bits[group][track] = buffer[track].size() * 31 + pack_count[track];
    end
  end

  // core side: entry registers, issue, two stages and the output register
  logic [1:0] ready_entry;
  logic       clear_entry;
  bit [31:0]  stage_word [2];
  bit         stage_track [2];
  bit         stage_valid [2];
  bit         last_track;

  always @(posedge core_clk or negedge core_rst_n) begin
    bit [1:0] candidate;
    int       track;
    if (!core_rst_n) begin
      ready_entry <= '0;
      clear_entry <= 1'b0;
      stage_valid[0] <= 0;
      stage_valid[1] <= 0;
      eb_valid <= 1'b0;
      eb_word <= '0;
      eb_restart <= 1'b0;
      eb_track <= 1'b0;
      last_track = 1;
    end else begin
      ready_entry <= eb_ready;
      clear_entry <= core_clear;
      eb_valid <= stage_valid[1] && !clear_entry;
      eb_word <= stage_word[1][30:0];
      eb_restart <= stage_word[1][31];
      eb_track <= stage_track[1];
      stage_valid[1] <= stage_valid[0] && !clear_entry;
      stage_word[1] <= stage_word[0];
      stage_track[1] <= stage_track[0];
      candidate[0] = ready_entry[0] && buffer[0].size() > 0;
      candidate[1] = ready_entry[1] && buffer[1].size() > 0;
      if (clear_entry || candidate == 2'b00) begin
        stage_valid[0] <= 0;
      end else begin
        track = candidate == 2'b11 ? int'(!last_track) : (candidate[1] ? 1 : 0);
        last_track = track[0];
        stage_valid[0] <= 1;
        stage_word[0] <= buffer[track].pop_front();
        stage_track[0] <= track[0];
      end
    end
  end

endmodule
