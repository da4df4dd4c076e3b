module rch_top (
  input  logic        s0_clk,
  input  logic        s0_clk_stable,
  input  logic [23:0] s0_data,
  input  logic        s1_clk,
  input  logic        s1_clk_stable,
  input  logic [23:0] s1_data,
  input  logic        s2_clk,
  input  logic        s2_clk_stable,
  input  logic [23:0] s2_data,
  input  logic        s3_clk,
  input  logic        s3_clk_stable,
  input  logic [23:0] s3_data,

  input  logic        core_clk,
  output logic [31:0] fmt_data,
  output logic [1:0]  fmt_group,
  output logic        fmt_last,
  output logic        fmt_valid,
  input  logic        fmt_ready,

  input  logic        ring_clk,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  input  logic        por_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out
);

  logic             core_reset_n;
  logic [3:0]       group_reset_n;
  logic             output_reset_n;
  logic             ring_reset_n;
  logic             ring_top_reset_n;
  logic [4:0]       core_clear;
  logic             core_command;
  logic [2:0]       sync_tolerance;

  logic [3:0][30:0] eb_word;
  logic [3:0]       eb_restart;
  logic [3:0]       eb_track;
  logic [3:0]       eb_valid;
  logic [3:0][1:0]  eb_ready;

  logic [3:0]       frame_ready;
  logic [3:0]       read_request;
  logic [6:0]       read_index;
  logic [3:0]       read_accepted;
  logic [3:0]       read_done;
  logic [3:0][31:0] read_data;
  logic [3:0]       locked;
  logic [3:0]       drop_event;

  logic [4:0][7:0]  ring;
  logic [3:0][5:0]  pair_scan_in;
  logic [3:0][5:0]  pair_scan_out;

  // core and ring reset synchronizers, then one distribution register for each region
  rch_reset_sync #(
    .STAGES(2)
  ) u_core_reset_sync (
    .clk(core_clk),
    .por_n(por_n),
    .scan_mode(scan_mode),
    .release_n(1'b1),
    .rst_n(core_reset_n)
  );

  rch_reset_sync #(
    .STAGES(1)
  ) u_group_reset0 (
    .clk(core_clk),
    .por_n(por_n),
    .scan_mode(scan_mode),
    .release_n(core_reset_n),
    .rst_n(group_reset_n[0])
  );

  rch_reset_sync #(
    .STAGES(1)
  ) u_group_reset1 (
    .clk(core_clk),
    .por_n(por_n),
    .scan_mode(scan_mode),
    .release_n(core_reset_n),
    .rst_n(group_reset_n[1])
  );

  rch_reset_sync #(
    .STAGES(1)
  ) u_group_reset2 (
    .clk(core_clk),
    .por_n(por_n),
    .scan_mode(scan_mode),
    .release_n(core_reset_n),
    .rst_n(group_reset_n[2])
  );

  rch_reset_sync #(
    .STAGES(1)
  ) u_group_reset3 (
    .clk(core_clk),
    .por_n(por_n),
    .scan_mode(scan_mode),
    .release_n(core_reset_n),
    .rst_n(group_reset_n[3])
  );

  rch_reset_sync #(
    .STAGES(1)
  ) u_output_reset (
    .clk(core_clk),
    .por_n(por_n),
    .scan_mode(scan_mode),
    .release_n(core_reset_n),
    .rst_n(output_reset_n)
  );

  rch_reset_sync #(
    .STAGES(2)
  ) u_ring_reset_sync (
    .clk(ring_clk),
    .por_n(por_n),
    .scan_mode(scan_mode),
    .release_n(1'b1),
    .rst_n(ring_reset_n)
  );

  rch_reset_sync #(
    .STAGES(1)
  ) u_ring_reset (
    .clk(ring_clk),
    .por_n(por_n),
    .scan_mode(scan_mode),
    .release_n(ring_reset_n),
    .rst_n(ring_top_reset_n)
  );

  // core soft reset, copies 0 to 3 for the groups and 4 for the output
  rch_core_reset #(
    .COPIES(5)
  ) u_core_reset (
    .clk(core_clk),
    .rst_n(output_reset_n),
    .request(core_command),
    .clear(core_clear)
  );

  // ring: top node, then u_pair3 down to u_pair0
  rch_top_regs u_regs (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_top_reset_n),
    .ring_in(ring_in),
    .ring_out(ring[4]),
    .core_clk(core_clk),
    .core_rst_n(output_reset_n),
    .sync_tolerance(sync_tolerance),
    .core_command(core_command),
    .locked(locked),
    .drop_event(drop_event)
  );

  assign ring_out = ring[0];

  // chains 0 to 15 pass straight through, and the flow puts the top's own flops at the head of chains 16 and 17
  // (core) and 18 (ring)
  for (genvar n = 0; n < 4; n++) begin : g_scan
    assign pair_scan_in[n][3:0] = scan_in[4*n+3:4*n];
    assign scan_out[4*n+3:4*n] = pair_scan_out[n][3:0];
  end

  assign pair_scan_in[0][4] = scan_in[16];
  assign pair_scan_in[1][4] = pair_scan_out[0][4];
  assign scan_out[16] = pair_scan_out[1][4];
  assign pair_scan_in[2][4] = scan_in[17];
  assign pair_scan_in[3][4] = pair_scan_out[2][4];
  assign scan_out[17] = pair_scan_out[3][4];
  assign pair_scan_in[3][5] = scan_in[18];
  assign pair_scan_in[2][5] = pair_scan_out[3][5];
  assign pair_scan_in[1][5] = pair_scan_out[2][5];
  assign pair_scan_in[0][5] = pair_scan_out[1][5];
  assign scan_out[18] = pair_scan_out[0][5];

  // group 0 to 3, each partition beside the top's logic of its group
  rch_pair u_pair0 (
    .smp_clk(s0_clk),
    .smp_clk_stable(s0_clk_stable),
    .smp_data(s0_data),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .core_clear(core_clear[0]),
    .eb_word(eb_word[0]),
    .eb_restart(eb_restart[0]),
    .eb_track(eb_track[0]),
    .eb_valid(eb_valid[0]),
    .eb_ready(eb_ready[0]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_in(ring[1]),
    .ring_out(ring[0]),
    .grp_id(2'd0),
    .por_n(por_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(pair_scan_in[0]),
    .scan_out(pair_scan_out[0])
  );

  rch_group u_group0 (
    .clk(core_clk),
    .rst_n(group_reset_n[0]),
    .clear(core_clear[0]),
    .sync_tolerance(sync_tolerance),
    .eb_word(eb_word[0]),
    .eb_restart(eb_restart[0]),
    .eb_track(eb_track[0]),
    .eb_valid(eb_valid[0]),
    .eb_ready(eb_ready[0]),
    .frame_ready(frame_ready[0]),
    .read_request(read_request[0]),
    .read_index(read_index),
    .read_accepted(read_accepted[0]),
    .read_done(read_done[0]),
    .read_data(read_data[0]),
    .locked(locked[0]),
    .drop_event(drop_event[0])
  );

  rch_pair u_pair1 (
    .smp_clk(s1_clk),
    .smp_clk_stable(s1_clk_stable),
    .smp_data(s1_data),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .core_clear(core_clear[1]),
    .eb_word(eb_word[1]),
    .eb_restart(eb_restart[1]),
    .eb_track(eb_track[1]),
    .eb_valid(eb_valid[1]),
    .eb_ready(eb_ready[1]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_in(ring[2]),
    .ring_out(ring[1]),
    .grp_id(2'd1),
    .por_n(por_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(pair_scan_in[1]),
    .scan_out(pair_scan_out[1])
  );

  rch_group u_group1 (
    .clk(core_clk),
    .rst_n(group_reset_n[1]),
    .clear(core_clear[1]),
    .sync_tolerance(sync_tolerance),
    .eb_word(eb_word[1]),
    .eb_restart(eb_restart[1]),
    .eb_track(eb_track[1]),
    .eb_valid(eb_valid[1]),
    .eb_ready(eb_ready[1]),
    .frame_ready(frame_ready[1]),
    .read_request(read_request[1]),
    .read_index(read_index),
    .read_accepted(read_accepted[1]),
    .read_done(read_done[1]),
    .read_data(read_data[1]),
    .locked(locked[1]),
    .drop_event(drop_event[1])
  );

  rch_pair u_pair2 (
    .smp_clk(s2_clk),
    .smp_clk_stable(s2_clk_stable),
    .smp_data(s2_data),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .core_clear(core_clear[2]),
    .eb_word(eb_word[2]),
    .eb_restart(eb_restart[2]),
    .eb_track(eb_track[2]),
    .eb_valid(eb_valid[2]),
    .eb_ready(eb_ready[2]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_in(ring[3]),
    .ring_out(ring[2]),
    .grp_id(2'd2),
    .por_n(por_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(pair_scan_in[2]),
    .scan_out(pair_scan_out[2])
  );

  rch_group u_group2 (
    .clk(core_clk),
    .rst_n(group_reset_n[2]),
    .clear(core_clear[2]),
    .sync_tolerance(sync_tolerance),
    .eb_word(eb_word[2]),
    .eb_restart(eb_restart[2]),
    .eb_track(eb_track[2]),
    .eb_valid(eb_valid[2]),
    .eb_ready(eb_ready[2]),
    .frame_ready(frame_ready[2]),
    .read_request(read_request[2]),
    .read_index(read_index),
    .read_accepted(read_accepted[2]),
    .read_done(read_done[2]),
    .read_data(read_data[2]),
    .locked(locked[2]),
    .drop_event(drop_event[2])
  );

  rch_pair u_pair3 (
    .smp_clk(s3_clk),
    .smp_clk_stable(s3_clk_stable),
    .smp_data(s3_data),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .core_clear(core_clear[3]),
    .eb_word(eb_word[3]),
    .eb_restart(eb_restart[3]),
    .eb_track(eb_track[3]),
    .eb_valid(eb_valid[3]),
    .eb_ready(eb_ready[3]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_in(ring[4]),
    .ring_out(ring[3]),
    .grp_id(2'd3),
    .por_n(por_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(pair_scan_in[3]),
    .scan_out(pair_scan_out[3])
  );

  rch_group u_group3 (
    .clk(core_clk),
    .rst_n(group_reset_n[3]),
    .clear(core_clear[3]),
    .sync_tolerance(sync_tolerance),
    .eb_word(eb_word[3]),
    .eb_restart(eb_restart[3]),
    .eb_track(eb_track[3]),
    .eb_valid(eb_valid[3]),
    .eb_ready(eb_ready[3]),
    .frame_ready(frame_ready[3]),
    .read_request(read_request[3]),
    .read_index(read_index),
    .read_accepted(read_accepted[3]),
    .read_done(read_done[3]),
    .read_data(read_data[3]),
    .locked(locked[3]),
    .drop_event(drop_event[3])
  );

  rch_out_arbiter u_arbiter (
    .clk(core_clk),
    .rst_n(output_reset_n),
    .clear(core_clear[4]),
    .frame_ready(frame_ready),
    .read_request(read_request),
    .read_index(read_index),
    .read_accepted(read_accepted),
    .read_done(read_done),
    .read_data(read_data),
    .fmt_data(fmt_data),
    .fmt_group(fmt_group),
    .fmt_last(fmt_last),
    .fmt_valid(fmt_valid),
    .fmt_ready(fmt_ready)
  );

endmodule
