module rch_pair #(
  parameter int OWN_TAPS = 3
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
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  logic            gated_clk;
  logic            gate_enable;
  logic            group_release;

  logic            sample_sync_n;
  logic            group_release_n;
  logic            por_rst_control_n;
  logic            por_rst_config_n;
  logic            por_rst_buffer_n;
  logic            group_rst_track_a_n;
  logic            group_rst_track_b_n;
  logic            group_rst_buffer_n;
  logic            group_rst_store_n;
  logic            core_rst_dist_n;
  logic            ring_rst_dist_n;

  logic [23:0]     samples;

  logic [7:0]      reg_address;
  logic            reg_write;
  logic [7:0]      reg_write_data;
  logic [7:0]      reg_read_data;
  logic            reg_error;

  logic            soft_reset_request;
  logic [7:0]      slot_clear;
  logic [2:0]      save_slot;
  logic [2:0]      restore_slot;
  logic [7:0]      slot_valid;
  logic            restore_from_slot;
  logic            state_loaded;
  logic [3:0]      lms_shift;
  logic            lms_freeze;
  logic [3:0]      kp_shift;
  logic [3:0]      ki_shift;
  logic [7:0]      init_main;
  logic [7:0]      init_freq;

  logic            save_active;
  logic            restore_active;
  logic [2:0]      active_slot;
  logic            store_done;
  logic [1:0]      state_word_select;
  logic [63:0]     state_word_a;
  logic [63:0]     state_word_b;
  logic            state_load_a;
  logic            state_load_b;
  logic [1:0]      state_load_select;
  logic [63:0]     state_load_data;

  logic            bit_valid_a;
  logic            bit_value_a;
  logic            bit_valid_b;
  logic            bit_value_b;
  logic            request_a;
  logic            request_b;
  logic [31:0]     word_a;
  logic [31:0]     word_b;
  logic [6:0]      index_a;
  logic [6:0]      index_b;
  logic            written_a;
  logic            written_b;
  logic [1:0]      dropped;
  logic [1:0][7:0] write_pointer_gray;
  logic [1:0][7:0] read_pointer_gray;
  logic            eb_write_enable;
  logic [7:0]      eb_write_address;
  logic [31:0]     eb_write_data;
  logic            eb_read_enable;
  logic [7:0]      eb_read_address;
  logic [31:0]     eb_read_data;

  // scan chains are stitched by the flow
  assign scan_out = 6'b000000;

  // stop gate at the root of the sample tree
  rch_clock_gate u_stop_gate (
    .clk(smp_clk),
    .enable(gate_enable),
    .test_enable(scan_mode),
    .gated_clk(gated_clk)
  );

  // sample resets on the ungated branch, one distribution register per region
  rch_reset_sync #(
    .STAGES(2)
  ) u_sample_reset_sync (
    .clk(smp_clk),
    .por_n(por_n),
    .scan_mode(scan_mode),
    .release_n(1'b1),
    .rst_n(sample_sync_n)
  );

  assign group_release_n = sample_sync_n && group_release;

  rch_reset_sync #(
    .STAGES(1)
  ) u_por_dist_control (
    .clk(smp_clk),
    .por_n(por_n),
    .scan_mode(scan_mode),
    .release_n(sample_sync_n),
    .rst_n(por_rst_control_n)
  );

  rch_reset_sync #(
    .STAGES(1)
  ) u_por_dist_config (
    .clk(smp_clk),
    .por_n(por_n),
    .scan_mode(scan_mode),
    .release_n(sample_sync_n),
    .rst_n(por_rst_config_n)
  );

  rch_reset_sync #(
    .STAGES(1)
  ) u_por_dist_buffer (
    .clk(smp_clk),
    .por_n(por_n),
    .scan_mode(scan_mode),
    .release_n(sample_sync_n),
    .rst_n(por_rst_buffer_n)
  );

  rch_reset_sync #(
    .STAGES(1)
  ) u_group_dist_track_a (
    .clk(smp_clk),
    .por_n(por_n),
    .scan_mode(scan_mode),
    .release_n(group_release_n),
    .rst_n(group_rst_track_a_n)
  );

  rch_reset_sync #(
    .STAGES(1)
  ) u_group_dist_track_b (
    .clk(smp_clk),
    .por_n(por_n),
    .scan_mode(scan_mode),
    .release_n(group_release_n),
    .rst_n(group_rst_track_b_n)
  );

  rch_reset_sync #(
    .STAGES(1)
  ) u_group_dist_buffer (
    .clk(smp_clk),
    .por_n(por_n),
    .scan_mode(scan_mode),
    .release_n(group_release_n),
    .rst_n(group_rst_buffer_n)
  );

  rch_reset_sync #(
    .STAGES(1)
  ) u_group_dist_store (
    .clk(smp_clk),
    .por_n(por_n),
    .scan_mode(scan_mode),
    .release_n(group_release_n),
    .rst_n(group_rst_store_n)
  );

  // core and ring resets come synchronized from the top
  rch_reset_sync #(
    .STAGES(1)
  ) u_core_dist (
    .clk(core_clk),
    .por_n(por_n),
    .scan_mode(scan_mode),
    .release_n(core_rst_n),
    .rst_n(core_rst_dist_n)
  );

  rch_reset_sync #(
    .STAGES(1)
  ) u_ring_dist (
    .clk(ring_clk),
    .por_n(por_n),
    .scan_mode(scan_mode),
    .release_n(ring_rst_n),
    .rst_n(ring_rst_dist_n)
  );

  // ring node and registers
  rch_ring_node u_ring_node (
    .clk(ring_clk),
    .rst_n(ring_rst_dist_n),
    .node_id({1'b0, grp_id}),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .reg_address(reg_address),
    .reg_write(reg_write),
    .reg_read(),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .reg_error(reg_error)
  );

  rch_pair_regs #(
    .OWN_TAPS(OWN_TAPS)
  ) u_regs (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_dist_n),
    .grp_id(grp_id),
    .reg_address(reg_address),
    .reg_write(reg_write),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .reg_error(reg_error),
    .sample_clk(smp_clk),
    .sample_rst_n(por_rst_control_n),
    .soft_reset_request(soft_reset_request),
    .slot_clear(slot_clear),
    .save_slot(save_slot),
    .restore_slot(restore_slot),
    .gate_enable(gate_enable),
    .slot_valid(slot_valid),
    .restore_from_slot(restore_from_slot),
    .state_loaded(state_loaded),
    .gated_clk(gated_clk),
    .gated_rst_n(por_rst_config_n),
    .dropped(dropped),
    .lms_shift(lms_shift),
    .lms_freeze(lms_freeze),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .init_main(init_main),
    .init_freq(init_freq)
  );

  // stop and restart
  rch_stop_ctrl u_stop_ctrl (
    .clk(smp_clk),
    .rst_n(por_rst_control_n),
    .clock_stable(smp_clk_stable),
    .soft_reset_request(soft_reset_request),
    .slot_clear(slot_clear),
    .save_slot(save_slot),
    .restore_slot(restore_slot),
    .store_done(store_done),
    .gate_enable(gate_enable),
    .group_release(group_release),
    .save_active(save_active),
    .restore_active(restore_active),
    .active_slot(active_slot),
    .restore_from_slot(restore_from_slot),
    .slot_valid(slot_valid),
    .state_loaded(state_loaded)
  );

  rch_state_store #(
    .OWN_TAPS(OWN_TAPS)
  ) u_state_store (
    .clk(gated_clk),
    .rst_n(group_rst_store_n),
    .save_active(save_active),
    .restore_active(restore_active),
    .restore_from_slot(restore_from_slot),
    .slot(active_slot),
    .init_main(init_main),
    .init_freq(init_freq),
    .done(store_done),
    .state_word_select(state_word_select),
    .state_word_a(state_word_a),
    .state_word_b(state_word_b),
    .state_load_a(state_load_a),
    .state_load_b(state_load_b),
    .state_load_select(state_load_select),
    .state_load_data(state_load_data)
  );

  // samples registered at the west edge
  always_ff @(posedge gated_clk or negedge group_rst_track_a_n) begin
    if (!group_rst_track_a_n) begin
      samples <= 24'h0;
    end else begin
      samples <= smp_data;
    end
  end

  // track a is the even track 2N, track b the odd track 2N+1
  rch_track #(
    .OWN_TAPS(OWN_TAPS)
  ) u_track_a (
    .clk(gated_clk),
    .rst_n(group_rst_track_a_n),
    .sample_own(samples[11:6]),
    .sample_low(samples[5:0]),
    .sample_high(samples[17:12]),
    .lms_shift(lms_shift),
    .lms_freeze(lms_freeze),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .state_word_select(state_word_select),
    .state_word(state_word_a),
    .state_load(state_load_a),
    .state_load_select(state_load_select),
    .state_load_data(state_load_data),
    .bit_valid(bit_valid_a),
    .bit_value(bit_value_a)
  );

  rch_track #(
    .OWN_TAPS(OWN_TAPS)
  ) u_track_b (
    .clk(gated_clk),
    .rst_n(group_rst_track_b_n),
    .sample_own(samples[17:12]),
    .sample_low(samples[11:6]),
    .sample_high(samples[23:18]),
    .lms_shift(lms_shift),
    .lms_freeze(lms_freeze),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .state_word_select(state_word_select),
    .state_word(state_word_b),
    .state_load(state_load_b),
    .state_load_select(state_load_select),
    .state_load_data(state_load_data),
    .bit_valid(bit_valid_b),
    .bit_value(bit_value_b)
  );

  // elastic buffer write side
  rch_eb_write u_eb_write_a (
    .clk(gated_clk),
    .por_rst_n(por_rst_buffer_n),
    .group_rst_n(group_rst_buffer_n),
    .bit_valid(bit_valid_a),
    .bit_value(bit_value_a),
    .read_pointer_gray(read_pointer_gray[0]),
    .written(written_a),
    .request(request_a),
    .word(word_a),
    .index(index_a),
    .write_pointer_gray(write_pointer_gray[0]),
    .dropped(dropped[0])
  );

  rch_eb_write u_eb_write_b (
    .clk(gated_clk),
    .por_rst_n(por_rst_buffer_n),
    .group_rst_n(group_rst_buffer_n),
    .bit_valid(bit_valid_b),
    .bit_value(bit_value_b),
    .read_pointer_gray(read_pointer_gray[1]),
    .written(written_b),
    .request(request_b),
    .word(word_b),
    .index(index_b),
    .write_pointer_gray(write_pointer_gray[1]),
    .dropped(dropped[1])
  );

  rch_eb_arbiter u_eb_arbiter (
    .clk(gated_clk),
    .rst_n(group_rst_buffer_n),
    .request_a(request_a),
    .word_a(word_a),
    .index_a(index_a),
    .request_b(request_b),
    .word_b(word_b),
    .index_b(index_b),
    .written_a(written_a),
    .written_b(written_b),
    .write_enable(eb_write_enable),
    .write_address(eb_write_address),
    .write_data(eb_write_data)
  );

  rch_sram_tp256x32 u_eb_sram (
    .write_clk(gated_clk),
    .write_enable(eb_write_enable),
    .write_address(eb_write_address),
    .write_data(eb_write_data),
    .read_clk(core_clk),
    .read_enable(eb_read_enable),
    .read_address(eb_read_address),
    .read_data(eb_read_data)
  );

  // elastic buffer read side
  rch_eb_read u_eb_read (
    .clk(core_clk),
    .rst_n(core_rst_dist_n),
    .core_clear(core_clear),
    .eb_ready(eb_ready),
    .write_pointer_gray(write_pointer_gray),
    .read_pointer_gray(read_pointer_gray),
    .read_enable(eb_read_enable),
    .read_address(eb_read_address),
    .read_data(eb_read_data),
    .eb_word(eb_word),
    .eb_restart(eb_restart),
    .eb_track(eb_track),
    .eb_valid(eb_valid)
  );

endmodule
