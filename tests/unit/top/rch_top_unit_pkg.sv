package rch_top_unit_pkg;

  localparam bit [31:0] MARK = 32'h1ACFFC1D;

  // settings of each group, changed by the bench while it runs
  int skew_bits [4];
  int mark_errors_max [4];
  int mark_errors_next [4][2];

  // marks beyond any tolerance, one bit per frame of each track
  bit [63:0] mark_missed [4][2];

  // a restart resumes inside the data, the tape having moved on by this many bits
  bit resume_in_data [4];
  int resume_gap_bits [4];

  // what the partition models report
  int first_frame_after_restart [4];
  int overflows [4];

  // each track's place on the tape: frame, and bit within it once the frames have begun
  bit in_frames [4][2];
  int tape_frame [4][2];
  int tape_position [4][2];

  // frame number in bits 31:20, so the bench can tell which frame pair it receives
  function automatic bit [31:0] user_word(int group, int track, int frame, int block);
    bit [31:0] mix;
    mix = (frame * 32'd2654435761) ^ (block * 32'd40503) ^ (group * 32'd7919 + track * 32'd104729);
    return {frame[11:0], group[1:0], track[0], block[5:0], mix[10:0]};
  endfunction

  function automatic bit [31:0] expected_word(int group, int frame, int index);
    return user_word(group, index % 2, frame, (17 * (index / 2)) % 64);
  endfunction

  // errors flip distinct mark bits, 11 apart
  function automatic void make_frame(int group, int track, int frame, int errors, output bit [2143:0] frame_bits);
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

endpackage
