package rch_top_unit_pkg;

  localparam bit [31:0] MARK = 32'h1ACFFC1D;

  // a track in search takes any window within SYNC_TOL of the mark, so every window of the model's bits,
  // apart from the marks, is kept more than NEAR_MARK bits away from it
  localparam int NEAR_MARK = 4;

  // settings of each group, changed by the bench while it runs
  int skew_bits [4];
  int mark_errors_max [4];
  int mark_errors_next [4][2];

  // bits per 100,000 sample cycles
  int bit_rate [4] = '{98000, 98000, 98000, 98000};

  // marks beyond any tolerance, one bit per frame of each track
  bit [1023:0] mark_missed [4][2];

  // a restart resumes inside the data, the tape having moved on by this many bits
  bit resume_in_data [4];
  int resume_gap_bits [4];

  // a sample soft reset (COMMAND = 0x01) that has reached the group, taken at its next sample edge
  bit sample_reset [4];

  // what the partition models report
  int first_frame_after_restart [4];
  int overflows [4];
  int track_overflows [4][2];
  int buffered_bits [4][2];

  // per track, the frame in which the first word dropped by the last overflow began, and the first frame
  // whose whole mark follows the last word stored with the restart mark
  int gap_frame [4][2];
  int restart_words [4][2];
  int resume_frame [4][2];

  // each track's place on the tape: frame, and bit within it once the frames have begun
  bit in_frames [4][2];
  int tape_frame [4][2];
  int tape_position [4][2];

  // salt of the words of each frame, raised until the frame holds no window near the mark
  int word_salt [4][2][4096];

  // random bits ahead of the preamble of a delayed track, the last skew bits of the filler
  bit [2047:0] skew_filler;
  bit          skew_filler_ready;

  // frame number in bits 31:20, so the bench can tell which frame pair it receives
  function automatic bit [31:0] user_word(int group, int track, int frame, int block);
    bit [31:0] mix;
    mix = (frame * 32'd2654435761) ^ (block * 32'd40503) ^ (group * 32'd7919 + track * 32'd104729)
          ^ (word_salt[group][track][frame % 4096] * 32'd2246822519);
    return {frame[11:0], group[1:0], track[0], block[5:0], mix[10:0]};
  endfunction

  function automatic bit [31:0] expected_word(int group, int frame, int index);
    return user_word(group, index % 2, frame, (17 * (index / 2)) % 64);
  endfunction

  // errors flip distinct mark bits, 11 apart
  function automatic void salted_frame(int group, int track, int frame, int errors, output bit [2143:0] frame_bits);
    bit [15:0] lfsr;
    bit [31:0] mark;
    bit [31:0] word;
    bit        scrambled;
    int        n;
    mark = MARK;
    for (int e = 0; e < errors; e++) begin
      mark[(e * 11 + frame) % 32] ^= 1'b1;
    end
    n = 0;
    for (int i = 31; i >= 0; i--) begin
      frame_bits[n] = mark[i];
      n++;
    end
    lfsr = 16'hACE1;
    for (int block = 0; block < 64; block++) begin
      word = user_word(group, track, frame, block);
      for (int i = 31; i >= 0; i--) begin
        scrambled = word[i] ^ lfsr[15];
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[14] ^ lfsr[12] ^ lfsr[3]};
        frame_bits[n] = scrambled;
        n++;
        if (i == 16) begin
          frame_bits[n] = !scrambled;
          n++;
        end
      end
    end
  endfunction

  // windows from bit 1 of the frame to the one that ends in the next mark's bit 30
  function automatic bit near_mark(bit [2143:0] frame_bits);
    bit [31:0] window;
    for (int n = 0; n < 2175; n++) begin
      window = {window[30:0], n < 2144 ? frame_bits[n] : MARK[31 - (n - 2144)]};
      if (n >= 32 && $countones(window ^ MARK) <= NEAR_MARK) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void make_frame(int group, int track, int frame, int errors, output bit [2143:0] frame_bits);
    word_salt[group][track][frame % 4096] = 0;
    salted_frame(group, track, frame, errors, frame_bits);
    while (near_mark(frame_bits)) begin
      word_salt[group][track][frame % 4096]++;
      salted_frame(group, track, frame, errors, frame_bits);
    end
  endfunction

  // the filler and the first 31 bits of the preamble hold no window near the mark
  function automatic bit filler_bit(int index);
    bit [31:0] window;
    bit        near;
    while (!skew_filler_ready) begin
      for (int i = 0; i < 2048; i++) begin
        skew_filler[i] = ($urandom % 2) == 1;
      end
      near = 0;
      for (int n = 0; n < 2079; n++) begin
        window = {window[30:0], n < 2048 ? skew_filler[n] : (n - 2048) % 4 < 2};
        near |= n >= 31 && $countones(window ^ MARK) <= NEAR_MARK;
      end
      skew_filler_ready = !near;
    end
    return skew_filler[index];
  endfunction

endpackage
