`timescale 1ns/1ps

module xcheck_tb;

  localparam real FAST_HALF = 3.75;
  localparam real RING_HALF = 20.0;
  localparam real POR_HIGH = 200.0;
  localparam real POR_LOW = 200.0;
  localparam integer SETTLE_CYCLES = 20;
  localparam integer RING_CYCLES = 40;
  localparam integer MIN_CHECKS = 10;

  reg [3:0] s_clk = 4'b0000;
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg por_n = 1'b1;
  reg [23:0] s_data [0:3];

  wire [31:0] fmt_data;
  wire [1:0] fmt_group;
  wire fmt_last;
  wire fmt_valid;
  wire [7:0] ring_out;
  wire [18:0] scan_out;

  // the sample clocks and the core clock share a period but not a phase
  initial begin
    #0.4;
    forever #(FAST_HALF) s_clk[0] = ~s_clk[0];
  end
  initial begin
    #1.3;
    forever #(FAST_HALF) s_clk[1] = ~s_clk[1];
  end
  initial begin
    #2.1;
    forever #(FAST_HALF) s_clk[2] = ~s_clk[2];
  end
  initial begin
    #2.9;
    forever #(FAST_HALF) s_clk[3] = ~s_clk[3];
  end
  initial begin
    #3.3;
    forever #(FAST_HALF) core_clk = ~core_clk;
  end
  initial begin
    #5.0;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  integer seed = 7;
  genvar group;
  generate
    for (group = 0; group < 4; group = group + 1) begin : g_data
      initial s_data[group] = 24'd0;
      always @(negedge s_clk[group]) s_data[group] <= $random(seed);
    end
  endgenerate

  rch_top dut (
    .s0_clk(s_clk[0]), .s0_clk_stable(1'b1), .s0_data(s_data[0]),
    .s1_clk(s_clk[1]), .s1_clk_stable(1'b1), .s1_data(s_data[1]),
    .s2_clk(s_clk[2]), .s2_clk_stable(1'b1), .s2_data(s_data[2]),
    .s3_clk(s_clk[3]), .s3_clk_stable(1'b1), .s3_data(s_data[3]),
    .core_clk(core_clk), .fmt_data(fmt_data), .fmt_group(fmt_group), .fmt_last(fmt_last),
    .fmt_valid(fmt_valid), .fmt_ready(1'b1),
    .ring_clk(ring_clk), .ring_in(8'h00), .ring_out(ring_out),
    .por_n(por_n), .scan_mode(1'b0), .scan_en(1'b0), .scan_in(19'd0), .scan_out(scan_out)
  );

  integer unknowns = 0;
  integer core_checks = 0;
  integer ring_checks = 0;
  integer sample_checks [0:3];

  task expect_known(input [8*24-1:0] name, input value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknowns = unknowns + 1;
      $display("unknown %0s at %0.1f ns", name, $realtime);
    end
  endtask

  task expect_scan(input integer chain, input value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknowns = unknowns + 1;
      $display("unknown scan_out[%0d] at %0.1f ns", chain, $realtime);
    end
  endtask

  reg core_armed = 1'b0;
  reg ring_armed = 1'b0;
  reg [3:0] sample_armed = 4'b0000;

  // por_n starts high because a distribution register that never was 1 cannot fall and reset the flops
  // behind the closed stop gate
  initial begin
    sample_checks[0] = 0;
    sample_checks[1] = 0;
    sample_checks[2] = 0;
    sample_checks[3] = 0;
    #(POR_HIGH) por_n = 1'b0;
    #(POR_LOW) por_n = 1'b1;
  end

  // each domain is judged from 20 of its own cycles after the release
  initial begin
    wait (por_n === 1'b0);
    wait (por_n === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    core_armed = 1'b1;
  end
  initial begin
    wait (por_n === 1'b0);
    wait (por_n === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge ring_clk);
    ring_armed = 1'b1;
    repeat (RING_CYCLES - SETTLE_CYCLES) @(posedge ring_clk);
    if (core_checks < MIN_CHECKS || ring_checks < MIN_CHECKS || sample_checks[0] < MIN_CHECKS
        || sample_checks[1] < MIN_CHECKS || sample_checks[2] < MIN_CHECKS || sample_checks[3] < MIN_CHECKS) begin
      $display("XCHECK FAIL: too few samples (core %0d, ring %0d, sample %0d %0d %0d %0d)", core_checks,
               ring_checks, sample_checks[0], sample_checks[1], sample_checks[2], sample_checks[3]);
    end else if (unknowns != 0) begin
      $display("XCHECK FAIL: %0d unknown control values", unknowns);
    end else begin
      $display("XCHECK PASS: no unknown control value in %0d core, %0d ring and %0d sample cycles", core_checks,
               ring_checks, sample_checks[0] + sample_checks[1] + sample_checks[2] + sample_checks[3]);
    end
    $finish;
  end
  generate
    for (group = 0; group < 4; group = group + 1) begin : g_sample_arm
      initial begin
        wait (por_n === 1'b0);
        wait (por_n === 1'b1);
        repeat (SETTLE_CYCLES) @(posedge s_clk[group]);
        sample_armed[group] = 1'b1;
      end
    end
  endgenerate

  // values are taken mid-cycle, away from the edges
  always @(negedge core_clk) if (core_armed) begin
    core_checks = core_checks + 1;
    expect_known("fmt_valid", fmt_valid);
    expect_known("fmt_last", fmt_last);
    expect_known("fmt_group", ^fmt_group);
    if (fmt_valid === 1'b1) begin
      expect_known("fmt_data", ^fmt_data);
    end
    expect_scan(16, scan_out[16]);
    expect_scan(17, scan_out[17]);
    expect_known("u_pair0.eb_valid", dut.u_pair0.eb_valid);
    expect_known("u_pair0.eb_track", dut.u_pair0.eb_track);
    expect_known("u_pair0.eb_restart", dut.u_pair0.eb_restart);
    expect_known("u_pair0.eb_ready", ^dut.u_pair0.eb_ready);
    expect_known("u_pair1.eb_valid", dut.u_pair1.eb_valid);
    expect_known("u_pair1.eb_track", dut.u_pair1.eb_track);
    expect_known("u_pair1.eb_restart", dut.u_pair1.eb_restart);
    expect_known("u_pair1.eb_ready", ^dut.u_pair1.eb_ready);
    expect_known("u_pair2.eb_valid", dut.u_pair2.eb_valid);
    expect_known("u_pair2.eb_track", dut.u_pair2.eb_track);
    expect_known("u_pair2.eb_restart", dut.u_pair2.eb_restart);
    expect_known("u_pair2.eb_ready", ^dut.u_pair2.eb_ready);
    expect_known("u_pair3.eb_valid", dut.u_pair3.eb_valid);
    expect_known("u_pair3.eb_track", dut.u_pair3.eb_track);
    expect_known("u_pair3.eb_restart", dut.u_pair3.eb_restart);
    expect_known("u_pair3.eb_ready", ^dut.u_pair3.eb_ready);
  end

  always @(negedge ring_clk) if (ring_armed) begin
    ring_checks = ring_checks + 1;
    expect_known("ring_out", ^ring_out);
    expect_scan(18, scan_out[18]);
  end

  generate
    for (group = 0; group < 4; group = group + 1) begin : g_sample_check
      always @(negedge s_clk[group]) if (sample_armed[group]) begin
        sample_checks[group] = sample_checks[group] + 1;
        expect_scan(4 * group, scan_out[4 * group]);
        expect_scan(4 * group + 1, scan_out[4 * group + 1]);
        expect_scan(4 * group + 2, scan_out[4 * group + 2]);
        expect_scan(4 * group + 3, scan_out[4 * group + 3]);
      end
    end
  endgenerate

endmodule
