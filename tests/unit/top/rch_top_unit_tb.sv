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

  bit        delivered [4][1024];

  always @(posedge core_clk) begin
    if (waiting && !dut.core_clear[4] && !(fmt_valid && {fmt_last, fmt_group, fmt_data} == waiting_value)) begin
      fail("fmt_valid fell or the word changed without a transfer");
    end
    waiting = fmt_valid && !fmt_ready;
    waiting_value = {fmt_last, fmt_group, fmt_data};
    if (dut.core_clear[4]) begin
      pair_word = 0;
    end
    if (fmt_valid && fmt_ready) begin
      if (pair_word == 0) begin
        pair_group = fmt_group;
        pair_frame = int'(fmt_data[31:20]);
      end else if (fmt_group != 2'(pair_group)) begin
        fail("frame pairs interleaved");
      end
      if (fmt_data != expected_word(pair_group, pair_frame, pair_word)) begin
        fail($sformatf("group %0d frame %0d word %0d is %h, expected %h", pair_group, pair_frame, pair_word,
                       fmt_data, expected_word(pair_group, pair_frame, pair_word)));
      end
      if (fmt_last != (pair_word == 127)) begin
        fail("fmt_last misplaced");
      end
      pair_word++;
      if (pair_word == 128) begin
        pair_word = 0;
        if (pairs[pair_group] > 0 && pair_frame <= last_frame[pair_group]) begin
          fail($sformatf("group %0d sent frame %0d after %0d", pair_group, pair_frame, last_frame[pair_group]));
        end
        if (contiguous[pair_group] && pairs[pair_group] > 0 && pair_frame != last_frame[pair_group] + 1) begin
          fail($sformatf("group %0d sent frame %0d after %0d", pair_group, pair_frame, last_frame[pair_group]));
        end
        if (pair_frame >= 0 && pair_frame < 1024) begin
          delivered[pair_group][pair_frame] = 1;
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
    return frame < 64 && (mark_missed[group][0][frame] || mark_missed[group][1][frame]);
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
          if (!mark_lost(g, k) && (k >= 1024 || !delivered[g][k])) begin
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
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #2ms;
    fail("watchdog");
    $finish;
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
