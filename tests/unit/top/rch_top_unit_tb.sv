`timescale 1ns/1ps

module rch_top_unit_tb;

  import rch_top_unit_pkg::*;

  logic        sample_clk [4];
  logic [3:0]  sample_clk_stable;
  logic        core_clk;
  logic        ring_clk;
  logic [31:0] fmt_data;
  logic [1:0]  fmt_group;
  logic        fmt_last;
  logic        fmt_valid;
  logic        fmt_ready;
  logic [7:0]  ring_in;
  logic [7:0]  ring_out;
  logic        por_n;
  logic [18:0] scan_out;

  string test;
  int    cycle;
  int    failures;
  int    watchdog_us = 2000;

  rch_top dut (
    .s0_clk(sample_clk[0]),
    .s0_clk_stable(sample_clk_stable[0]),
    .s0_data(24'h0),
    .s1_clk(sample_clk[1]),
    .s1_clk_stable(sample_clk_stable[1]),
    .s1_data(24'h0),
    .s2_clk(sample_clk[2]),
    .s2_clk_stable(sample_clk_stable[2]),
    .s2_data(24'h0),
    .s3_clk(sample_clk[3]),
    .s3_clk_stable(sample_clk_stable[3]),
    .s3_data(24'h0),
    .core_clk(core_clk),
    .fmt_data(fmt_data),
    .fmt_group(fmt_group),
    .fmt_last(fmt_last),
    .fmt_valid(fmt_valid),
    .fmt_ready(fmt_ready),
    .ring_clk(ring_clk),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .por_n(por_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(19'h0),
    .scan_out(scan_out)
  );

  // clocks, the sample clocks slightly apart; the core clock stops low while core_run is 0
  bit core_run = 1;

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 7.5;
    end
    core_clk = 0;
    forever begin
      #(period / 2);
      if (core_run || core_clk) begin
        core_clk = !core_clk;
      end
    end
  end

  initial begin
    ring_clk = 0;
    forever #20 ring_clk = !ring_clk;
  end

  for (genvar g = 0; g < 4; g++) begin : g_sample_clock
    initial begin
      real period;
      real half_period;
      if (!$value$plusargs("period_ns=%f", period)) begin
        period = 7.5;
      end
      half_period = period / 2 - 0.006 + 0.004 * g;
      sample_clk[g] = 0;
      #(1.1 * g);
      forever #(half_period) sample_clk[g] = !sample_clk[g];
    end
  end

  task automatic fail(string message);
    $display("BENCH FAIL %0t %s", $time, message);
    failures++;
  endtask

  always @(posedge core_clk) begin
    cycle++;
  end

  // formatter stream: handshake, pairing, codeword order and frame order
  int        pair_word;
  int        pair_group;
  int        pair_frame;
  int        last_frame [4];
  int        pairs [4];
  int        first_last_cycle [4];
  int        last_last_cycle [4];
  bit        contiguous [4];
  bit        waiting;
  bit [34:0] waiting_value;
  bit        watch_restart [4];
  int        first_after_restart [4];
  bit        pair_wrong;

  always @(posedge core_clk) begin
    if (waiting && !dut.core_clear[4] && !(fmt_valid && {fmt_last, fmt_group, fmt_data} == waiting_value)) begin
      fail("fmt_valid fell or the word changed without a transfer");
    end
    waiting = fmt_valid && !fmt_ready;
    waiting_value = {fmt_last, fmt_group, fmt_data};
    if (dut.core_clear[4]) begin
      pair_word = 0;
      pair_wrong = 0;
    end
    if (fmt_valid && fmt_ready) begin
      if (pair_word == 0) begin
        pair_group = fmt_group;
        pair_frame = int'(fmt_data[31:20]);
      end else if (fmt_group != 2'(pair_group)) begin
        fail("frame pairs interleaved");
      end
      // first wrong word of a pair only
      if (fmt_data != expected_word(pair_group, pair_frame, pair_word) && !pair_wrong) begin
        pair_wrong = 1;
        fail($sformatf("group %0d frame %0d word %0d is %h, expected %h", pair_group, pair_frame, pair_word,
                       fmt_data, expected_word(pair_group, pair_frame, pair_word)));
      end
      if (fmt_last != (pair_word == 127)) begin
        fail("fmt_last misplaced");
      end
      pair_word++;
      if (pair_word == 128) begin
        pair_word = 0;
        pair_wrong = 0;
        if (pairs[pair_group] > 0 && pair_frame <= last_frame[pair_group]) begin
          fail($sformatf("group %0d sent frame %0d after %0d", pair_group, pair_frame, last_frame[pair_group]));
        end
        if (contiguous[pair_group] && pairs[pair_group] > 0 && pair_frame != last_frame[pair_group] + 1) begin
          fail($sformatf("group %0d sent frame %0d after %0d", pair_group, pair_frame, last_frame[pair_group]));
        end
        if (watch_restart[pair_group] && pair_frame >= first_frame_after_restart[pair_group]) begin
          watch_restart[pair_group] = 0;
          first_after_restart[pair_group] = pair_frame;
        end
        if (pairs[pair_group] == 0) begin
          first_last_cycle[pair_group] = cycle;
        end
        last_last_cycle[pair_group] = cycle;
        last_frame[pair_group] = pair_frame;
        pairs[pair_group]++;
      end
    end
  end

  // frame pairs from the ports alone: the 128 transfers that end with fmt_last, and each half named by
  // the frames that its own words carry
  bit [31:0] taken_word [$];
  bit [1:0]  taken_group [$];
  bit        whole [4][1024];
  int        latest_whole [4] = '{-1, -1, -1, -1};
  int        mixed_pairs;
  int        mixed_group [4];

  function automatic string frame_list(int frames [$]);
    string text;
    text = "";
    foreach (frames[i]) begin
      text = {text, i == 0 ? "" : " and ", $sformatf("%0d", frames[i])};
    end
    return frames.size() == 0 ? "none" : text;
  endfunction

  task automatic check_pair();
    int        first;
    int        group;
    int        frames [2][$];
    int        strays [2];
    int        distinct [$];
    bit [31:0] word;
    int        frame;
    bit        known;
    first = taken_word.size() - 128;
    if (first < 0) begin
      fail($sformatf("frame pair of %0d words", taken_word.size()));
      return;
    end
    group = taken_group[first + 127];
    for (int j = 0; j < 128; j++) begin
      if (taken_group[first + j] != 2'(group)) begin
        fail($sformatf("group %0d frame pair holds a word of group %0d", group, taken_group[first + j]));
        return;
      end
    end

    for (int j = 0; j < 128; j++) begin
      word = taken_word[first + j];
      frame = int'(word[31:20]);
      if (word != user_word(group, j % 2, frame, (17 * (j / 2)) % 64)) begin
        strays[j % 2]++;
        continue;
      end
      known = 0;
      foreach (frames[j % 2][i]) begin
        known |= frames[j % 2][i] == frame;
      end
      if (!known) begin
        frames[j % 2].push_back(frame);
      end
      known = 0;
      foreach (distinct[i]) begin
        known |= distinct[i] == frame;
      end
      if (!known) begin
        distinct.push_back(frame);
      end
    end

    if (distinct.size() == 1 && strays[0] == 0 && strays[1] == 0) begin
      if (distinct[0] < 1024) begin
        whole[group][distinct[0]] = 1;
      end
      if (distinct[0] > latest_whole[group]) begin
        latest_whole[group] = distinct[0];
      end
      return;
    end
    if (distinct.size() > 1) begin
      mixed_pairs++;
      mixed_group[group]++;
      fail($sformatf("group %0d sent a frame pair of two frames: track A frame %s, track B frame %s, %0d stray words",
                     group, frame_list(frames[0]), frame_list(frames[1]), strays[0] + strays[1]));
    end else begin
      fail($sformatf("group %0d sent a frame pair with %0d stray words: track A frame %s, track B frame %s",
                     group, strays[0] + strays[1], frame_list(frames[0]), frame_list(frames[1])));
    end
  endtask

  always @(posedge core_clk) begin
    if (fmt_valid && fmt_ready) begin
      taken_word.push_back(fmt_data);
      taken_group.push_back(fmt_group);
      if (fmt_last) begin
        check_pair();
        taken_word.delete();
        taken_group.delete();
      end
    end
  end

  // the input buffers never take more than five words
  `define CHECK_BUFFER(path) \
    always @(posedge core_clk) begin \
      if (path.count == 3'd5 && path.word_valid && !path.pop) fail(`"path overflows`"); \
    end

  `CHECK_BUFFER(dut.u_group0.u_buffer_a)
  `CHECK_BUFFER(dut.u_group0.u_buffer_b)
  `CHECK_BUFFER(dut.u_group1.u_buffer_a)
  `CHECK_BUFFER(dut.u_group1.u_buffer_b)
  `CHECK_BUFFER(dut.u_group2.u_buffer_a)
  `CHECK_BUFFER(dut.u_group2.u_buffer_b)
  `CHECK_BUFFER(dut.u_group3.u_buffer_a)
  `CHECK_BUFFER(dut.u_group3.u_buffer_b)

  // restart words as each aligner takes them, and how far the track's next word at the head moves its
  // place, which is the error of the place that the restart word was given
  string align_notes [4][2];
  bit    head_pending [4][2];

  task automatic note_align(int group, int track, bit head_restart, bit popped, bit from_full, bit referenced,
                            bit placed, bit at_head, logic [13:0] anchor, logic [13:0] behind);
    string how;
    if (head_restart || popped) begin
      how = head_restart ? "at the head" : from_full ? "from the full buffer" : referenced ? "from the partner's"
            : placed ? "on its own place" : "unplaced";
      align_notes[group][track] = {align_notes[group][track], $sformatf(", restart word placed %s at %t", how,
                                                                         $realtime)};
      head_pending[group][track] = !head_restart;
    end else if (at_head && head_pending[group][track]) begin
      align_notes[group][track] = {align_notes[group][track], $sformatf(", at the head at %t moved by %0d bits",
                                                                         $realtime, $signed(anchor - behind))};
      head_pending[group][track] = 0;
    end
  endtask

  `define WATCH_ALIGN(group, path) \
    always @(posedge core_clk) begin \
      for (int t = 0; t < 2; t++) begin \
        note_align(group, t, path.head_restart[t], path.popped[t], path.popped_placed[t], path.referenced[t], \
                   path.placed[t], path.at_head[t], path.anchor[t], path.behind[t]); \
      end \
    end

  `WATCH_ALIGN(0, dut.u_group0.u_align)
  `WATCH_ALIGN(1, dut.u_group1.u_align)
  `WATCH_ALIGN(2, dut.u_group2.u_align)
  `WATCH_ALIGN(3, dut.u_group3.u_align)

  // grants go round robin over the groups with a complete frame pair
  int       grants;
  bit       was_busy;
  bit [1:0] served;
  bit [3:0] ready_before;

  always @(posedge core_clk) begin
    bit [1:0] expected_group;
    bit       hit;
    if (dut.u_arbiter.busy && !was_busy) begin
      hit = 0;
      for (int k = 1; k <= 4; k++) begin
        if (!hit && ready_before[2'(served + 2'(k))]) begin
          expected_group = 2'(served + 2'(k));
          hit = 1;
        end
      end
      if (!hit || dut.u_arbiter.grant != expected_group) begin
        fail("grant out of round robin order");
      end
      grants++;
    end
    if (dut.u_arbiter.read_done != 4'b0000) begin
      served = dut.u_arbiter.grant;
    end
    if (dut.core_clear[4]) begin
      served = 2'd3;
    end
    was_busy = dut.u_arbiter.busy;
    ready_before = dut.frame_ready;
  end

  // a de-interleave write and read request in one cycle
  int contention;

  always @(posedge core_clk) begin
    if (dut.u_group1.u_deinterleave.write_now && dut.u_group1.u_deinterleave.read_request) begin
      contention++;
    end
  end

  // core soft reset pulses
  int clear_cycles;
  int clear_pulses;
  bit clear_before;

  always @(posedge core_clk) begin
    if (dut.core_clear[0]) begin
      clear_cycles++;
    end
    if (dut.core_clear[0] && !clear_before) begin
      clear_pulses++;
    end
    clear_before = dut.core_clear[0];
  end

  // ring packets, bytes driven at the falling edge
  bit [7:0] reply [4];
  int       reply_count;

  always @(posedge ring_clk) begin
    if (reply_count == 0 && ring_out[7]) begin
      reply[0] = ring_out;
      reply_count = 1;
    end else if (reply_count > 0 && reply_count < 4) begin
      reply[reply_count] = ring_out;
      reply_count++;
    end
  end

  task automatic ring_access(bit write, int node, bit [7:0] address, bit [7:0] data,
                             output bit [7:0] value, output bit [7:0] status);
    bit [7:0] packet [4];
    packet[0] = {1'b1, write, 3'(node), 3'b000};
    packet[1] = address;
    packet[2] = write ? data : 8'h00;
    packet[3] = 8'h00;
    reply_count = 0;
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_in = packet[i];
    end
    @(negedge ring_clk);
    ring_in = 8'h00;
    while (reply_count < 4) begin
      @(negedge ring_clk);
    end
    value = reply[2];
    status = reply[3];
  endtask

  task automatic ring_check(bit write, bit [7:0] address, bit [7:0] data, bit [7:0] expected_value,
                            bit [7:0] expected_status);
    bit [7:0] value;
    bit [7:0] status;
    ring_access(write, 4, address, data, value, status);
    if (status != expected_status || (!write && value != expected_value)) begin
      fail($sformatf("ring %s of 0x%02h returned %02h with status %02h", write ? "write" : "read", address,
                     value, status));
    end
  endtask

  task automatic run_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic stop_group(int group, int cycles);
    @(negedge sample_clk[group]);
    sample_clk_stable[group] = 0;
    repeat (cycles) @(negedge sample_clk[group]);
    sample_clk_stable[group] = 1;
    watch_restart[group] = 1;
  endtask

  task automatic pulse_core_reset_request();
    @(negedge core_clk);
    force dut.u_core_reset.request = 1'b1;
    @(negedge core_clk);
    release dut.u_core_reset.request;
  endtask

  task automatic expect_pairs(int group, int minimum);
    if (pairs[group] < minimum) begin
      fail($sformatf("group %0d sent %0d frame pairs", group, pairs[group]));
    end
  endtask

  // frame pairs that must arrive: from the second mark after each start of a group up to the last pair
  // that both tracks completed before its next stop, apart from pairs whose mark was missed
  int required_from [4][$];
  int required_to [4][$];

  function automatic int last_complete(int group);
    int last;
    last = 1 << 30;
    for (int t = 0; t < 2; t++) begin
      int complete;
      complete = tape_frame[group][t] - (tape_position[group][t] >= 40 ? 1 : 2);
      if (!in_frames[group][t]) begin
        complete = 0;
      end
      if (complete < last) begin
        last = complete;
      end
    end
    return last;
  endfunction

  // marks are counted on the track that is behind on the tape, or on both when neither is
  function automatic int second_mark(int group);
    int second;
    second = 0;
    for (int t = 0; t < 2; t++) begin
      int first;
      first = tape_frame[group][t] + (tape_position[group][t] > 0 ? 1 : 0);
      if ((skew_bits[group] == 0 || (skew_bits[group] > 0) == (t == 1)) && first + 1 > second) begin
        second = first + 1;
      end
    end
    return second;
  endfunction

  function automatic bit mark_lost(int group, int frame);
    return frame < 1024 && (mark_missed[group][0][frame] || mark_missed[group][1][frame]);
  endfunction

  // a stop of a group that restores its slot and resumes inside the data, with track A at bit target of a
  // frame at least one frame further on the tape
  task automatic stop_resume(int group, int cycles, int target);
    @(negedge sample_clk[group]);
    required_to[group].push_back(last_complete(group));
    sample_clk_stable[group] = 0;
    repeat (cycles) @(negedge sample_clk[group]);
    resume_gap_bits[group] = 2144 + (target - tape_position[group][0] + 2144) % 2144;
    sample_clk_stable[group] = 1;
    repeat (2) @(negedge sample_clk[group]);
    required_from[group].push_back(second_mark(group));
    $display("group %0d resumed at frame %0d bit %0d and frame %0d bit %0d, every frame pair from %0d required",
             group, tape_frame[group][0], tape_position[group][0], tape_frame[group][1], tape_position[group][1],
             required_from[group][$]);
  endtask

  task automatic stops_in_data(int group, int targets [$]);
    foreach (targets[i]) begin
      run_cycles(8000 + 1000 * ((i + group) % 4));
      stop_resume(group, 200 + 100 * group, targets[i]);
    end
  endtask

  // restarts in a hold: a stop that restores a slot, a stop onto the initial values, a sample soft reset,
  // which lets the tape move on without a stop, or a stop that lasts until the release and then starts
  // on a preamble, which keeps the group's buffers empty
  localparam int RESTORE = 0;
  localparam int INITIAL_VALUES = 1;
  localparam int SOFT_RESET = 2;
  localparam int PARKED = 3;

  string restart_names [4] = '{"stop with restore", "stop onto the initial values", "sample soft reset",
                               "stop through the hold"};
  bit    hold_released;
  bit    restart_stored [4];
  int    restart_behind [4][2];

  // the restart comes once both elastic buffers of the group hold the bits given, or at the release; a
  // restore and a start on a preamble require the pairs from the second mark after the clock returns, the
  // others from the third
  task automatic restart_in_hold(int group, int kind, int bits, int cycles, int target);
    int words [2];
    int waited;
    while (kind != PARKED && !hold_released
           && (buffered_bits[group][0] < bits || buffered_bits[group][1] < bits)) begin
      @(negedge core_clk);
    end

    @(negedge sample_clk[group]);
    words = restart_words[group];
    required_to[group].push_back(last_complete(group));
    if (kind == PARKED) begin
      sample_clk_stable[group] = 0;
      restart_stored[group] = 1;
      wait (hold_released);
      @(negedge sample_clk[group]);
      sample_clk_stable[group] = 1;
      repeat (2) @(negedge sample_clk[group]);
      required_from[group].push_back(first_frame_after_restart[group] + 1);
    end else if (kind == SOFT_RESET) begin
      required_from[group].push_back(second_mark(group) + 1);
      sample_reset[group] = 1;
    end else begin
      sample_clk_stable[group] = 0;
      repeat (cycles) @(negedge sample_clk[group]);
      resume_in_data[group] = 1;
      resume_gap_bits[group] = 2144 + (target - tape_position[group][0] + 2144) % 2144;
      sample_clk_stable[group] = 1;
      repeat (2) @(negedge sample_clk[group]);
      resume_in_data[group] = 0;
      required_from[group].push_back(second_mark(group) + (kind == INITIAL_VALUES ? 1 : 0));
    end
    $display("%0t group %0d, skew %0d: %s%s at frame %0d bit %0d of track A, every frame pair from %0d required",
             $time, group, skew_bits[group], restart_names[kind],
             kind == RESTORE || kind == INITIAL_VALUES ? $sformatf(" of %0d cycles", cycles) : "",
             tape_frame[group][0], tape_position[group][0], required_from[group][$]);

    // whole words ahead of each restart word
    waited = 0;
    while ((restart_words[group][0] == words[0] || restart_words[group][1] == words[1]) && waited < 20000) begin
      for (int t = 0; t < 2; t++) begin
        if (restart_words[group][t] == words[t]) begin
          restart_behind[group][t] = buffered_bits[group][t] / 31 * 31;
        end
      end
      @(negedge sample_clk[group]);
      waited++;
    end
    if (waited == 20000) begin
      fail($sformatf("group %0d stored no restart word", group));
    end
    restart_stored[group] = 1;
  endtask

  // a restart in the hold, if any, and then the hold until both elastic buffers of the group drop words
  realtime dropped_at [4][2];

  task automatic restart_then_overflow(int group, int kind, int bits, int cycles, int target);
    int counts [2];
    int waited;
    bit seen [2];
    if (kind >= 0) begin
      restart_in_hold(group, kind, bits, cycles, target);
    end
    counts = track_overflows[group];
    seen = '{0, 0};
    waited = 0;
    while (!(seen[0] && seen[1]) && waited < 60000) begin
      @(negedge core_clk);
      waited++;
      for (int t = 0; t < 2; t++) begin
        if (!seen[t] && track_overflows[group][t] != counts[t]) begin
          dropped_at[group][t] = $realtime;
          seen[t] = 1;
        end
      end
    end
    if (waited == 60000) begin
      fail($sformatf("group %0d did not overflow on both tracks", group));
    end
  endtask

  function automatic string lost_pairs(int group, int from, int to);
    string lost;
    lost = "";
    for (int k = from; k <= to; k++) begin
      if (!mark_lost(group, k) && (k >= 1024 || !whole[group][k])) begin
        lost = {lost, $sformatf(" %0d", k)};
      end
    end
    return lost;
  endfunction

  task automatic check_required();
    for (int g = 0; g < 4; g++) begin
      required_to[g].push_back(last_complete(g));
    end
    run_cycles(3000);
    for (int g = 0; g < 4; g++) begin
      string lost;
      int    count;
      lost = "";
      count = 0;
      if (required_from[g].size() != required_to[g].size()) begin
        fail($sformatf("group %0d: %0d starts and %0d ends", g, required_from[g].size(), required_to[g].size()));
      end
      for (int i = 0; i < required_from[g].size() && i < required_to[g].size(); i++) begin
        for (int k = required_from[g][i]; k <= required_to[g][i]; k++) begin
          if (!mark_lost(g, k) && (k >= 1024 || !whole[g][k])) begin
            lost = {lost, $sformatf(" %0d", k)};
            count++;
          end
        end
      end
      $display("group %0d, skew %0d: frame pairs %s required, lost%s", g, skew_bits[g],
               required_ranges(g), count == 0 ? " none" : lost);
      if (count != 0) begin
        fail($sformatf("group %0d lost %0d required frame pairs", g, count));
      end
    end
  endtask

  function automatic string required_ranges(int group);
    string text;
    text = "";
    for (int i = 0; i < required_from[group].size() && i < required_to[group].size(); i++) begin
      text = {text, i == 0 ? "" : ", ", $sformatf("%0d to %0d", required_from[group][i], required_to[group][i])};
    end
    return text;
  endfunction

  // a start of a group with a new skew and bit rate, after a stop unless it is the start after por_n;
  // every frame pair from its second mark is required
  task automatic start_group(int group, int skew, int rate, bit power_on, output int first);
    if (!power_on) begin
      @(negedge sample_clk[group]);
      required_to[group].push_back(last_complete(group));
      sample_clk_stable[group] = 0;
      repeat (300) @(negedge sample_clk[group]);
    end
    skew_bits[group] = skew;
    bit_rate[group] = rate;
    sample_clk_stable[group] = 1;
    repeat (2) @(negedge sample_clk[group]);
    first = first_frame_after_restart[group];
    required_from[group].push_back(first + 1);
  endtask

  // a mark must be planned before the model writes its frame
  task automatic miss_mark(int group, int track, int frame);
    if (in_frames[group][track] && tape_frame[group][track] >= frame) begin
      fail($sformatf("group %0d track %0d: mark of frame %0d planned after it was written", group, track, frame));
    end
    mark_missed[group][track][frame] = 1;
  endtask

  task automatic wait_tape(int group, int frame, int position);
    int waited;
    waited = 0;
    forever begin
      bit reached;
      reached = 1;
      for (int t = 0; t < 2; t++) begin
        reached &= in_frames[group][t] && (tape_frame[group][t] > frame
                                           || (tape_frame[group][t] == frame && tape_position[group][t] >= position));
      end
      if (reached) begin
        return;
      end
      if (waited == 200000) begin
        fail($sformatf("group %0d never reached bit %0d of frame %0d", group, position, frame));
        return;
      end
      @(negedge sample_clk[group]);
      waited++;
    end
  endtask

  // every group has sent a whole frame pair of at least the frame given
  task automatic wait_whole(int frames [4], int cycles);
    int waited;
    waited = 0;
    while (latest_whole[0] < frames[0] || latest_whole[1] < frames[1] || latest_whole[2] < frames[2]
           || latest_whole[3] < frames[3]) begin
      if (waited == cycles) begin
        fail($sformatf("no whole frame pairs %0d %0d %0d %0d within %0d cycles, latest %0d %0d %0d %0d",
                       frames[0], frames[1], frames[2], frames[3], cycles,
                       latest_whole[0], latest_whole[1], latest_whole[2], latest_whole[3]));
        return;
      end
      @(posedge core_clk);
      waited++;
    end
  endtask

  function automatic string buffer_fill();
    string text;
    text = "";
    for (int g = 0; g < 4; g++) begin
      text = {text, $sformatf(" %0d/%0d", buffered_bits[g][0], buffered_bits[g][1])};
    end
    return text;
  endfunction

  // fmt_ready stays low until an elastic buffer of the group holds the bits given, or any buffer holds
  // 3,500 bits, which leaves room for the words written before the reads resume
  task automatic hold_until_buffered(int group, int bits);
    int waited;
    bit near_full;
    waited = 0;
    @(negedge core_clk);
    fmt_ready = 0;
    forever begin
      near_full = 0;
      for (int g = 0; g < 4; g++) begin
        near_full |= buffered_bits[g][0] >= 3500 || buffered_bits[g][1] >= 3500;
      end
      if (near_full || buffered_bits[group][0] >= bits || buffered_bits[group][1] >= bits) begin
        break;
      end
      if (waited == 60000) begin
        fail($sformatf("elastic buffers never held %0d bits:%s", bits, buffer_fill()));
        break;
      end
      @(negedge core_clk);
      waited++;
    end
    fmt_ready = 1;
    $display("%0t fmt_ready held %0d cycles for %0d bits in group %0d, elastic buffers in bits:%s", $time,
             waited, bits, group, buffer_fill());
  endtask

  // starts of each group with a skew of 1,000 to 1,024 bits and the marks of frames first + 2, 6, 10, 12
  // and 13 missed by the earlier or the later track. Group 0 starts with the setting under which release
  // 1.3 lost frame pair 4 at 6.667 ns.
  int sweep_skews [12] = '{1000, 1003, 1006, 1009, 1011, 1012, 1013, 1014, 1015, 1016, 1020, 1024};
  int sweep_rates [14] = '{97510, 97580, 97650, 97720, 97770, 97850, 97930, 98000, 98080, 98170, 98264,
                           98350, 98420, 98490};
  int sweep_marks [5] = '{2, 6, 10, 12, 13};

  task automatic skew_sweep(int group);
    for (int i = 0; i < 30; i++) begin
      int block;
      int index;
      int skew;
      int rate;
      bit early;
      int track;
      int first;
      block = i / 3;
      index = (4 * (i % 3) + group + block + 5) % 12;
      skew = block % 2 == 1 ? -sweep_skews[index] : sweep_skews[index];
      early = !(block inside {2, 3, 7, 9});
      case (block)
        0, 1: rate = 97770;
        6, 8: rate = 97510;
        7, 9: rate = 98490;
        default: rate = sweep_rates[(5 * index + 3 * block + group) % 14];
      endcase
      start_group(group, skew, rate, i == 0, first);
      track = (skew >= 0) == early ? 0 : 1;
      foreach (sweep_marks[k]) begin
        miss_mark(group, track, first + sweep_marks[k]);
      end
      $display("%0t group %0d from frame %0d: skew %0d, %0d bits per 100,000 cycles, track %s misses marks",
               $time, group, first, skew, rate, track == 0 ? "A" : "B");
      wait_tape(group, first + 16, 1100);
    end
  endtask

  // words per 1,000 cycles from each group's first fmt_last to its last
  task automatic report_throughput();
    real rate;
    rate = 0.0;
    for (int g = 0; g < 4; g++) begin
      if (pairs[g] > 1) begin
        rate += 1000.0 * 128.0 * (pairs[g] - 1) / (last_last_cycle[g] - first_last_cycle[g]);
      end
    end
    $display("FIGURE words_per_kcycle %0d", int'(rate));
    if (rate < 225.0) begin
      fail("below 225 words per 1,000 cycles");
    end
  endtask

  // a round's settings printed as the tables of restart_overflow
  function automatic string settings(int values [4]);
    return $sformatf("'{%0d, %0d, %0d, %0d}", values[0], values[1], values[2], values[3]);
  endfunction

  function automatic string kind_settings(int kinds [4]);
    string text;
    text = "'{";
    for (int g = 0; g < 4; g++) begin
      text = {text, g == 0 ? "" : ", ", kinds[g] == RESTORE ? "RESTORE" : kinds[g] == INITIAL_VALUES
              ? "INITIAL_VALUES" : kinds[g] == SOFT_RESET ? "SOFT_RESET" : "-1"};
    end
    return {text, "}"};
  endfunction

  // one round of restart_overflow: the groups started with new skews and rates, the hold through the
  // restarts and overflows, and the pairs required after each
  task automatic restart_overflow_round(int round, int skews [4], int rates [4], int kinds [4], int points [4],
                                        int cycles [4], int places [4], int extra, int duty);
    int first [4];
    int gate [4];
    int counts [4][2];
    int dropped [4][2];
    int restarts [4][2];
    int mixed [4];
    realtime stored_at [4][2];
    realtime released;
    bit draining;
    bit done;
    int waited;

    // backlogs of the last round worked off, apart from the bits of a held mark
    if (round > 0) begin
      bit busy;
      waited = 0;
      do begin
        busy = 0;
        for (int g = 0; g < 4; g++) begin
          busy |= buffered_bits[g][0] >= 1100 || buffered_bits[g][1] >= 1100;
        end
        @(negedge core_clk);
        waited++;
      end while (busy && waited < 30000);
      if (busy) begin
        fail($sformatf("elastic buffers still held%s", buffer_fill()));
      end
    end

    fork
      start_group(0, skews[0], rates[0], round == 0, first[0]);
      start_group(1, skews[1], rates[1], round == 0, first[1]);
      start_group(2, skews[2], rates[2], round == 0, first[2]);
      start_group(3, skews[3], rates[3], round == 0, first[3]);
    join
    for (int g = 0; g < 4; g++) begin
      gate[g] = first[g] + 1;
    end
    wait_whole(gate, 60000);

    // hold through the restarts until every track has dropped words
    @(negedge core_clk);
    counts = track_overflows;
    mixed = mixed_group;
    for (int g = 0; g < 4; g++) begin
      align_notes[g] = '{"", ""};
      restart_stored[g] = 0;
    end
    fmt_ready = 0;
    hold_released = 0;
    $display("%0t round %0d: fmt_ready falls", $time, round);
    fork
      restart_then_overflow(0, kinds[0], points[0], cycles[0], places[0]);
      restart_then_overflow(1, kinds[1], points[1], cycles[1], places[1]);
      restart_then_overflow(2, kinds[2], points[2], cycles[2], places[2]);
      restart_then_overflow(3, kinds[3], points[3], cycles[3], places[3]);
    join
    run_cycles(extra);
    @(negedge core_clk);
    restarts = restart_words;
    fmt_ready = 1;
    hold_released = 1;
    released = $realtime;
    $display("%0t round %0d: fmt_ready rises %0d cycles after the last track overflowed, then high in %0d%%",
             $time, round, extra, duty);

    // release, in some rounds for a share of the cycles
    draining = 1;
    fork
      begin
        run_cycles(1000);
        while (draining) begin
          @(negedge core_clk);
          fmt_ready = draining ? ($urandom % 100) < duty : 1;
        end
      end
    join_none

    // the overflow's restart word of each track
    waited = 0;
    for (int g = 0; g < 4; g++) begin
      stored_at[g] = '{0.0, 0.0};
    end
    do begin
      @(negedge core_clk);
      waited++;
      done = 1;
      for (int g = 0; g < 4; g++) begin
        for (int t = 0; t < 2; t++) begin
          if (stored_at[g][t] == 0.0 && restart_words[g][t] != restarts[g][t]) begin
            stored_at[g][t] = $realtime;
          end
          done &= stored_at[g][t] != 0.0;
        end
      end
    end while (!done && waited < 30000);
    if (!done) begin
      fail("a track stored no restart word after the release");
    end

    for (int g = 0; g < 4; g++) begin
      int gap;
      int resume;
      gap = gap_frame[g][0] < gap_frame[g][1] ? gap_frame[g][0] : gap_frame[g][1];
      resume = resume_frame[g][0] > resume_frame[g][1] ? resume_frame[g][0] : resume_frame[g][1];
      required_to[g].push_back(gap - 1);
      required_from[g].push_back(resume + (kinds[g] == SOFT_RESET || kinds[g] == INITIAL_VALUES ? 2 : 1));
      gate[g] = required_from[g][$] + 4;
    end
    dropped = track_overflows;
    wait_whole(gate, 60000);
    draining = 0;
    @(negedge core_clk);
    @(negedge core_clk);
    for (int g = 0; g < 4; g++) begin
      if (track_overflows[g] != dropped[g]) begin
        fail($sformatf("group %0d overflowed again, %0d/%0d words, before the pairs after the restart were sent",
                       g, track_overflows[g][0] - dropped[g][0], track_overflows[g][1] - dropped[g][1]));
      end
    end

    // pairs after the reset and after the overflow, and how each track was placed
    for (int g = 0; g < 4; g++) begin
      string restart;
      string lost;
      string after;
      int    count;
      count = required_from[g].size();
      restart = $sformatf("round %0d: group %0d, skew %0d, %s", round, g, skew_bits[g],
                          kinds[g] < 0 ? "no restart"
                          : $sformatf("%s with restart words behind %0d/%0d bits", restart_names[kinds[g]],
                                      restart_behind[g][0], restart_behind[g][1]));
      $display("%s, dropped %0d/%0d words from frames %0d and %0d from %t and %t, overflow's restart words stored at %t and %t before marks %0d and %0d",
               restart, track_overflows[g][0] - counts[g][0], track_overflows[g][1] - counts[g][1],
               gap_frame[g][0], gap_frame[g][1], dropped_at[g][0], dropped_at[g][1], stored_at[g][0],
               stored_at[g][1], resume_frame[g][0], resume_frame[g][1]);
      $display("round %0d: group %0d track A%s", round, g, align_notes[g][0]);
      $display("round %0d: group %0d track B%s", round, g, align_notes[g][1]);
      lost = "";
      if (kinds[g] >= 0) begin
        lost = lost_pairs(g, required_from[g][count - 2], required_to[g][count - 2]);
        $display("round %0d: group %0d, frame pairs %0d to %0d required after the reset, lost%s", round, g,
                 required_from[g][count - 2], required_to[g][count - 2], lost == "" ? " none" : lost);
      end
      after = lost_pairs(g, required_from[g][count - 1], gate[g]);
      $display("round %0d: group %0d, frame pairs %0d to %0d required after the overflow, lost%s, frame pairs of two frames %0d",
               round, g, required_from[g][count - 1], gate[g], after == "" ? " none" : after,
               mixed_group[g] - mixed[g]);
      lost = {lost, after};
      if (lost != "") begin
        fail($sformatf("%s: lost frame pairs%s", restart, lost));
      end
    end
  endtask

  initial begin
    bit [7:0] value;
    bit [7:0] status;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    por_n = 0;
    ring_in = 8'h00;
    fmt_ready = 1;
    sample_clk_stable = 4'hF;
    for (int g = 0; g < 4; g++) begin
      contiguous[g] = 1;
    end
    #100;
    por_n = 1;

    case (test)
      "workload": begin
        run_cycles(60000);
        for (int g = 0; g < 4; g++) begin
          expect_pairs(g, 20);
        end
        report_throughput();
      end

      // up to SYNC_TOL errors in every mark, then one mark beyond it
      "errors": begin
        for (int g = 0; g < 4; g++) begin
          mark_errors_max[g] = 3;
        end
        run_cycles(20000);
        contiguous[1] = 0;
        mark_errors_next[1][0] = 4;
        run_cycles(20000);
        for (int g = 0; g < 4; g++) begin
          expect_pairs(g, 12);
        end
        ring_check(0, 8'h04, 8'h00, 8'h02, 8'h01);
        ring_check(1, 8'h04, 8'h02, 8'h00, 8'h01);
        ring_check(0, 8'h04, 8'h00, 8'h00, 8'h01);
        ring_check(0, 8'h03, 8'h00, 8'h0F, 8'h01);
        for (int g = 0; g < 4; g++) begin
          contiguous[g] = 0;
        end
        ring_check(1, 8'h02, 8'h02, 8'h00, 8'h01);
        ring_check(0, 8'h02, 8'h00, 8'h02, 8'h01);
        run_cycles(30000);
        ring_check(0, 8'h04, 8'h00, 8'h0F, 8'h01);
      end

      // group 3 is beyond W and never pairs
      "skew": begin
        skew_bits[1] = 1000;
        skew_bits[2] = -1000;
        skew_bits[3] = 1100;
        run_cycles(50000);
        for (int g = 0; g < 3; g++) begin
          expect_pairs(g, 18);
        end
        if (pairs[3] != 0) begin
          fail("group 3 paired tracks 1,100 bits apart");
        end
        ring_check(0, 8'h03, 8'h00, 8'h07, 8'h01);
      end

      "skew_limit": begin
        skew_bits[0] = 990;
        skew_bits[1] = -990;
        skew_bits[2] = 1060;
        skew_bits[3] = -1060;
        run_cycles(40000);
        expect_pairs(0, 15);
        expect_pairs(1, 15);
        if (pairs[2] != 0 || pairs[3] != 0) begin
          fail("tracks paired beyond W");
        end
      end

      // group 1 misses the first mark of track A after its restart
      "restart": begin
        skew_bits[2] = 300;
        run_cycles(8000);
        contiguous[2] = 0;
        stop_group(2, 700);
        run_cycles(12000);
        if (first_after_restart[2] > first_frame_after_restart[2] + 1) begin
          fail("group 2 sent nothing from its second mark after the restart");
        end
        contiguous[1] = 0;
        stop_group(1, 300);
        mark_errors_next[1][0] = 32;
        run_cycles(15000);
        if (first_after_restart[1] != first_frame_after_restart[1] + 1) begin
          fail("group 1 did not resume from its second mark");
        end
        for (int g = 0; g < 4; g++) begin
          expect_pairs(g, 7);
        end
      end

      // random fmt_ready, then a stall long enough to overflow every elastic buffer
      "backpressure": begin
        repeat (25000) begin
          @(negedge core_clk);
          fmt_ready = ($urandom % 4) != 0;
        end
        @(negedge core_clk);
        fmt_ready = 0;
        run_cycles(25000);
        for (int g = 0; g < 4; g++) begin
          contiguous[g] = 0;
        end
        repeat (25000) begin
          @(negedge core_clk);
          fmt_ready = ($urandom % 8) != 0;
        end
        for (int g = 0; g < 4; g++) begin
          if (overflows[g] == 0) begin
            fail($sformatf("group %0d never overflowed", g));
          end
          expect_pairs(g, 12);
        end
      end

      "ring": begin
        run_cycles(200);
        ring_check(0, 8'h03, 8'h00, 8'h00, 8'h01);
        ring_check(0, 8'h00, 8'h00, 8'hD8, 8'h01);
        ring_check(0, 8'h01, 8'h00, 8'h00, 8'h01);
        ring_check(0, 8'h02, 8'h00, 8'h03, 8'h01);
        ring_check(1, 8'h02, 8'hFD, 8'h00, 8'h01);
        ring_check(0, 8'h02, 8'h00, 8'h05, 8'h01);
        ring_check(1, 8'h00, 8'h12, 8'h00, 8'h02);
        ring_check(1, 8'h03, 8'h12, 8'h00, 8'h02);
        ring_check(0, 8'h05, 8'h00, 8'h00, 8'h02);
        ring_check(1, 8'h05, 8'h00, 8'h00, 8'h02);
        if (dut.sync_tolerance != 3'd5) begin
          fail("SYNC_TOL did not reach the core domain");
        end
        ring_check(1, 8'h02, 8'h03, 8'h00, 8'h01);
        run_cycles(12000);
        ring_check(0, 8'h03, 8'h00, 8'h0F, 8'h01);
        ring_check(0, 8'h04, 8'h00, 8'h00, 8'h01);
        ring_access(0, 2, 8'h00, 8'h00, value, status);
        if (status != 8'h00) begin
          fail("the top answered a packet for a partition");
        end
      end

      // ring packets come at most every 160 ns, so a request during a clear is forced
      "soft_reset": begin
        run_cycles(12000);
        for (int g = 0; g < 4; g++) begin
          contiguous[g] = 0;
        end
        ring_check(1, 8'h01, 8'h01, 8'h00, 8'h01);
        run_cycles(20);
        if (clear_pulses != 1 || clear_cycles != 8) begin
          fail("core soft reset is not one clear of 8 cycles");
        end
        if (dut.u_group0.locked) begin
          fail("group 0 still locked after the clear");
        end
        ring_check(1, 8'h01, 8'h00, 8'h00, 8'h01);
        run_cycles(20);
        if (clear_pulses != 1) begin
          fail("writing 0 to COMMAND started a clear");
        end
        ring_check(1, 8'h01, 8'h01, 8'h00, 8'h01);
        run_cycles(20);
        if (clear_pulses != 2) begin
          fail("second core soft reset missing");
        end
        pulse_core_reset_request();
        repeat (3) @(negedge core_clk);
        pulse_core_reset_request();
        run_cycles(30);
        if (clear_pulses != 3 || clear_cycles != 24) begin
          fail("a request during a clear was not absorbed");
        end
        run_cycles(20000);
        for (int g = 0; g < 4; g++) begin
          expect_pairs(g, 10);
        end
      end

      // marks missed by the earlier or the later track at skews up to W either way
      "skew_marks": begin
        skew_bits[0] = -1024;
        skew_bits[1] = 1024;
        skew_bits[2] = 700;
        skew_bits[3] = -900;
        for (int k = 3; k < 20; k += 4) begin
          mark_missed[0][1][k] = 1;
          mark_missed[2][0][k] = 1;
        end
        for (int k = 4; k < 20; k += 5) begin
          mark_missed[1][1][k] = 1;
          mark_missed[3][0][k] = 1;
        end
        mark_missed[1][0][6] = 1;
        mark_missed[3][1][7] = 1;
        mark_missed[0][0][17] = 1;
        for (int g = 0; g < 4; g++) begin
          required_from[g].push_back(2);
          contiguous[g] = 0;
        end
        run_cycles(45000);
        check_required();
      end

      // restarts from a saved slot inside the data at skews up to W either way: track A's bit in its frame
      // at each restart, first the places where release 1.2 lost frame pairs, then random ones
      "skew_restart": begin
        int targets [4][$];
        skew_bits[0] = -872;
        skew_bits[1] = 1000;
        skew_bits[2] = 600;
        skew_bits[3] = 485;
        for (int g = 0; g < 4; g++) begin
          required_from[g].push_back(2);
          contiguous[g] = 0;
          resume_in_data[g] = 1;
        end
        targets[0] = '{1327, 1668, 2057, 1514};
        targets[1] = '{55, 1661, 119, 1500};
        targets[2] = '{256, 450, 1000, 2000};
        targets[3] = '{100, 300, 900, 1700};
        for (int g = 0; g < 4; g++) begin
          repeat (2) begin
            targets[g].push_back($urandom % 2144);
          end
        end
        run_cycles(6000);
        fork
          stops_in_data(0, targets[0]);
          stops_in_data(1, targets[1]);
          stops_in_data(2, targets[2]);
          stops_in_data(3, targets[3]);
        join_none
        run_cycles(76000);
        check_required();
      end

      // SYNC_TOL written twice while the core clock is stopped
      "sync_tol_hold": begin
        run_cycles(3000);
        @(negedge core_clk);
        core_run = 0;
        ring_check(1, 8'h02, 8'h05, 8'h00, 8'h01);
        ring_check(1, 8'h02, 8'h02, 8'h00, 8'h01);
        ring_check(0, 8'h02, 8'h00, 8'h02, 8'h01);
        #200;
        core_run = 1;
        run_cycles(200);
        if (dut.sync_tolerance != 3'd2) begin
          fail($sformatf("SYNC_TOL reached the core domain as %0d, expected 2", dut.sync_tolerance));
        end
        if (dut.u_regs.u_tolerance_send.u_send_check.transfers == 0
            || dut.u_regs.u_tolerance_receive.u_receive_check.transfers == 0) begin
          fail("no SYNC_TOL transfer seen");
        end
        ring_check(1, 8'h02, 8'h03, 8'h00, 8'h01);
        run_cycles(100);
        if (dut.sync_tolerance != 3'd3) begin
          fail("SYNC_TOL did not return to 3");
        end
        for (int g = 0; g < 4; g++) begin
          contiguous[g] = 0;
        end
        run_cycles(12000);
        for (int g = 0; g < 4; g++) begin
          expect_pairs(g, 5);
        end
      end

      // skews of 1,000 to 1,024 bits either way, at bit rates across 0.98 +-0.5%, with marks missed by the
      // earlier or the later track; only the pairs of the missed marks may be lost
      "skew_sweep": begin
        watchdog_us = 30000;
        $timeformat(-6, 3, " us", 0);
        for (int g = 0; g < 4; g++) begin
          contiguous[g] = 0;
        end
        fork
          skew_sweep(0);
          skew_sweep(1);
          skew_sweep(2);
          skew_sweep(3);
        join
        check_required();
      end

      // fmt_ready held low until a group's elastic buffers hold 2,000 to 3,500 bits, without overflow, and a
      // mark missed by one track of each group at the first flywheel checks after the release. Round 0 is
      // the setting under which release 1.3 sent group 1's track B frame 6 with track A frame 7: the fall
      // once every group has sent frame pair 2, the hold to 2,650 bits, and one track of every group
      // missing the fourth mark after its last pair sent.
      "backpressure_marks": begin
        int targets [8] = '{2650, 2000, 2300, 2900, 3500, 2800, 3200, 2500};
        int focus [8] = '{1, 0, 2, 3, 1, 0, 2, 3};
        int gate [4];
        int missed [4];
        watchdog_us = 20000;
        $timeformat(-6, 3, " us", 0);
        skew_bits[0] = -250;
        skew_bits[1] = 87;
        skew_bits[2] = 400;
        skew_bits[3] = -520;
        bit_rate[0] = 97600;
        bit_rate[1] = 98264;
        bit_rate[2] = 98450;
        bit_rate[3] = 97800;
        for (int g = 0; g < 4; g++) begin
          required_from[g].push_back(2);
          contiguous[g] = 0;
          gate[g] = 2;
        end
        for (int r = 0; r < 8; r++) begin
          wait_whole(gate, 60000);
          @(negedge core_clk);
          for (int g = 0; g < 4; g++) begin
            missed[g] = latest_whole[g] + 4 + (r > 0 && (r + g) % 2 == 1 ? 1 : 0);
            miss_mark(g, (r / 2 + g + 1) % 2, missed[g]);
            $display("%0t round %0d: group %0d sent frame pair %0d, track %s misses mark %0d", $time, r, g,
                     latest_whole[g], (r / 2 + g + 1) % 2 == 0 ? "A" : "B", missed[g]);
          end
          hold_until_buffered(focus[r], targets[r]);
          for (int g = 0; g < 4; g++) begin
            if (overflows[g] != 0) begin
              fail($sformatf("group %0d overflowed in a hold meant to stay below it", g));
            end
            gate[g] = missed[g] + 2 + r % 3;
          end
        end
        wait_whole(gate, 60000);
        check_required();
      end

      // fmt_ready held until every elastic buffer has overflowed, then released, in some rounds only for a
      // share of the cycles so that the backlog lasts for several frames, with marks missed at the first
      // marks after the restart words. Required are the pairs complete before each track's first
      // dropped word, and every pair whose marks are at least the second after the restart word on both
      // tracks, as after a restart, apart from the missed marks. Each round restarts the groups with new
      // skews.
      "overflow_marks": begin
        int skews [8][4] = '{'{-120, 330, -500, 980}, '{45, -260, 500, -1000}, '{410, -75, 200, -990},
                             '{-480, 150, -333, 1012}, '{260, -500, 90, -1024}, '{-20, 480, -410, 1000},
                             '{0, -350, 275, -450}, '{500, -180, 60, -495}};
        int rates [8][4] = '{'{97600, 98300, 98000, 97770}, '{98490, 97510, 97900, 98264},
                             '{97700, 98150, 98420, 97550}, '{98050, 97770, 97650, 98380},
                             '{97510, 98490, 98264, 97800}, '{98200, 97850, 97560, 98450},
                             '{97770, 98000, 98490, 97510}, '{98264, 97620, 97880, 98330}};
        int extra [8] = '{0, 900, 2600, 5200, 300, 12000, 1300, 3100};
        int duty [8] = '{100, 40, 100, 35, 50, 40, 100, 45};
        int gate [4];
        int dropped [4][2];
        bit draining;
        int first [4];
        int counts [4][2];
        bit done;
        int waited;
        watchdog_us = 30000;
        $timeformat(-6, 3, " us", 0);
        for (int g = 0; g < 4; g++) begin
          contiguous[g] = 0;
        end
        for (int r = 0; r < 8; r++) begin
          fork
            start_group(0, skews[r][0], rates[r][0], r == 0, first[0]);
            start_group(1, skews[r][1], rates[r][1], r == 0, first[1]);
            start_group(2, skews[r][2], rates[r][2], r == 0, first[2]);
            start_group(3, skews[r][3], rates[r][3], r == 0, first[3]);
          join
          for (int g = 0; g < 4; g++) begin
            gate[g] = first[g] + 3;
          end
          wait_whole(gate, 60000);

          // hold until every track has dropped a word
          @(negedge core_clk);
          fmt_ready = 0;
          counts = track_overflows;
          waited = 0;
          do begin
            @(negedge core_clk);
            waited++;
            done = 1;
            for (int g = 0; g < 4; g++) begin
              done &= track_overflows[g][0] > counts[g][0] && track_overflows[g][1] > counts[g][1];
            end
          end while (!done && waited < 60000);
          if (!done) begin
            fail("elastic buffers did not all overflow");
          end
          run_cycles(extra[r]);
          @(negedge core_clk);
          counts = restart_words;
          fmt_ready = 1;
          $display("%0t round %0d: fmt_ready held %0d cycles, %0d after the last buffer overflowed, then high in %0d%%",
                   $time, r, waited + extra[r], extra[r], duty[r]);
          draining = 1;
          fork
            while (draining) begin
              @(negedge core_clk);
              fmt_ready = draining ? ($urandom % 100) < duty[r] : 1;
            end
          join_none
          for (int g = 0; g < 4; g++) begin
            required_to[g].push_back((gap_frame[g][0] < gap_frame[g][1] ? gap_frame[g][0] : gap_frame[g][1]) - 1);
          end

          // the restart word of each track
          waited = 0;
          do begin
            @(negedge core_clk);
            waited++;
            done = 1;
            for (int g = 0; g < 4; g++) begin
              done &= restart_words[g][0] > counts[g][0] && restart_words[g][1] > counts[g][1];
            end
          end while (!done && waited < 30000);
          if (!done) begin
            fail("a track stored no restart word after the release");
          end

          // missed marks from the first flywheel check after the restart
          for (int g = 0; g < 4; g++) begin
            int resume;
            int track;
            resume = resume_frame[g][0] > resume_frame[g][1] ? resume_frame[g][0] : resume_frame[g][1];
            track = (r / 2 + g) % 2;
            case ((r + g) % 4)
              0: miss_mark(g, track, resume + 1);
              1: begin
                miss_mark(g, track, resume + 1);
                miss_mark(g, 1 - track, resume + 3);
              end
              2: begin
                miss_mark(g, 1 - track, resume + 2);
                miss_mark(g, track, resume + 4);
              end
              default: begin
                miss_mark(g, track, resume + 1);
                miss_mark(g, track, resume + 2);
              end
            endcase
            required_from[g].push_back(resume + 1);
            gate[g] = resume + 7;
            $display("group %0d, skew %0d: dropped words from frames %0d and %0d, marks after restart %0d and %0d",
                     g, skew_bits[g], gap_frame[g][0], gap_frame[g][1], resume_frame[g][0], resume_frame[g][1]);
          end
          dropped = track_overflows;
          wait_whole(gate, 60000);
          draining = 0;
          @(negedge core_clk);
          @(negedge core_clk);
          if (track_overflows != dropped) begin
            fail("an elastic buffer overflowed again before the pairs after the restart were sent");
          end
        end
        check_required();
      end

      // skews of 1,016 to 1,024 bits either way at bit rates near 0.9751 and 0.9849, fmt_ready held low until
      // an elastic buffer holds the target bits, then high for 1,000 cycles and after that in a share of the
      // cycles, so that the later track reaches the head while the earlier one still works off its backlog.
      // One track of each group misses a mark near the release. Each round restarts the groups with new
      // skews and rates.
      "skew_backlog": begin
        int skews [6][4] = '{'{1024, -1024, 1020, -1016}, '{-1022, 1018, -1020, 1024},
                             '{1016, -1020, 1024, -1024}, '{-1024, 1024, -1018, 1022},
                             '{1020, -1016, 1022, -1020}, '{-1018, 1022, -1024, 1016}};
        int rates [6][4] = '{'{97510, 97560, 98490, 97530}, '{97540, 98460, 97510, 97510},
                             '{98490, 97510, 97530, 98440}, '{97510, 97580, 98470, 97510},
                             '{97560, 98490, 97510, 97540}, '{98450, 97510, 97550, 97510}};
        int targets [6] = '{3000, 3400, 3200, 3500, 3100, 3300};
        int duty [6] = '{40, 30, 55, 35, 45, 100};
        int first [4];
        int gate [4];
        int missed [4];
        int peak;
        bit draining;
        watchdog_us = 30000;
        $timeformat(-6, 3, " us", 0);
        for (int g = 0; g < 4; g++) begin
          contiguous[g] = 0;
        end
        for (int r = 0; r < 6; r++) begin
          fork
            start_group(0, skews[r][0], rates[r][0], r == 0, first[0]);
            start_group(1, skews[r][1], rates[r][1], r == 0, first[1]);
            start_group(2, skews[r][2], rates[r][2], r == 0, first[2]);
            start_group(3, skews[r][3], rates[r][3], r == 0, first[3]);
          join
          for (int g = 0; g < 4; g++) begin
            gate[g] = first[g] + 3;
          end
          wait_whole(gate, 60000);

          // marks missed by the earlier or the later track
          @(negedge core_clk);
          for (int g = 0; g < 4; g++) begin
            int track;
            track = (r + g) % 2;
            missed[g] = latest_whole[g] + 4 + (r + g) % 3;
            miss_mark(g, track, missed[g]);
            $display("%0t round %0d: group %0d, skew %0d, %0d bits per 100,000 cycles, track %s misses mark %0d",
                     $time, r, g, skews[r][g], rates[r][g], track == 0 ? "A" : "B", missed[g]);
          end

          hold_until_buffered(r % 4, targets[r]);
          draining = 1;
          peak = 0;
          fork
            begin
              run_cycles(1000);
              while (draining) begin
                @(negedge core_clk);
                fmt_ready = draining ? ($urandom % 100) < duty[r] : 1;
              end
            end
            while (draining) begin
              @(negedge core_clk);
              for (int g = 0; g < 4; g++) begin
                for (int t = 0; t < 2; t++) begin
                  if (buffered_bits[g][t] > peak) begin
                    peak = buffered_bits[g][t];
                  end
                end
              end
            end
          join_none
          for (int g = 0; g < 4; g++) begin
            gate[g] = missed[g] + 5;
          end
          wait_whole(gate, 60000);
          draining = 0;
          @(negedge core_clk);
          @(negedge core_clk);
          $display("%0t round %0d: fmt_ready high in %0d%% of the cycles, elastic buffers held up to %0d bits", $time,
                   r, duty[r], peak);
          for (int g = 0; g < 4; g++) begin
            if (overflows[g] != 0) begin
              fail($sformatf("group %0d overflowed in a hold meant to stay below it", g));
            end
          end
        end
        check_required();
      end

      // skews near 1,000 bits, so the earlier track of each group holds at every mark and its elastic buffer
      // is the fuller one, and fmt_ready held low until that track of one group overflows, then released
      // before its partner overflows. Required are the pairs complete before the first dropped word, and
      // every pair from the second mark after the last restart word, on each group whose buffers overflowed.
      // Each round restarts the groups with new skews and rates.
      "overflow_one_track": begin
        int skews [8][4] = '{'{1000, -990, 1010, -1004}, '{-1000, 996, -1012, 985},
                             '{992, -1008, 1000, -1000}, '{-1015, 1000, -995, 1006},
                             '{1004, -1000, 988, -1010}, '{-996, 1012, -1000, 1000},
                             '{1008, -985, 1002, -998}, '{-1002, 1000, -1006, 994}};
        int rates [8][4] = '{'{97600, 98300, 98000, 97770}, '{98490, 97510, 97900, 98264},
                             '{97700, 98150, 98420, 97550}, '{98050, 97770, 97650, 98380},
                             '{97510, 98490, 98264, 97800}, '{98200, 97850, 97560, 98450},
                             '{97770, 98000, 98490, 97510}, '{98264, 97620, 97880, 98330}};
        int duty [8] = '{25, 28, 30, 33, 25, 28, 30, 33};
        int first [4];
        int gate [4];
        int dropped [4][2];
        int counts [4][2];
        int restarts [4][2];
        bit overflowed [4][2];
        bit draining;
        bit done;
        int waited;
        int focus;
        watchdog_us = 30000;
        $timeformat(-6, 3, " us", 0);
        for (int g = 0; g < 4; g++) begin
          contiguous[g] = 0;
        end
        for (int r = 0; r < 8; r++) begin
          fork
            start_group(0, skews[r][0], rates[r][0], r == 0, first[0]);
            start_group(1, skews[r][1], rates[r][1], r == 0, first[1]);
            start_group(2, skews[r][2], rates[r][2], r == 0, first[2]);
            start_group(3, skews[r][3], rates[r][3], r == 0, first[3]);
          join
          for (int g = 0; g < 4; g++) begin
            gate[g] = first[g] + 3;
          end
          wait_whole(gate, 60000);

          // hold until a track of the focus group drops a word
          focus = r % 4;
          @(negedge core_clk);
          fmt_ready = 0;
          counts = track_overflows;
          restarts = restart_words;
          waited = 0;
          while (track_overflows[focus][0] == counts[focus][0] && track_overflows[focus][1] == counts[focus][1]
                 && waited < 60000) begin
            @(negedge core_clk);
            waited++;
          end
          fmt_ready = 1;
          $display("%0t round %0d: fmt_ready held %0d cycles until group %0d overflowed, buffers in bits:%s", $time,
                   r, waited, focus, buffer_fill());
          if (waited == 60000) begin
            fail("the focus group never overflowed");
          end

          // fmt_ready stays high until the focus group has sent a frame pair, so that its later track cannot
          // overflow while it waits for the port, and is then high in a share of the cycles near the streams'
          // rate, so that the earlier track's buffer stays nearly full until its restart word is read
          $display("%0t round %0d: fmt_ready high in %0d%% of the cycles after group %0d sends a frame pair", $time,
                   r, duty[r], focus);
          draining = 1;
          fork
            begin
              int sent;
              sent = pairs[focus];
              while (draining && pairs[focus] == sent) begin
                @(negedge core_clk);
              end
              for (int i = 0; draining && i < 6000; i++) begin
                @(negedge core_clk);
                fmt_ready = ($urandom % 100) < duty[r];
              end
              fmt_ready = 1;
            end
          join_none

          // the restart word of every track that overflowed
          waited = 0;
          do begin
            @(negedge core_clk);
            waited++;
            done = 1;
            for (int g = 0; g < 4; g++) begin
              for (int t = 0; t < 2; t++) begin
                overflowed[g][t] = track_overflows[g][t] != counts[g][t];
                done &= !overflowed[g][t] || restart_words[g][t] > restarts[g][t];
              end
            end
          end while (!done && waited < 30000);
          if (!done) begin
            fail("a track stored no restart word after the release");
          end
          if (overflowed[focus][0] && overflowed[focus][1]) begin
            fail($sformatf("both tracks of group %0d overflowed", focus));
          end

          for (int g = 0; g < 4; g++) begin
            int gap;
            int resume;
            gap = 1 << 30;
            resume = 0;
            for (int t = 0; t < 2; t++) begin
              if (overflowed[g][t] && gap_frame[g][t] < gap) begin
                gap = gap_frame[g][t];
              end
              if (overflowed[g][t] && resume_frame[g][t] > resume) begin
                resume = resume_frame[g][t];
              end
            end
            gate[g] = latest_whole[g] + 4;
            if (overflowed[g][0] || overflowed[g][1]) begin
              required_to[g].push_back(gap - 1);
              required_from[g].push_back(resume + 1);
              gate[g] = resume + 6;
            end
            $display("group %0d, skew %0d: track A %s, track B %s", g, skew_bits[g],
                     overflowed[g][0] ? $sformatf("dropped words from frame %0d, restarts before mark %0d",
                                                  gap_frame[g][0], resume_frame[g][0]) : "kept every word",
                     overflowed[g][1] ? $sformatf("dropped words from frame %0d, restarts before mark %0d",
                                                  gap_frame[g][1], resume_frame[g][1]) : "kept every word");
          end
          dropped = track_overflows;
          wait_whole(gate, 60000);
          draining = 0;
          @(negedge core_clk);
          @(negedge core_clk);
          if (track_overflows != dropped) begin
            fail("an elastic buffer overflowed again before the pairs after the restart were sent");
          end
        end
        check_required();
      end

      // fmt_ready held low until the elastic buffers hold 1,500 to 3,200 bits, without an overflow, and every
      // group restarted while its buffers fill, so that its restart words are read behind the backlog. Some
      // stops last 1,500 to 2,500 cycles. Group 0 of round 0 is the setting under which release 1.4 lost
      // frame pair 7. Each round restarts the groups with new skews and rates. In the last round only
      // group 1 runs through the hold, and it is held to 3,300 bits after a stop of 900 cycles, so that
      // the bits of its buffer and of the stop together exceed the 3,980 of a full buffer.
      "restart_backlog": begin
        int skews [9][4] = '{'{62, -1000, 1024, -8}, '{-1024, 0, 1000, 300}, '{996, -62, -1016, 1024},
                             '{-500, 1010, 15, -1024}, '{1024, -1008, -200, 0}, '{-30, 1000, -1024, 640},
                             '{-1000, 1024, 5, -990}, '{250, -1020, 1012, -40}, '{0, 1000, 0, 0}};
        int rates [9][4] = '{'{97930, 97600, 98300, 97510}, '{98490, 97770, 97510, 98264},
                             '{97700, 98150, 98420, 97550}, '{98050, 97510, 97650, 98380},
                             '{97510, 98490, 98264, 97800}, '{98200, 97850, 97560, 98450},
                             '{97770, 98000, 98490, 97510}, '{98264, 97620, 97880, 98330},
                             '{98000, 98200, 98000, 98000}};
        int targets [9] = '{3000, 1500, 2400, 2800, 2000, 2700, 1800, 2400, 3300};
        int limits [9] = '{3200, 3200, 3200, 3200, 3200, 3200, 3200, 3200, 3400};
        int duty [9] = '{100, 100, 50, 100, 40, 100, 60, 100, 100};
        int first [4];
        int gate [4];
        int kinds [4];
        int points [4];
        int cycles [4];
        int places [4];
        int counts [4];
        int peak [4];
        bit draining;
        watchdog_us = 30000;
        $timeformat(-6, 3, " us", 0);
        for (int g = 0; g < 4; g++) begin
          contiguous[g] = 0;
        end
        for (int r = 0; r < 9; r++) begin
          // backlogs of the last round worked off, apart from the bits of a held mark
          if (r > 0) begin
            int waited;
            bit busy;
            waited = 0;
            do begin
              busy = 0;
              for (int g = 0; g < 4; g++) begin
                busy |= buffered_bits[g][0] >= 1100 || buffered_bits[g][1] >= 1100;
              end
              @(negedge core_clk);
              waited++;
            end while (busy && waited < 30000);
            if (busy) begin
              fail($sformatf("elastic buffers still held%s", buffer_fill()));
            end
          end

          fork
            start_group(0, skews[r][0], rates[r][0], r == 0, first[0]);
            start_group(1, skews[r][1], rates[r][1], r == 0, first[1]);
            start_group(2, skews[r][2], rates[r][2], r == 0, first[2]);
            start_group(3, skews[r][3], rates[r][3], r == 0, first[3]);
          join
          for (int g = 0; g < 4; g++) begin
            gate[g] = first[g] + 1;
          end
          wait_whole(gate, 60000);

          // restart kinds and points, stop lengths and track A's place after a stop
          for (int g = 0; g < 4; g++) begin
            kinds[g] = (r + g) % 3;
            points[g] = 31 + $urandom % (targets[r] - 1200);
            cycles[g] = 150 + $urandom % 450;
            if ((r + g) % 4 == 3 && kinds[g] != SOFT_RESET) begin
              points[g] = 31 + $urandom % 300;
              cycles[g] = 1500 + $urandom % 1000;
            end
            places[g] = $urandom % 2144;
            restart_stored[g] = 0;
            counts[g] = overflows[g];
            peak[g] = 0;
          end
          if (r == 0) begin
            points[0] = 940;
          end
          if (r == 8) begin
            kinds = '{PARKED, RESTORE, PARKED, PARKED};
            points[1] = 250;
            cycles[1] = 900;
          end

          // hold until every restart word is stored and a buffer of a running group holds the target bits, or
          // until any buffer reaches the limit, which leaves room for the words written before the reads resume
          @(negedge core_clk);
          fmt_ready = 0;
          hold_released = 0;
          $display("%0t round %0d: fmt_ready falls, held for %0d bits", $time, r, targets[r]);
          fork
            restart_in_hold(0, kinds[0], points[0], cycles[0], places[0]);
            restart_in_hold(1, kinds[1], points[1], cycles[1], places[1]);
            restart_in_hold(2, kinds[2], points[2], cycles[2], places[2]);
            restart_in_hold(3, kinds[3], points[3], cycles[3], places[3]);
            begin
              int waited;
              bit stored;
              bit reached;
              bit near_full;
              waited = 0;
              forever begin
                stored = 1;
                reached = 0;
                near_full = 0;
                for (int g = 0; g < 4; g++) begin
                  stored &= restart_stored[g];
                  reached |= kinds[g] != PARKED && (buffered_bits[g][0] >= targets[r] || buffered_bits[g][1] >= targets[r]);
                  near_full |= buffered_bits[g][0] >= limits[r] || buffered_bits[g][1] >= limits[r];
                end
                if ((stored && reached) || near_full || waited == 60000) begin
                  break;
                end
                @(negedge core_clk);
                waited++;
              end
              fmt_ready = 1;
              hold_released = 1;
              $display("%0t round %0d: fmt_ready held %0d cycles, elastic buffers in bits:%s", $time, r, waited,
                       buffer_fill());
              if (waited == 60000) begin
                fail("the hold never reached its target");
              end
            end
          join

          // release, in some rounds for a share of the cycles
          draining = 1;
          fork
            begin
              run_cycles(1000);
              while (draining) begin
                @(negedge core_clk);
                fmt_ready = draining ? ($urandom % 100) < duty[r] : 1;
              end
            end
            while (draining) begin
              @(negedge core_clk);
              for (int g = 0; g < 4; g++) begin
                for (int t = 0; t < 2; t++) begin
                  if (buffered_bits[g][t] > peak[g]) begin
                    peak[g] = buffered_bits[g][t];
                  end
                end
              end
            end
          join_none
          for (int g = 0; g < 4; g++) begin
            gate[g] = required_from[g][$] + 3;
          end
          wait_whole(gate, 60000);
          draining = 0;
          @(negedge core_clk);
          @(negedge core_clk);

          // pairs up to each restart and from its required mark
          for (int g = 0; g < 4; g++) begin
            string restart;
            string lost;
            int    count;
            count = required_from[g].size();
            restart = $sformatf("round %0d: group %0d, skew %0d, %s with restart words behind %0d/%0d bits", r, g,
                                skew_bits[g], restart_names[kinds[g]], restart_behind[g][0], restart_behind[g][1]);
            lost = lost_pairs(g, required_from[g][count - 2], required_to[g][count - 2]);
            lost = lost == "" ? "" : {" up to the restart", lost};
            lost = {lost, lost_pairs(g, required_from[g][count - 1], gate[g])};
            $display("%s, buffers up to %0d bits after the release, every frame pair from %0d required: lost%s",
                     restart, peak[g], required_from[g][count - 1], lost == "" ? " none" : lost);
            if (lost != "") begin
              fail($sformatf("%s: lost frame pairs%s", restart, lost));
            end
            if (overflows[g] != counts[g]) begin
              fail($sformatf("round %0d: group %0d overflowed in a hold meant to stay below it", r, g));
            end
          end
        end
        check_required();
      end

      // fmt_ready held low, one or two groups restarted while their buffers fill, so that their restart words
      // lie behind the backlog, and the hold kept until both elastic buffers of every group have dropped
      // words. The overflow's restart word of a restarted group then follows the reset's in the same
      // backlog. Required are the pairs from the reset's required mark to the pair before the first dropped
      // word, and every pair from the second mark after the overflow's restart word (the third after a
      // soft reset or onto the initial values). The last round restarts no group.
      "restart_overflow": begin
        int skews [7][4] = '{'{0, 500, -1000, 1000}, '{-500, 0, 1000, -1000}, '{1000, -500, 0, 500},
                             '{-1000, 1000, 500, 0}, '{500, 1000, -500, -1000}, '{0, -500, 500, 1000},
                             '{500, 0, -1000, 1000}};
        int rates [7][4] = '{'{97930, 97600, 98300, 97510}, '{98490, 97770, 97510, 98264},
                             '{97700, 98150, 98420, 97550}, '{98050, 97510, 97650, 98380},
                             '{97510, 98490, 98264, 97800}, '{98200, 97850, 97560, 98450},
                             '{97770, 98000, 98490, 97510}};
        int kinds [7][4] = '{'{RESTORE, -1, SOFT_RESET, -1}, '{-1, INITIAL_VALUES, -1, RESTORE},
                             '{SOFT_RESET, RESTORE, -1, -1}, '{-1, -1, INITIAL_VALUES, -1},
                             '{RESTORE, INITIAL_VALUES, -1, -1}, '{SOFT_RESET, -1, -1, INITIAL_VALUES},
                             '{-1, -1, -1, -1}};
        int points [7][4] = '{'{400, 0, 1500, 0}, '{0, 900, 0, 2000}, '{250, 1200, 0, 0}, '{0, 0, 700, 0},
                              '{1800, 300, 0, 0}, '{1000, 0, 0, 600}, '{0, 0, 0, 0}};
        int cycles [7][4] = '{'{300, 0, 0, 0}, '{0, 450, 0, 1800}, '{0, 2000, 0, 0}, '{0, 0, 200, 0},
                              '{500, 1600, 0, 0}, '{0, 0, 0, 350}, '{0, 0, 0, 0}};
        int places [7][4] = '{'{1200, 0, 0, 0}, '{0, 100, 0, 1900}, '{0, 700, 0, 0}, '{0, 0, 1500, 0},
                              '{300, 2100, 0, 0}, '{0, 0, 0, 900}, '{0, 0, 0, 0}};
        int extra [7] = '{0, 1500, 3000, 600, 5000, 2200, 3000};
        int duty [7] = '{100, 100, 50, 100, 60, 100, 100};
        watchdog_us = 30000;
        $timeformat(-6, 3, " us", 0);
        for (int g = 0; g < 4; g++) begin
          contiguous[g] = 0;
        end
        for (int r = 0; r < 7; r++) begin
          restart_overflow_round(r, skews[r], rates[r], kinds[r], points[r], cycles[r], places[r], extra[r], duty[r]);
        end
        check_required();
      end

      // restart_overflow with settings drawn from +seed, four rounds that each restart one or two groups.
      // A seed of 0 is refused, because Verilator takes it as a request for a fresh random seed.
      "restart_overflow_random": begin
        int seed;
        int skews [4];
        int rates [4];
        int kinds [4];
        int points [4];
        int cycles [4];
        int places [4];
        int extra;
        int duty;
        int chosen;
        if (!$value$plusargs("seed=%d", seed)) begin
          seed = 1;
        end
        if (seed == 0) begin
          fail("seed 0 does not repeat");
        end else begin
          void'($urandom(seed));
          $display("seed %0d", seed);
          watchdog_us = 30000;
          $timeformat(-6, 3, " us", 0);
          for (int g = 0; g < 4; g++) begin
            contiguous[g] = 0;
          end
          for (int r = 0; r < 4; r++) begin
            for (int g = 0; g < 4; g++) begin
              skews[g] = int'($urandom % 2001) - 1000;
              rates[g] = 97510 + int'($urandom % 981);
              kinds[g] = -1;
              points[g] = 0;
              cycles[g] = 0;
              places[g] = 0;
            end

            // one or two groups restarted
            chosen = $urandom % 4;
            kinds[chosen] = $urandom % 3;
            if ($urandom % 2 == 1) begin
              chosen = (chosen + 1 + $urandom % 3) % 4;
              kinds[chosen] = $urandom % 3;
            end
            for (int g = 0; g < 4; g++) begin
              if (kinds[g] >= 0) begin
                points[g] = 100 + $urandom % 1401;
              end
              if (kinds[g] == RESTORE || kinds[g] == INITIAL_VALUES) begin
                cycles[g] = 32 + $urandom % 1969;
                places[g] = $urandom % 2144;
              end
            end
            extra = $urandom % 5001;
            duty = 50 + $urandom % 51;

            $display("round %0d settings: skews %s, rates %s, kinds %s, points %s, cycles %s, places %s, extra %0d, duty %0d",
                     r, settings(skews), settings(rates), kind_settings(kinds), settings(points), settings(cycles),
                     settings(places), extra, duty);
            restart_overflow_round(r, skews, rates, kinds, points, cycles, places, extra, duty);
          end
          check_required();
        end
      end

      default: begin
        fail("unknown test");
      end
    endcase

    $display("SYNC_TOL: %0d transfers sent, %0d taken with %0d loads, %0d violations",
             dut.u_regs.u_tolerance_send.u_send_check.transfers,
             dut.u_regs.u_tolerance_receive.u_receive_check.transfers,
             dut.u_regs.u_tolerance_receive.u_receive_check.loads,
             dut.u_regs.u_tolerance_send.u_send_check.violations
             + dut.u_regs.u_tolerance_receive.u_receive_check.violations);
    if (dut.u_regs.u_tolerance_send.u_send_check.violations != 0
        || dut.u_regs.u_tolerance_receive.u_receive_check.violations != 0) begin
      fail("SYNC_TOL crossing violations");
    end

    $display("frame pairs %0d %0d %0d %0d, grants %0d, write and read in one cycle %0d, overflows %0d %0d %0d %0d",
             pairs[0], pairs[1], pairs[2], pairs[3], grants, contention,
             overflows[0], overflows[1], overflows[2], overflows[3]);
    $display("frame pairs of two frames %0d", mixed_pairs);
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    forever begin
      #10us;
      if ($realtime >= watchdog_us * 1us) begin
        fail("watchdog");
        $finish;
      end
    end
  end

endmodule

// the entry of a mailbox transfer stays unchanged until the sender has seen the transfer taken
module mailbox_send_check #(
  parameter int WIDTH = 8
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic [3:0][WIDTH-1:0] entries,
  input logic [1:0]            sent_index,
  input logic                  toggle,
  input logic                  seen_sync
);

  int               transfers = 0;
  int               violations = 0;
  logic [WIDTH-1:0] entry_before;
  logic [1:0]       index_before;
  logic             toggle_before;
  bit               outstanding_before = 0;
  bit               started = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      started = 0;
    end else begin
      if (started && outstanding_before && entries[index_before] !== entry_before) begin
        violations++;
        $display("BENCH FAIL %0t %m: entry %0d changed from %0h to %0h while its transfer was outstanding",
                 $time, index_before, entry_before, entries[index_before]);
      end
      if (started && toggle !== toggle_before) begin
        transfers++;
      end
      started = 1;
    end
    entry_before = entries[sent_index];
    index_before = sent_index;
    toggle_before = toggle;
    outstanding_before = rst_n && toggle !== seen_sync;
  end

endmodule

// every entry that the receiver loads has been settled for a destination clock period, the max delay
// allowed on the entries. The period is the shortest edge spacing seen, because a stopped clock leaves
// a long gap before its first edge.
module mailbox_receive_check #(
  parameter int WIDTH = 8
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic [3:0][WIDTH-1:0] entries,
  input logic [1:0]            index_sync,
  input logic                  update,
  input logic [1:0]            update_delayed
);

  int                    transfers = 0;
  int                    loads = 0;
  int                    violations = 0;
  realtime               changed_at [4];
  logic [3:0][WIDTH-1:0] entries_before;
  realtime               last_edge = -1.0;
  realtime               period = 0.0;

  always @(entries) begin
    for (int i = 0; i < 4; i++) begin
      if (entries[i] !== entries_before[i]) begin
        changed_at[i] = $realtime;
      end
    end
    entries_before = entries;
  end

  always @(posedge clk) begin
    if (last_edge >= 0.0 && (period == 0.0 || $realtime - last_edge < period)) begin
      period = $realtime - last_edge;
    end
    last_edge = $realtime;
    if (rst_n && (update || update_delayed != 2'b00)) begin
      loads++;
      if (update) begin
        transfers++;
      end
      if (period == 0.0 || $realtime - changed_at[index_sync] < period) begin
        violations++;
        $display("BENCH FAIL %0t %m: entry %0d loaded %0.3f ns after it changed, within the %0.3f ns period",
                 $time, index_sync, $realtime - changed_at[index_sync], period);
      end
    end
  end

endmodule

bind rch_mailbox_send mailbox_send_check #(.WIDTH(WIDTH)) u_send_check (
  .clk(clk), .rst_n(rst_n), .entries(entries), .sent_index(sent_index), .toggle(toggle), .seen_sync(seen_sync));

bind rch_mailbox_receive mailbox_receive_check #(.WIDTH(WIDTH)) u_receive_check (
  .clk(clk), .rst_n(rst_n), .entries(entries), .index_sync(index_sync), .update(update),
  .update_delayed(update_delayed));
