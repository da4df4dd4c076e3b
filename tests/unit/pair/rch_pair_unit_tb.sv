`timescale 1ns/1ps
// looks inside the partition to time the stop sequence and to follow every elastic-buffer word
module rch_pair_unit_tb;

  localparam int OWN_TAPS = 5;
  localparam logic [1:0] GRP = 2'd2;

  localparam int ST_STOPPED = 0;
  localparam int ST_RELEASE = 1;
  localparam int ST_WAIT = 2;
  localparam int ST_RESTORE = 3;
  localparam int ST_RUN = 4;
  localparam int ST_SAVE = 5;
  localparam int ST_CLOSE = 6;
  localparam int ST_SOFT = 7;

  logic        smp_clk = 0;
  logic        smp_run = 1;
  logic        smp_clk_stable = 0;
  logic [23:0] smp_data = 0;
  logic        core_clk = 0;
  logic        core_rst_n = 1;
  logic        core_clear = 0;
  logic [30:0] eb_word;
  logic        eb_restart;
  logic        eb_track;
  logic        eb_valid;
  logic [1:0]  eb_ready = 2'b00;
  logic        ring_clk = 0;
  logic        ring_rst_n = 1;
  logic [7:0]  ring_in = 0;
  logic [7:0]  ring_out;
  logic        por_n = 1;
  logic [5:0]  scan_out;

  int errors = 0;
  int seed = 1;

  rch_pair #(.OWN_TAPS(OWN_TAPS)) dut (
    .smp_clk(smp_clk), .smp_clk_stable(smp_clk_stable), .smp_data(smp_data),
    .core_clk(core_clk), .core_rst_n(core_rst_n), .core_clear(core_clear),
    .eb_word(eb_word), .eb_restart(eb_restart), .eb_track(eb_track), .eb_valid(eb_valid), .eb_ready(eb_ready),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in(ring_in), .ring_out(ring_out),
    .grp_id(GRP), .por_n(por_n), .scan_mode(1'b0), .scan_en(1'b0), .scan_in(6'b0), .scan_out(scan_out));

  task automatic fail(input string text);
    $display("BENCH FAIL at %0t: %s", $time, text);
    errors++;
  endtask

  // clocks; the sample clock stops low
  real smp_period = 7.5;
  initial begin
    void'($value$plusargs("smp_period=%f", smp_period));
    forever begin
      #(smp_period / 2);
      if (smp_clk) smp_clk = 0;
      else if (smp_run) smp_clk = 1;
    end
  end
  initial begin
    #1.3;
    forever #3.73 core_clk = ~core_clk;
  end
  initial forever #20 ring_clk = ~ring_clk;

  // sample edge bookkeeping
  int smp_edges = 0;
  int last_gated_edge = -1;
  always @(posedge smp_clk) begin
    smp_edges++;
    smp_data <= $urandom;
    #0.1;
    if (dut.gated_clk) begin
      last_gated_edge = smp_edges;
    end
  end

  // the group reset may change only with the gate closed
  bit por_done = 0;
  always @(dut.group_rst_track_a_n or dut.group_rst_track_b_n or dut.group_rst_buffer_n or dut.group_rst_store_n) begin
    if (por_done && dut.u_stop_gate.u_gate.latched !== 1'b0) begin
      fail("group reset changed with the gate open");
    end
  end

  // ring access
  logic [2:0] node;
  assign node = {1'b0, GRP};

  task automatic ring_access(input bit write, input logic [2:0] target, input logic [7:0] address,
                             input logic [7:0] data, output logic [7:0] read_data, output logic [7:0] status);
    logic [7:0] packet [4];
    logic [7:0] got [4];
    packet[0] = {1'b1, write, target, 3'b000};
    packet[1] = address;
    packet[2] = data;
    packet[3] = 8'h00;
    for (int i = 0; i <= 4; i++) begin
      @(negedge ring_clk);
      if (i > 0) got[i-1] = ring_out;
      ring_in = (i < 4) ? packet[i] : 8'h00;
    end
    @(negedge ring_clk);
    if (got[0] !== packet[0] || got[1] !== packet[1]) fail("ring header or address changed");
    read_data = got[2];
    status = got[3];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data, input bit expect_error = 0);
    logic [7:0] read_data, status;
    ring_access(1, node, address, data, read_data, status);
    if (status !== (expect_error ? 8'h02 : 8'h01)) fail($sformatf("ring write %02x status %02x", address, status));
    if (read_data !== data) fail("ring write data not passed on");
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] value, input bit expect_error = 0);
    logic [7:0] status;
    ring_access(0, node, address, 8'h00, value, status);
    if (status !== (expect_error ? 8'h02 : 8'h01)) fail($sformatf("ring read %02x status %02x", address, status));
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [7:0] expected);
    logic [7:0] value;
    ring_read(address, value);
    if (value !== expected) fail($sformatf("register %02x reads %02x, expected %02x", address, value, expected));
  endtask

  // elastic buffer model
  logic [31:0] expected [2][$];
  int          bit_count [2];
  logic [30:0] partial [2];
  bit          mark [2];
  int          pushed [2];
  int          written [2];
  int          presented [2];
  int          dropped_words [2];
  int          lost_at_stop [2];
  int          complete_edge [2];
  int          marks_seen [2];

  function automatic logic track_bit_valid(int t);
    return t == 0 ? dut.bit_valid_a : dut.bit_valid_b;
  endfunction
  function automatic logic track_bit_value(int t);
    return t == 0 ? dut.bit_value_a : dut.bit_value_b;
  endfunction
  function automatic logic track_full(int t);
    return t == 0 ? dut.u_eb_write_a.full : dut.u_eb_write_b.full;
  endfunction

  int gated_edges = 0;
  always @(posedge dut.gated_clk) begin
    gated_edges++;
    store_check();
    for (int t = 0; t < 2; t++) begin
      if (t == 0 ? dut.written_a : dut.written_b) written[t]++;
    end
    for (int t = 0; t < 2; t++) begin
      if (track_bit_valid(t)) begin
        partial[t][bit_count[t]] = track_bit_value(t);
        bit_count[t]++;
        if (bit_count[t] == 31) begin
          bit_count[t] = 0;
          if (track_full(t)) begin
            if (pushed[t] - presented[t] < 120) fail("word dropped with room in the buffer");
            dropped_words[t]++;
            mark[t] = 1;
          end else begin
            expected[t].push_back({mark[t], partial[t]});
            pushed[t]++;
            complete_edge[t] = gated_edges;
            mark[t] = 0;
          end
        end
      end
    end
  end

  // a group reset discards the partial word and any word not yet written
  always @(negedge dut.group_rst_buffer_n) begin
    if (por_done) begin
      for (int t = 0; t < 2; t++) begin
        bit_count[t] = 0;
        mark[t] = 1;
        while (pushed[t] > written[t]) begin
          if (gated_edges - complete_edge[t] > 2) fail("a completed word was lost long before the stop");
          void'(expected[t].pop_back());
          pushed[t]--;
          lost_at_stop[t]++;
        end
      end
    end
  end

  // core side: order, data, marks and the transfer rule
  int ready_low [2];
  int ready_high [2];
  int last_presented_track = 0;
  bit presented_last_edge = 0;
  int late_max = 0;
  int clear_high_edges = 0;
  int edges_since_clear = 100;
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (eb_valid) begin
        int t;
        t = eb_track;
        if (ready_low[t] > late_max) late_max = ready_low[t];
        if (ready_low[t] >= 4) fail($sformatf("track %0d word %0d edges after ready fell", t, ready_low[t]));
        if (clear_high_edges >= 2 || (clear_high_edges == 0 && edges_since_clear < 4)) fail($sformatf("word presented during a core clear, %0d %0d", clear_high_edges, edges_since_clear));
        if (expected[t].size() == 0) begin
          fail($sformatf("track %0d presented a word that was never written", t));
        end else begin
          logic [31:0] want;
          want = expected[t].pop_front();
          if ({eb_restart, eb_word} !== want) begin
            fail($sformatf("track %0d word %08x, expected %08x", t, {eb_restart, eb_word}, want));
          end
        end
        if (t == last_presented_track && presented_last_edge && ready_high[1-t] >= 5 && expected[1-t].size() >= 6) begin
          fail("a track was served twice in a row while its partner waited");
        end
        last_presented_track = t;
        presented[t]++;
        if (eb_restart) marks_seen[t]++;
      end
    end
    // words flushed from the read pipeline by a core clear are lost
    if (dut.u_eb_read.clear) begin
      if (dut.u_eb_read.fetch_valid) begin
        void'(expected[dut.u_eb_read.fetch_track].pop_front());
        presented[dut.u_eb_read.fetch_track]++;
      end
      if (dut.u_eb_read.read_enable) begin
        void'(expected[dut.u_eb_read.read_address[7]].pop_front());
        presented[dut.u_eb_read.read_address[7]]++;
      end
    end
    presented_last_edge = core_rst_n && eb_valid;
    for (int t = 0; t < 2; t++) begin
      ready_low[t] = eb_ready[t] ? 0 : ready_low[t] + 1;
      ready_high[t] = eb_ready[t] ? ready_high[t] + 1 : 0;
    end
    if (core_clear) begin
      clear_high_edges++;
      edges_since_clear = 0;
    end else begin
      clear_high_edges = 0;
      edges_since_clear++;
    end
  end

  // state store model
  logic [63:0] saved [8][6];
  bit          slot_valid_model [8];
  logic [7:0]  init_main_model = 8'h80;
  logic [7:0]  init_freq_model = 8'h00;
  int          save_writes = 0;
  int          save_first_edge = -1;
  int          loads = 0;
  int          load_edges [6];
  logic [2:0]  restore_slot_model = 0;
  logic [2:0]  save_slot_model = 0;

  function automatic logic [63:0] init_word(int select);
    logic [63:0] w = 0;
    int f;
    if (select == 0) w[47:32] = {2'b00, init_main_model, 6'b0};
    if (select == 2) begin
      f = int'(16'hFAE1) + 16 * int'($signed(init_freq_model));
      w[47:32] = f > 'hFFFF ? 16'hFFFF : 16'(f);
    end
    return w;
  endfunction

  bit expect_restore_valid = 0;
  logic [2:0] expect_restore_slot = 0;

  task automatic store_check();
    if (dut.u_state_store.sram_enable && dut.u_state_store.save_active) begin
      int w;
      logic [63:0] want;
      w = dut.u_state_store.word;
      want = (w < 3) ? dut.state_word_a : dut.state_word_b;
      if (dut.state_word_select !== 2'(w % 3)) fail("save selects the wrong state word");
      if (dut.u_state_store.sram_address !== {save_slot_model, 2'b00, 3'(w)}) fail("save address");
      if (dut.u_state_store.sram_write_data !== want) fail("save data differs from the track state");
      if (save_writes == 0) save_first_edge = smp_edges;
      if (w != save_writes) fail("save words out of order");
      saved[save_slot_model][w] = want;
      save_writes++;
    end
    if (dut.state_load_a || dut.state_load_b) begin
      int w;
      logic [63:0] want;
      w = (dut.state_load_b ? 3 : 0) + dut.state_load_select;
      if (w != loads) fail("restore words out of order");
      want = expect_restore_valid ? saved[expect_restore_slot][w] : init_word(dut.state_load_select);
      if (dut.state_load_data !== want) begin
        fail($sformatf("restore word %0d is %016x, expected %016x", w, dut.state_load_data, want));
      end
      load_edges[w] = gated_edges;
      loads++;
    end
  endtask

  // sequences
  task automatic power_on(bit flag);
    int n;
    por_done = 0;
    smp_clk_stable = flag;
    por_n = 0;
    core_rst_n = 0;
    ring_rst_n = 0;
    #100;
    for (int t = 0; t < 2; t++) begin
      expected[t].delete();
      bit_count[t] = 0;
      mark[t] = 1;
      pushed[t] = 0;
      written[t] = 0;
      presented[t] = 0;
    end
    for (int i = 0; i < 8; i++) slot_valid_model[i] = 0;
    init_main_model = 8'h80;
    init_freq_model = 8'h00;
    save_slot_model = 0;
    #($urandom_range(0, 7000) * 0.001);
    por_n = 1;
    n = 0;
    while (!(dut.group_rst_track_a_n && dut.group_rst_track_b_n && dut.group_rst_buffer_n && dut.group_rst_store_n &&
             dut.por_rst_control_n && dut.por_rst_config_n && dut.por_rst_buffer_n)) begin
      @(posedge smp_clk);
      n++;
      #0.1;
    end
    $display("power-on: sample resets released at edge %0d with the flag %s", n, flag ? "high" : "low");
    if (n != 3) fail("sample reset release is not 3 cycles");
    por_done = 1;
    @(posedge core_clk);
    core_rst_n = 1;
    @(posedge ring_clk);
    ring_rst_n = 1;
  endtask

  task automatic smp_cycles(int n);
    repeat (n) @(posedge smp_clk);
  endtask

  task automatic wait_state(int target, int limit = 2000);
    int n = 0;
    while (int'(dut.u_stop_ctrl.state) != target) begin
      @(posedge smp_clk);
      n++;
      if (n > limit) begin
        fail($sformatf("stop controller never reached state %0d", target));
        return;
      end
    end
  endtask

  // the pin changes at a random point inside a sample cycle
  task automatic set_flag(bit value, output int edge_before);
    @(posedge smp_clk);
    #($urandom_range(500, 6500) * 0.001 * smp_period / 7.5);
    edge_before = smp_edges;
    smp_clk_stable = value;
  endtask

  // flags as the restore reads them, taken at the falling edge before it starts
  logic [7:0] slot_valid_settled;
  logic [1:0] overflow_settled;
  logic [7:0] slot_valid_at_restore;
  logic [1:0] overflow_at_restore;
  logic [7:0] slot_clear_settled;
  logic [1:0] overflow_clear_settled;
  always @(negedge smp_clk) begin
    slot_valid_settled = dut.slot_valid;
    overflow_settled = dut.u_regs.overflow;
    slot_clear_settled = dut.u_regs.slot_valid_update;
    overflow_clear_settled = dut.u_regs.status_update;
  end
  always @(posedge dut.restore_active) begin
    slot_valid_at_restore = slot_valid_settled;
    overflow_at_restore = overflow_settled;
  end

  // clears taken from the restore's first edge on, when the restore no longer sees them, even where
  // the flag is already clear
  bit watch_late_clears = 0;
  int edges_after_restore = 1000;
  task automatic late_clear_check(input logic [7:0] slot_clear, input logic [1:0] overflow_clear, input int edge_count);
    if (watch_late_clears && (slot_clear !== 8'h00 || overflow_clear !== 2'b00)) begin
      fail($sformatf("slot clears %02x and overflow clears %02b taken %0d cycles after the restore started",
                     slot_clear, overflow_clear, edge_count));
    end
  endtask
  always @(posedge dut.restore_active) begin
    late_clear_check(slot_clear_settled, overflow_clear_settled, 0);
    edges_after_restore = 0;
  end
  always @(negedge smp_clk) begin
    if (edges_after_restore < 40) begin
      edges_after_restore++;
      late_clear_check(dut.u_regs.slot_valid_update, dut.u_regs.status_update, edges_after_restore);
    end
  end

  int gated_edges_at_open = 0;
  always @(posedge dut.gate_enable) gated_edges_at_open = gated_edges;

  task automatic restart(input logic [2:0] slot, input bit from_slot);
    int pin_edge;
    int gate_edge;
    expect_restore_valid = from_slot;
    expect_restore_slot = slot;
    loads = 0;
    set_flag(1, pin_edge);
    wait_state(ST_WAIT);
    while (last_gated_edge <= pin_edge) @(posedge smp_clk);
    gate_edge = last_gated_edge;
    $display("restart: first gated edge %0d cycles after the pin rose", gate_edge - pin_edge);
    if (gate_edge - pin_edge != 7) fail("gate opened at the wrong time");
    wait_state(ST_RUN);
    smp_cycles(2);
    if (loads != 6) fail($sformatf("restore loaded %0d words", loads));
    $display("restore: words loaded at gated edges %0d to %0d", load_edges[0] - gated_edges_at_open,
             load_edges[5] - gated_edges_at_open);
    if (load_edges[0] - gated_edges_at_open != 7 || load_edges[5] - gated_edges_at_open != 12) fail("restore timing");
  endtask

  // stop and leave the clock off
  task automatic stop(input bit expect_save);
    int pin_edge;
    int closed_edge;
    save_writes = 0;
    set_flag(0, pin_edge);
    wait_state(ST_STOPPED);
    smp_cycles(3);
    closed_edge = last_gated_edge + 1;
    $display("stop: gate closed %0d cycles after the pin fell, %0d save writes", closed_edge - pin_edge, save_writes);
    // the synchronizer takes 2 cycles in simulation, which leaves the 3 of a metastable first stage unseen
    if (closed_edge - pin_edge != (expect_save ? 10 : 4)) fail("gate closed at the wrong time");
    if (expect_save) begin
      if (save_writes != 6) fail("save did not write 6 words");
      else slot_valid_model[save_slot_model] = 1;
    end else if (save_writes != 0) begin
      fail("a save ran where none was expected");
    end
    if (dut.group_rst_track_a_n !== 1'b0) fail("group reset not asserted while stopped");
    smp_cycles(32 - (smp_edges - pin_edge));
    smp_run = 0;
  endtask

  task automatic clock_on();
    smp_run = 1;
    smp_cycles(6);
  endtask

  task automatic check_slot_valid();
    logic [7:0] want;
    for (int i = 0; i < 8; i++) want[i] = slot_valid_model[i];
    ring_expect(8'h04, want);
  endtask

  // a ring write whose data byte passes the node about 100 ns after the call's first falling edge
  task automatic command_after(input real delay_ns);
    fork
      ring_write(8'h01, 8'h01);
      begin
        @(negedge ring_clk);
        #(delay_ns);
      end
    join_any
  endtask

  // eb_ready pattern
  int ready_mode = 0;
  always @(posedge core_clk) begin
    if (!core_rst_n) eb_ready <= 0;
    else case (ready_mode)
      0: eb_ready <= {($urandom_range(0, 9) < 7), ($urandom_range(0, 9) < 7)};
      1: eb_ready <= 2'b11;
      2: eb_ready <= 2'b00;
      default: eb_ready <= {($urandom_range(0, 1) == 1), 1'b0};
    endcase
  end

  // crossing checks: six mailboxes, each with its sender and receiver, and the two clear senders
  int crossing_checks = 0;
  int crossing_active = 0;
  int crossing_violations = 0;
  int mailbox_sent = 0;
  int mailbox_taken = 0;
  int mailbox_loads = 0;
  int clear_sent = 0;
  int clear_merged = 0;

  task automatic count_send(input int transfers, input int violations);
    crossing_checks++;
    crossing_active += transfers > 0;
    crossing_violations += violations;
    mailbox_sent += transfers;
  endtask

  task automatic count_receive(input int transfers, input int loads, input int violations);
    crossing_checks++;
    crossing_active += transfers > 0;
    crossing_violations += violations;
    mailbox_taken += transfers;
    mailbox_loads += loads;
  endtask

  task automatic count_clear(input int transfers, input int merged, input int violations);
    crossing_checks++;
    crossing_active += transfers > 0;
    crossing_violations += violations;
    clear_sent += transfers;
    clear_merged += merged;
  endtask

  task automatic crossing_summary();
    crossing_checks = 0;
    crossing_active = 0;
    crossing_violations = 0;
    mailbox_sent = 0;
    mailbox_taken = 0;
    mailbox_loads = 0;
    clear_sent = 0;
    clear_merged = 0;
    count_send(dut.u_regs.u_save_slot_send.u_send_check.transfers, dut.u_regs.u_save_slot_send.u_send_check.violations);
    count_send(dut.u_regs.u_restore_slot_send.u_send_check.transfers, dut.u_regs.u_restore_slot_send.u_send_check.violations);
    count_send(dut.u_regs.u_lms_config_send.u_send_check.transfers, dut.u_regs.u_lms_config_send.u_send_check.violations);
    count_send(dut.u_regs.u_loop_config_send.u_send_check.transfers, dut.u_regs.u_loop_config_send.u_send_check.violations);
    count_send(dut.u_regs.u_init_main_send.u_send_check.transfers, dut.u_regs.u_init_main_send.u_send_check.violations);
    count_send(dut.u_regs.u_init_freq_send.u_send_check.transfers, dut.u_regs.u_init_freq_send.u_send_check.violations);
    count_receive(dut.u_regs.u_save_slot_receive.u_receive_check.transfers,
                  dut.u_regs.u_save_slot_receive.u_receive_check.loads,
                  dut.u_regs.u_save_slot_receive.u_receive_check.violations);
    count_receive(dut.u_regs.u_restore_slot_receive.u_receive_check.transfers,
                  dut.u_regs.u_restore_slot_receive.u_receive_check.loads,
                  dut.u_regs.u_restore_slot_receive.u_receive_check.violations);
    count_receive(dut.u_regs.u_lms_config_receive.u_receive_check.transfers,
                  dut.u_regs.u_lms_config_receive.u_receive_check.loads,
                  dut.u_regs.u_lms_config_receive.u_receive_check.violations);
    count_receive(dut.u_regs.u_loop_config_receive.u_receive_check.transfers,
                  dut.u_regs.u_loop_config_receive.u_receive_check.loads,
                  dut.u_regs.u_loop_config_receive.u_receive_check.violations);
    count_receive(dut.u_regs.u_init_main_receive.u_receive_check.transfers,
                  dut.u_regs.u_init_main_receive.u_receive_check.loads,
                  dut.u_regs.u_init_main_receive.u_receive_check.violations);
    count_receive(dut.u_regs.u_init_freq_receive.u_receive_check.transfers,
                  dut.u_regs.u_init_freq_receive.u_receive_check.loads,
                  dut.u_regs.u_init_freq_receive.u_receive_check.violations);
    count_clear(dut.u_regs.u_slot_valid_send.u_clear_check.transfers, dut.u_regs.u_slot_valid_send.u_clear_check.merged,
                dut.u_regs.u_slot_valid_send.u_clear_check.violations);
    count_clear(dut.u_regs.u_status_send.u_clear_check.transfers, dut.u_regs.u_status_send.u_clear_check.merged,
                dut.u_regs.u_status_send.u_clear_check.violations);
    $display("crossings: %0d mailbox transfers sent, %0d taken with %0d loads, %0d clear transfers with %0d clears merged, %0d violations",
             mailbox_sent, mailbox_taken, mailbox_loads, clear_sent, clear_merged, crossing_violations);
    if (crossing_violations != 0) fail($sformatf("%0d crossing violations", crossing_violations));
    if (mailbox_sent == 0 || mailbox_taken == 0) fail("no mailbox transfer was checked");
  endtask

  // held registers: SAVE_SLOT, RESTORE_SLOT, LMS_CONFIG, LOOP_CONFIG, INIT_MAIN and INIT_FREQ
  localparam logic [7:0] HELD_ADDRESS [6] = '{8'h02, 8'h03, 8'h05, 8'h06, 8'h07, 8'h08};
  localparam logic [7:0] HELD_MASK [6] = '{8'h07, 8'h07, 8'h1f, 8'hff, 8'hff, 8'hff};

  function automatic logic [7:0] held_landed(int i);
    case (i)
      0: return {5'b00000, dut.save_slot};
      1: return {5'b00000, dut.restore_slot};
      2: return {3'b000, dut.lms_freeze, dut.lms_shift};
      3: return {dut.ki_shift, dut.kp_shift};
      4: return dut.init_main;
      default: return dut.init_freq;
    endcase
  endfunction

  function automatic bit held_pending(int i);
    case (i)
      0: return dut.u_regs.save_slot_toggle !== dut.u_regs.save_slot_seen || dut.u_regs.u_save_slot_send.dirty;
      1: return dut.u_regs.restore_slot_toggle !== dut.u_regs.restore_slot_seen || dut.u_regs.u_restore_slot_send.dirty;
      2: return dut.u_regs.lms_config_toggle !== dut.u_regs.lms_config_seen || dut.u_regs.u_lms_config_send.dirty;
      3: return dut.u_regs.loop_config_toggle !== dut.u_regs.loop_config_seen || dut.u_regs.u_loop_config_send.dirty;
      4: return dut.u_regs.init_main_toggle !== dut.u_regs.init_main_seen || dut.u_regs.u_init_main_send.dirty;
      default: return dut.u_regs.init_freq_toggle !== dut.u_regs.init_freq_seen || dut.u_regs.u_init_freq_send.dirty;
    endcase
  endfunction

  logic [7:0] held_value [6];

  task automatic held_write(int i, logic [7:0] data);
    ring_write(HELD_ADDRESS[i], data);
    held_value[i] = data & HELD_MASK[i];
    case (i)
      0: save_slot_model = held_value[i][2:0];
      1: restore_slot_model = held_value[i][2:0];
      4: init_main_model = held_value[i];
      5: init_freq_model = held_value[i];
      default: ;
    endcase
  endtask

  // the last value lands and its transfers are acknowledged within 40 sample cycles
  task automatic held_check(int i);
    int n = 0;
    while ((held_landed(i) !== held_value[i] || held_pending(i)) && n < 40) begin
      @(posedge smp_clk);
      n++;
    end
    if (held_landed(i) !== held_value[i]) begin
      fail($sformatf("register %02x landed as %02x, expected %02x", HELD_ADDRESS[i], held_landed(i), held_value[i]));
    end
    if (held_pending(i)) fail($sformatf("register %02x still has a transfer pending", HELD_ADDRESS[i]));
  endtask

  // each held register steps forward through its four entries with every bit set and then cleared, then
  // turns back once from each entry, on the fifth of five writes made while stopped. The odd count of
  // the first part leaves every toggle high into the stops, so a receiver that loads without a transfer
  // shows the stale entry of its index.
  task automatic mailbox_walk();
    ready_mode = 0;
    restart(restore_slot_model, slot_valid_model[restore_slot_model]);
    for (int k = 0; k < 9; k++) begin
      for (int i = 0; i < 6; i++) begin
        held_write(i, k < 4 ? 8'hff : k < 8 ? 8'h00 : 8'ha5);
        held_check(i);
      end
    end

    for (int round = 0; round < 4; round++) begin
      smp_cycles(200);
      stop(1);
      for (int k = 1; k <= 5; k++) begin
        for (int i = 0; i < 6; i++) held_write(i, held_value[i] ^ (8'h11 * k));
      end
      for (int i = 0; i < 6; i++) ring_expect(HELD_ADDRESS[i], held_value[i]);
      clock_on();
      restart(restore_slot_model, slot_valid_model[restore_slot_model]);
      if (dut.active_slot !== restore_slot_model) begin
        fail($sformatf("restored slot %0d, expected %0d", dut.active_slot, restore_slot_model));
      end
      for (int i = 0; i < 6; i++) held_check(i);

      // two more transfers step every index on by one entry for the next round
      for (int i = 0; i < 6; i++) begin
        held_write(i, ~held_value[i]);
        held_check(i);
        held_write(i, held_value[i] ^ 8'h3c);
        held_check(i);
      end
    end
  endtask

  // two writes to each held register while the sample clock is stopped, then the restart
  task automatic held_writes();
    power_on(0);
    smp_cycles(20);
    smp_run = 0;
    ring_write(8'h08, 8'hf8);
    ring_write(8'h08, 8'h08);
    init_freq_model = 8'h08;
    ring_write(8'h03, 8'h03);
    ring_write(8'h03, 8'h04);
    restore_slot_model = 4;
    ring_write(8'h07, 8'h40);
    ring_write(8'h07, 8'h90);
    init_main_model = 8'h90;
    ring_write(8'h05, 8'h06);
    ring_write(8'h05, 8'h05);
    ring_write(8'h06, 8'h82);
    ring_write(8'h06, 8'h73);
    ring_write(8'h02, 8'h01);
    ring_write(8'h02, 8'h02);
    save_slot_model = 2;
    ring_write(8'h04, 8'h10);
    ring_write(8'h04, 8'h20);
    ring_write(8'h09, 8'h02);
    ring_write(8'h09, 8'h04);
    ring_expect(8'h08, 8'h08);
    ring_expect(8'h03, 8'h04);
    clock_on();

    ready_mode = 0;
    restart(3'd4, 0);
    if (dut.active_slot !== 3'd4) fail($sformatf("restored slot %0d, expected 4", dut.active_slot));
    if (dut.init_freq !== 8'h08) fail($sformatf("INIT_FREQ landed as %02x, expected 08", dut.init_freq));
    if (dut.init_main !== 8'h90) fail($sformatf("INIT_MAIN landed as %02x, expected 90", dut.init_main));
    if (dut.lms_shift !== 4'h5 || dut.kp_shift !== 4'h3 || dut.ki_shift !== 4'h7) fail("configuration copies");
    if (dut.save_slot !== 3'd2) fail($sformatf("SAVE_SLOT landed as %0d, expected 2", dut.save_slot));
    smp_cycles(500);
    stop(1);
    clock_on();
    check_slot_valid();
    ring_expect(8'h08, 8'h08);
    ring_expect(8'h03, 8'h04);
    mailbox_walk();

    crossing_summary();
    if (crossing_active < crossing_checks) begin
      fail($sformatf("only %0d of %0d crossing checks saw a transfer", crossing_active, crossing_checks));
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  logic [1:0] overflow_model = 2'b00;
  bit         from_slot_model = 0;

  function automatic string source_name(bit from_slot);
    return from_slot ? "the slot" : "the initial values";
  endfunction

  // a stop that saves into one slot, then ring writes made while the clock is off, each its own packet
  // and at least 6 ring cycles after the one before, then the restart. A clear written while stopped
  // must reach its flag before the restore reads it, however many clears of other flags come after it.
  task automatic stopped_writes(input logic [2:0] save, input logic [15:0] writes [$], input bit flag_at_return);
    logic [7:0] flags_after;
    logic [7:0] cleared = 8'h00;
    logic [7:0] cleared_again = 8'h00;
    logic [1:0] overflow_cleared = 2'b00;
    bit         from_slot;

    held_write(0, 8'(save));
    smp_cycles(100);
    stop(1);

    // writes while stopped
    foreach (writes[k]) begin
      logic [7:0] address;
      logic [7:0] data;
      bit         held = 0;
      address = writes[k][15:8];
      data = writes[k][7:0];
      for (int i = 0; i < 6; i++) begin
        if (HELD_ADDRESS[i] == address) begin
          held_write(i, data);
          held = 1;
        end
      end
      if (!held) ring_write(address, data);
      if (address == 8'h04) begin
        cleared_again |= cleared & data;
        cleared |= data;
      end
      if (address == 8'h09) overflow_cleared |= data[2:1];
    end

    // the flags read unchanged until the clock returns
    check_slot_valid();
    ring_expect(8'h09, {3'b000, 1'b0, from_slot_model, overflow_model, 1'b1});
    for (int i = 0; i < 8; i++) begin
      if (cleared[i]) slot_valid_model[i] = 0;
      flags_after[i] = slot_valid_model[i];
    end
    overflow_model &= ~overflow_cleared;
    from_slot = slot_valid_model[restore_slot_model];
    from_slot_model = from_slot;

    // clock back, with the flag raised at the first edge or 6 cycles later
    smp_run = 1;
    if (!flag_at_return) smp_cycles(6);
    restart(restore_slot_model, from_slot);
    $display("restore of slot %0d after slot clears %02x and overflow clears %02b: from %s, flags %02x and overflow %02b as it started",
             restore_slot_model, cleared, overflow_cleared, source_name(dut.restore_from_slot), slot_valid_at_restore,
             overflow_at_restore);
    if (slot_valid_at_restore !== flags_after) begin
      fail($sformatf("restore started with flags %02x, expected %02x", slot_valid_at_restore, flags_after));
    end
    if (overflow_at_restore !== overflow_model) begin
      fail($sformatf("restore started with overflow %0b, expected %0b", overflow_at_restore, overflow_model));
    end
    if (dut.active_slot !== restore_slot_model) fail($sformatf("restored slot %0d, expected %0d", dut.active_slot, restore_slot_model));
    if (dut.restore_from_slot !== from_slot) begin
      fail($sformatf("restore came from %s, expected %s", source_name(dut.restore_from_slot), source_name(from_slot)));
    end
    ring_expect(8'h09, {3'b000, 1'b1, from_slot, overflow_model, 1'b0});
    check_slot_valid();

    // cleared slots, those cleared twice included, still clear once a late clear would have landed
    smp_cycles(40);
    if ((dut.slot_valid & cleared) !== 8'h00) begin
      fail($sformatf("slots %02x cleared while stopped read valid again", dut.slot_valid & cleared));
    end
    if (cleared_again != 8'h00) $display("slots %02x cleared twice while stopped read %02x", cleared_again, dut.slot_valid & cleared_again);
  endtask

  // a stop that saves into a slot, and the restart from it
  task automatic save_into(input logic [2:0] slot);
    held_write(0, 8'(slot));
    smp_cycles(100);
    stop(1);
    clock_on();
    from_slot_model = slot_valid_model[restore_slot_model];
    restart(restore_slot_model, from_slot_model);
  endtask

  task automatic clears_while_stopped();
    logic [15:0] writes [$];
    $display("sample period %0.3f ns", smp_period);
    watch_late_clears = 1;
    power_on(0);
    smp_cycles(20);
    ready_mode = 0;
    restart(restore_slot_model, 0);

    // RESTORE_SLOT moves on while clears arrive, slot 3 cleared twice
    save_into(3);
    save_into(5);
    writes = '{16'h0303, 16'h08fe, 16'h0304, 16'h0408, 16'h0801, 16'h0305, 16'h0408, 16'h0800, 16'h0300,
               16'h0401, 16'h08fd};
    stopped_writes(0, writes, 1);
    if (dut.init_freq !== 8'hfd) fail($sformatf("INIT_FREQ landed as %02x, expected fd", dut.init_freq));

    // the restore slot's clear between two others
    save_into(6);
    writes = '{16'h0307, 16'h0420, 16'h0790, 16'h0480, 16'h0506, 16'h0440, 16'h08f8};
    stopped_writes(7, writes, 0);

    // four clears, the restore slot's last
    save_into(1);
    save_into(4);
    save_into(6);
    writes = '{16'h0410, 16'h0302, 16'h0402, 16'h0810, 16'h0773, 16'h0440, 16'h0673, 16'h0404};
    stopped_writes(2, writes, 1);

    // two clears, the restore slot's last
    save_into(3);
    writes = '{16'h0304, 16'h08f0, 16'h0408, 16'h0691, 16'h0410};
    stopped_writes(4, writes, 1);

    // clears of other slots leave the restore slot valid
    save_into(1);
    writes = '{16'h0301, 16'h0420, 16'h0808, 16'h0480, 16'h0507, 16'h0782};
    stopped_writes(5, writes, 1);

    // overflow clears of both tracks, through the gated branch
    ready_mode = 2;
    for (int n = 0; n < 6000 && dut.u_regs.overflow !== 2'b11; n++) smp_cycles(1);
    ready_mode = 1;
    smp_cycles(300);
    ready_mode = 0;
    overflow_model = 2'b11;
    ring_expect(8'h09, {3'b000, 1'b1, from_slot_model, overflow_model, 1'b0});
    if (dut.u_regs.overflow !== 2'b11) begin
      $display("no overflow on both tracks, the overflow clears are not checked");
      fail("no overflow");
    end else begin
      writes = '{16'h0301, 16'h0902, 16'h0800, 16'h0904, 16'h0408};
      stopped_writes(6, writes, 1);
    end

    ready_mode = 1;
    smp_cycles(200);
    stop(1);
    clock_on();
    repeat (400) @(posedge core_clk);
    for (int t = 0; t < 2; t++) begin
      if (expected[t].size() != 0) fail($sformatf("track %0d has %0d words never presented", t, expected[t].size()));
    end
    crossing_summary();
    if (crossing_active < crossing_checks) begin
      fail($sformatf("only %0d of %0d crossing checks saw a transfer", crossing_active, crossing_checks));
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  string test = "sequence";

  initial begin
    int pin_edge;
    logic [7:0] value;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int t = 0; t < 2; t++) mark[t] = 1;
    void'($value$plusargs("test=%s", test));
    if (test == "held") begin
      #200;
      held_writes();
    end else if (test == "clears_while_stopped") begin
      #200;
      clears_while_stopped();
    end else if (test != "sequence") begin
      fail($sformatf("unknown test %s", test));
      $finish;
    end

    // power-on with the flag low; por_n starts high for a few cycles of every clock, because a
    // two-state simulator starts the reset distribution low and would give it no falling edge
    #200;
    power_on(0);
    smp_cycles(20);
    if (dut.gate_enable !== 1'b0) fail("gate open with the flag low");

    // registers at reset
    ring_expect(8'h00, {4'(OWN_TAPS), 2'b00, GRP});
    ring_expect(8'h01, 8'h00);
    ring_expect(8'h02, 8'h00);
    ring_expect(8'h03, 8'h00);
    ring_expect(8'h04, 8'h00);
    ring_expect(8'h05, 8'h07);
    ring_expect(8'h06, 8'h91);
    ring_expect(8'h07, 8'h80);
    ring_expect(8'h08, 8'h00);
    ring_expect(8'h09, 8'h01);
    ring_read(8'h0a, value, 1);
    ring_read(8'hff, value, 1);
    ring_write(8'h00, 8'h55, 1);
    ring_write(8'h0b, 8'h55, 1);
    ring_expect(8'h00, {4'(OWN_TAPS), 2'b00, GRP});
    begin
      logic [7:0] read_data, status;
      ring_access(1, 3'd4, 8'h02, 8'h07, read_data, status);
      if (status !== 8'h00 || read_data !== 8'h07) fail("packet for another node was changed");
    end

    // configuration written with the clock off lands before the restore
    smp_run = 0;
    ring_write(8'h07, 8'h11);
    ring_write(8'h07, 8'h9a);
    init_main_model = 8'h9a;
    ring_write(8'h08, 8'h22);
    ring_write(8'h08, 8'h33);
    ring_write(8'h08, 8'hf3);
    init_freq_model = 8'hf3;
    ring_write(8'h05, 8'h02);
    ring_write(8'h05, 8'h1d);
    ring_expect(8'h05, 8'h1d);
    ring_write(8'h06, 8'h5a);
    ring_write(8'h02, 8'h03);
    save_slot_model = 3;
    ring_write(8'h03, 8'h01);
    ring_expect(8'h02, 8'h03);
    ring_expect(8'h03, 8'h01);
    ring_write(8'h01, 8'h01);
    clock_on();

    // first restart restores the initial values of an unsaved slot, and the soft reset was absorbed
    ready_mode = 0;
    restart(3'd1, 0);
    if (dut.lms_shift !== 4'hd || dut.lms_freeze !== 1'b1 || dut.kp_shift !== 4'ha || dut.ki_shift !== 4'h5) fail("configuration copies");
    smp_cycles(10);
    if (int'(dut.u_stop_ctrl.state) != ST_RUN) fail("absorbed soft reset ran");
    ring_expect(8'h09, 8'h10);

    // traffic, then a stop that saves into slot 3
    smp_cycles(3000);
    stop(1);
    ring_write(8'h03, 8'h03);
    clock_on();
    check_slot_valid();
    ring_expect(8'h09, 8'h01);
    restart(3'd3, 1);
    ring_expect(8'h09, 8'h18);
    smp_cycles(2000);

    // a stop while the restore waits is a cancel, with no save
    ring_write(8'h02, 8'h05);
    save_slot_model = 5;
    stop(1);
    clock_on();
    check_slot_valid();
    expect_restore_valid = 1;
    expect_restore_slot = 3;
    set_flag(1, pin_edge);
    wait_state(ST_WAIT);
    smp_cycles(1);
    stop(0);
    clock_on();
    check_slot_valid();
    loads = 0;
    set_flag(1, pin_edge);
    wait_state(ST_RESTORE);
    smp_cycles(3);
    stop(0);
    clock_on();
    check_slot_valid();
    restart(3'd3, 1);
    smp_cycles(1500);

    // soft reset while running: no save, group reset for 4 cycles, restore
    begin
      int assert_edge;
      save_writes = 0;
      loads = 0;
      fork
        ring_write(8'h01, 8'h01);
        begin
          wait_state(ST_SOFT, 200);
          @(negedge dut.group_rst_store_n);
          assert_edge = smp_edges;
          @(posedge dut.group_rst_store_n);
          $display("soft reset: group reset low for %0d cycles", smp_edges - assert_edge);
          if (smp_edges - assert_edge != 4) fail("soft reset length");
        end
      join
      wait_state(ST_RUN);
      smp_cycles(2);
      if (save_writes != 0) fail("soft reset saved");
      if (loads != 6) fail("soft reset did not restore");
    end
    smp_cycles(500);

    // soft reset landing during a restore is deferred until it ends
    stop(1);
    clock_on();
    begin
      bit seen_pending = 0;
      loads = 0;
      fork
        command_after(0);
        begin
          @(posedge ring_clk);
          smp_clk_stable = 1;
        end
      join
      while (int'(dut.u_stop_ctrl.state) != ST_RUN) begin
        @(posedge smp_clk);
        if (dut.u_stop_ctrl.soft_reset_pending && int'(dut.u_stop_ctrl.state) inside {ST_WAIT, ST_RESTORE}) seen_pending = 1;
      end
      if (!seen_pending) fail("soft reset did not land during the restore");
      if (loads != 6) fail("restore cut short by the soft reset");
      @(posedge smp_clk);
      if (int'(dut.u_stop_ctrl.state) != ST_SOFT) fail("deferred soft reset not performed");
      loads = 0;
      expect_restore_valid = 1;
      wait_state(ST_RUN, 100);
      smp_cycles(2);
      if (loads != 6) fail("deferred soft reset did not restore");
    end
    smp_cycles(500);

    // soft reset landing during a save is absorbed by the stop
    begin
      bit seen_pending = 0;
      save_writes = 0;
      fork
        command_after(0);
        begin
          @(posedge ring_clk);
          #45;
          smp_clk_stable = 0;
        end
      join
      while (int'(dut.u_stop_ctrl.state) != ST_STOPPED) begin
        @(posedge smp_clk);
        if (dut.u_stop_ctrl.soft_reset_pending && int'(dut.u_stop_ctrl.state) == ST_SAVE) seen_pending = 1;
      end
      if (!seen_pending) fail("soft reset did not land during the save");
      smp_cycles(4);
      if (save_writes != 6) fail("save cut short by the soft reset");
      slot_valid_model[save_slot_model] = 1;
      if (dut.u_stop_ctrl.soft_reset_pending) fail("soft reset not absorbed");
      expect_restore_valid = 1;
      restart(3'd3, 1);
      smp_cycles(20);
      if (int'(dut.u_stop_ctrl.state) != ST_RUN) fail("absorbed soft reset ran");
    end
    smp_cycles(500);

    // a save slot written during a save applies to the next stop
    begin
      fork
        fork
          ring_write(8'h02, 8'h06);
        join_none
        begin
          @(posedge ring_clk);
          #45;
          smp_clk_stable = 0;
        end
      join
      save_writes = 0;
      wait_state(ST_STOPPED);
      smp_cycles(4);
      if (save_writes != 6) fail("save cut short by the slot write");
      if (dut.save_slot !== 3'd6) fail("save slot write did not land during the save");
      slot_valid_model[save_slot_model] = 1;
      save_slot_model = 6;
      restart(3'd3, 1);
    end
    smp_cycles(300);

    // a ring clear and the save's set in one cycle: the set wins
    begin
      int pin_edge;
      save_writes = 0;
      set_flag(0, pin_edge);
      @(negedge smp_clk);
      while (!(dut.u_stop_ctrl.save_active && dut.store_done)) @(negedge smp_clk);
      // a released net keeps its forced value until its driver changes, so force it back to the idle value first
      force dut.u_stop_ctrl.slot_clear = 8'hff;
      @(negedge smp_clk);
      force dut.u_stop_ctrl.slot_clear = 8'h00;
      @(negedge smp_clk);
      release dut.u_stop_ctrl.slot_clear;
      for (int i = 0; i < 8; i++) slot_valid_model[i] = (i == 6);
      wait_state(ST_STOPPED);
      if (save_writes != 6) fail("save did not write 6 words");
      check_slot_valid();
      restart(3'd3, 0);
    end
    smp_cycles(300);

    // slot valid clears from the ring, two of them while the clock is off
    ring_write(8'h04, 8'h40);
    slot_valid_model[6] = 0;
    check_slot_valid();
    ring_write(8'h02, 8'h01);
    save_slot_model = 1;
    stop(1);
    clock_on();
    ring_write(8'h02, 8'h02);
    save_slot_model = 2;
    ring_write(8'h03, 8'h01);
    restart(3'd1, 1);
    smp_cycles(200);
    stop(1);
    check_slot_valid();
    ring_write(8'h04, 8'h02);
    ring_write(8'h04, 8'h04);
    ring_write(8'h03, 8'h02);
    ring_write(8'h03, 8'h01);
    slot_valid_model[1] = 0;
    slot_valid_model[2] = 0;
    clock_on();
    // both clears land once the clock runs, each on its own toggle
    repeat (4) @(posedge ring_clk);
    check_slot_valid();
    restart(3'd1, 0);
    smp_cycles(200);
    save_slot_model = 6;
    ring_write(8'h02, 8'h06);
    stop(1);
    clock_on();
    restart(3'd3, 0);
    check_slot_valid();
    ring_write(8'h04, 8'h08);
    slot_valid_model[3] = 0;
    ring_write(8'h04, 8'h00);
    check_slot_valid();

    // overflow: the top stops reading. On random samples the loop stays in acquisition, where the bit
    // rate wanders, so each track is given up to 6,000 cycles to fill its buffer
    ready_mode = 2;
    smp_cycles(4600);
    for (int n = 0; n < 1400 && (dropped_words[0] == 0 || dropped_words[1] == 0); n++) smp_cycles(1);
    smp_cycles(20);
    ring_expect(8'h09, 8'h16);
    if (dropped_words[0] == 0 || dropped_words[1] == 0) fail("no overflow");
    ready_mode = 0;
    repeat (100) @(posedge core_clk);
    ring_write(8'h09, 8'h02);
    ring_expect(8'h09, 8'h14);
    repeat (3000) @(posedge core_clk);
    ring_write(8'h09, 8'h04);
    ring_expect(8'h09, 8'h10);

    // a ring clear and a new overflow in one cycle: the overflow wins
    ring_write(8'h09, 8'h06);
    ready_mode = 2;
    while (!dut.dropped[0]) @(negedge smp_clk);
    force dut.u_regs.status_update = 1'b1;
    @(negedge smp_clk);
    force dut.u_regs.status_update = 1'b0;
    @(negedge smp_clk);
    release dut.u_regs.status_update;
    if (dut.u_regs.overflow[0] !== 1'b1) fail("overflow clear won over a new overflow");
    ready_mode = 0;
    repeat (200) @(posedge core_clk);
    ring_write(8'h09, 8'h06);
    ring_expect(8'h09, 8'h10);

    // one track held, the other keeps flowing
    begin
      int counts_before [2];
      ready_mode = 3;
      repeat (10) @(posedge core_clk);
      counts_before = presented;
      repeat (1500) @(posedge core_clk);
      if (presented[0] != counts_before[0]) fail("held track presented words");
      if (presented[1] - counts_before[1] < 20 || expected[1].size() > 8) begin
        fail($sformatf("track b stalled behind the held track: %0d words presented, %0d waiting",
                       presented[1] - counts_before[1], expected[1].size()));
      end
      ready_mode = 0;
    end

    // both tracks with a backlog are served alternately
    ready_mode = 2;
    repeat (600) @(posedge core_clk);
    ready_mode = 1;
    repeat (200) @(posedge core_clk);
    ready_mode = 0;

    // core clear in mid-traffic, with the read pipeline full
    for (int i = 0; i < 6; i++) begin
      ready_mode = 2;
      repeat (300) @(posedge core_clk);
      ready_mode = (i % 2) ? 1 : 0;
      repeat ($urandom_range(4, 12)) @(posedge core_clk);
      @(negedge core_clk);
      core_clear = 1;
      repeat (8) @(negedge core_clk);
      core_clear = 0;
      repeat (200) @(posedge core_clk);
    end
    ready_mode = 0;
    repeat (2000) @(posedge core_clk);

    // power-on again in mid-traffic with the flag high: the group starts by itself
    power_on(1);
    wait_state(ST_WAIT, 20);
    expect_restore_valid = 0;
    loads = 0;
    wait_state(ST_RUN, 40);
    smp_cycles(2);
    if (loads != 6) fail("restore after power-on");
    check_slot_valid();
    ring_expect(8'h07, 8'h80);
    ring_expect(8'h09, 8'h10);
    smp_cycles(2000);

    // drain and finish
    ready_mode = 1;
    stop(1);
    clock_on();
    repeat (400) @(posedge core_clk);
    for (int t = 0; t < 2; t++) begin
      if (expected[t].size() != 0) fail($sformatf("track %0d has %0d words never presented", t, expected[t].size()));
      $display("track %0d: %0d words presented, %0d dropped, %0d lost at a stop, %0d marks",
               t, presented[t], dropped_words[t], lost_at_stop[t], marks_seen[t]);
    end
    $display("latest word: %0d edges after its ready was first seen low", late_max);
    crossing_summary();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

// a clear written to a flag with nothing of its own crossing flips that flag's toggle at the next edge.
// One written while the flag's last transfer is still crossing is merged into it and never sent later.
module clear_send_check #(
  parameter int WIDTH = 8
) (
  input logic             clk,
  input logic             rst_n,
  input logic             write,
  input logic [WIDTH-1:0] write_data,
  input logic [WIDTH-1:0] toggle,
  input logic [WIDTH-1:0] seen_sync
);

  string            name = $sformatf("%m");
  int               transfers = 0;
  int               merged = 0;
  int               violations = 0;
  logic [WIDTH-1:0] written_before;
  logic [WIDTH-1:0] outstanding_before;
  logic [WIDTH-1:0] merged_since_sent = '0;
  logic [WIDTH-1:0] toggle_before;
  bit               started = 0;

  always @(posedge clk) begin
    logic [WIDTH-1:0] flipped;
    if (!rst_n) begin
      started = 0;
      merged_since_sent = '0;
    end else begin
      if (started) begin
        flipped = toggle ^ toggle_before;
        for (int i = 0; i < WIDTH; i++) begin
          if (flipped[i] && outstanding_before[i]) begin
            violations++;
            $display("BENCH FAIL at %0t: %s: flag %0d sent while its previous transfer was outstanding", $time, name, i);
          end else if (flipped[i] && !written_before[i] && merged_since_sent[i]) begin
            violations++;
            $display("BENCH FAIL at %0t: %s: merged clear of flag %0d sent after its transfer was seen", $time, name, i);
          end else if (flipped[i] && !written_before[i]) begin
            violations++;
            $display("BENCH FAIL at %0t: %s: flag %0d sent with no clear written", $time, name, i);
          end else if (!flipped[i] && written_before[i] && !outstanding_before[i]) begin
            violations++;
            $display("BENCH FAIL at %0t: %s: clear of flag %0d not sent at the next edge", $time, name, i);
          end
        end
        transfers += $countones(flipped);
        merged_since_sent &= ~flipped;
      end

      // merged clears
      written_before = write ? write_data : '0;
      merged += $countones(written_before & (toggle ^ seen_sync));
      merged_since_sent |= written_before & (toggle ^ seen_sync);
      started = 1;
    end
    toggle_before = toggle;
    outstanding_before = toggle ^ seen_sync;
  end

endmodule

// the entry of a mailbox transfer stays unchanged until the sender has seen the transfer taken, and
// the index moves exactly one Gray step on every write and never otherwise
module mailbox_send_check #(
  parameter int WIDTH = 8
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  write,
  input logic [3:0][WIDTH-1:0] entries,
  input logic [1:0]            index,
  input logic [1:0]            sent_index,
  input logic                  toggle,
  input logic                  seen_sync
);

  int               transfers = 0;
  int               violations = 0;
  logic [WIDTH-1:0] entry_before;
  logic [1:0]       index_before;
  logic [1:0]       step_before;
  logic             write_before;
  logic             toggle_before;
  bit               outstanding_before = 0;
  bit               started = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      started = 0;
    end else begin
      if (started && outstanding_before && entries[index_before] !== entry_before) begin
        violations++;
        $display("BENCH FAIL at %0t: %m: entry %0d changed from %0h to %0h while its transfer was outstanding",
                 $time, index_before, entry_before, entries[index_before]);
      end
      if (started && (write_before ? $countones(index ^ step_before) != 1 : index !== step_before)) begin
        violations++;
        if (write_before) $display("BENCH FAIL at %0t: %m: a write moved the index from %0d to %0d", $time, step_before, index);
        else $display("BENCH FAIL at %0t: %m: index moved from %0d to %0d without a write", $time, step_before, index);
      end
      if (started && toggle !== toggle_before) transfers++;
      started = 1;
    end
    entry_before = entries[sent_index];
    index_before = sent_index;
    step_before = index;
    write_before = write;
    toggle_before = toggle;
    outstanding_before = rst_n && toggle !== seen_sync;
  end

endmodule

// every entry that the receiver loads has been settled for a destination clock period, the max delay
// allowed on the entries. The period is the shortest edge spacing seen, because a stopped clock leaves
// a long gap before its first edge. The value may change only on the edge that flips seen and on the
// two edges after it.
module mailbox_receive_check #(
  parameter int WIDTH = 8
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic [3:0][WIDTH-1:0] entries,
  input logic [1:0]            index_sync,
  input logic                  update,
  input logic [1:0]            update_delayed,
  input logic [WIDTH-1:0]      value,
  input logic                  seen
);

  int                    transfers = 0;
  int                    loads = 0;
  int                    violations = 0;
  realtime               changed_at [4];
  logic [3:0][WIDTH-1:0] entries_before;
  realtime               last_edge = -1.0;
  realtime               period = 0.0;
  logic [WIDTH-1:0]      value_before;
  logic [2:0]            seen_before;
  int                    edges_out_of_reset = 0;

  always @(entries) begin
    for (int i = 0; i < 4; i++) begin
      if (entries[i] !== entries_before[i]) changed_at[i] = $realtime;
    end
    entries_before = entries;
  end

  // the reset may come and go while the clock is stopped
  always @(negedge rst_n) edges_out_of_reset = 0;

  always @(posedge clk) begin
    if (last_edge >= 0.0 && (period == 0.0 || $realtime - last_edge < period)) period = $realtime - last_edge;
    last_edge = $realtime;
    if (rst_n && (update || update_delayed != 2'b00)) begin
      loads++;
      if (update) transfers++;
      if (period == 0.0 || $realtime - changed_at[index_sync] < period) begin
        violations++;
        $display("BENCH FAIL at %0t: %m: entry %0d loaded %0.3f ns after it changed, within the %0.3f ns period",
                 $time, index_sync, $realtime - changed_at[index_sync], period);
      end
    end

    // value changes only with a transfer
    if (!rst_n) begin
      edges_out_of_reset = 0;
    end else begin
      if (edges_out_of_reset >= 3 && value !== value_before && seen_before === {3{seen}}) begin
        violations++;
        $display("BENCH FAIL at %0t: %m: value changed from %0h to %0h with no transfer taken", $time,
                 value_before, value);
      end
      edges_out_of_reset++;
    end
    value_before = value;
    seen_before = {seen_before[1:0], seen};
  end

endmodule

bind rch_clear_send clear_send_check #(.WIDTH(WIDTH)) u_clear_check (
  .clk(clk), .rst_n(rst_n), .write(write), .write_data(write_data), .toggle(toggle), .seen_sync(seen_sync));

bind rch_mailbox_send mailbox_send_check #(.WIDTH(WIDTH)) u_send_check (
  .clk(clk), .rst_n(rst_n), .write(write), .entries(entries), .index(index), .sent_index(sent_index),
  .toggle(toggle), .seen_sync(seen_sync));

bind rch_mailbox_receive mailbox_receive_check #(.WIDTH(WIDTH)) u_receive_check (
  .clk(clk), .rst_n(rst_n), .entries(entries), .index_sync(index_sync), .update(update),
  .update_delayed(update_delayed), .value(value), .seen(seen));
