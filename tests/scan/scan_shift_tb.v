`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP
  localparam CHAINS = 19;
`else
  localparam CHAINS = 6;
`endif
  localparam EXTRA = 64;
  localparam MAX_CYCLES = 16384;
  localparam MAX_BITS = 65536;
  localparam PERIOD = 40;

  reg clock = 1'b0;
  reg running = 1'b0;
  reg por_n = 1'b0;
  reg [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;

  always begin
    wait (running);
    #(PERIOD / 2) clock = 1'b1;
    #(PERIOD / 2) clock = 1'b0;
  end

`ifdef TOP
  wire [31:0] fmt_data;
  wire [1:0] fmt_group;
  wire fmt_last;
  wire fmt_valid;
  wire [7:0] ring_out;

  rch_top dut (
    .s0_clk(clock), .s0_clk_stable(1'b1), .s0_data(24'd0),
    .s1_clk(clock), .s1_clk_stable(1'b1), .s1_data(24'd0),
    .s2_clk(clock), .s2_clk_stable(1'b1), .s2_data(24'd0),
    .s3_clk(clock), .s3_clk_stable(1'b1), .s3_data(24'd0),
    .core_clk(clock), .fmt_data(fmt_data), .fmt_group(fmt_group), .fmt_last(fmt_last),
    .fmt_valid(fmt_valid), .fmt_ready(1'b0),
    .ring_clk(clock), .ring_in(8'd0), .ring_out(ring_out),
    .por_n(por_n), .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  wire [30:0] eb_word;
  wire eb_restart;
  wire eb_track;
  wire eb_valid;
  wire [7:0] ring_out;

  // the domain resets stay asserted because scan_mode must hand every reset pin to por_n
  rch_pair dut (
    .smp_clk(clock), .smp_clk_stable(1'b1), .smp_data(24'd0),
    .core_clk(clock), .core_rst_n(1'b0), .core_clear(1'b0),
    .eb_word(eb_word), .eb_restart(eb_restart), .eb_track(eb_track), .eb_valid(eb_valid), .eb_ready(2'b00),
    .ring_clk(clock), .ring_rst_n(1'b0), .ring_in(8'd0), .ring_out(ring_out), .grp_id(2'd1),
    .por_n(por_n), .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  reg [31:0] chain_words [0:3*CHAINS-1];
  reg unload [0:MAX_BITS-1];
  reg pattern [0:CHAINS*MAX_CYCLES-1];
  integer length [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  integer offset [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknowns [0:CHAINS-1];
  reg [CHAINS-1:0] checked;
  reg [1023:0] chains_file;
  reg [1023:0] unload_file;
  integer seed;
  integer cycles;
  integer failures;
  integer chain;
  integer cycle;
  integer passed;
  integer bits;
  reg expected;
  reg observed;

  initial begin
    if (!$value$plusargs("chains=%s", chains_file) || !$value$plusargs("unload=%s", unload_file)
        || !$value$plusargs("mask=%h", checked)) begin
      $display("SCAN FAIL: +chains=, +unload= and +mask= are needed");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh(chains_file, chain_words);

    cycles = 0;
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = chain_words[3 * chain];
      inverted[chain] = chain_words[3 * chain + 1];
      offset[chain] = chain_words[3 * chain + 2];
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      if (checked[chain] && (^chain_words[3 * chain] === 1'bx || length[chain] <= 0)) begin
        $display("chain %0d: no length", chain);
        failures = failures + 1;
      end
      if (checked[chain] && 2 * length[chain] + EXTRA > cycles) begin
        cycles = 2 * length[chain] + EXTRA;
      end
    end
    bits = offset[CHAINS - 1] + length[CHAINS - 1];
    if (checked == 0 || cycles > MAX_CYCLES || bits > MAX_BITS || failures > 0) begin
      $display("SCAN FAIL: chain data unusable (%0d cycles, %0d bits)", cycles, bits);
      $finish;
    end
    $readmemb(unload_file, unload, 0, bits - 1);
    for (cycle = 0; cycle < CHAINS * MAX_CYCLES; cycle = cycle + 1) begin
      pattern[cycle] = $random(seed) >> 16;
    end

    // the clocks wait during the pulse, so that a flop that por_n does not reach keeps its x
    #(5 * PERIOD);
    por_n = 1'b1;
    running = 1'b1;

    // drive at the falling edge, sample just before the next rising edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = pattern[chain * MAX_CYCLES + cycle];
      end
      #(PERIOD / 2 - 1);
      for (chain = 0; chain < CHAINS; chain = chain + 1) if (checked[chain]) begin
        observed = scan_out[chain];
        if (cycle < length[chain]) begin
          expected = unload[offset[chain] + cycle];
        end else begin
          expected = pattern[chain * MAX_CYCLES + cycle - length[chain]] ^ inverted[chain];
          compared[chain] = compared[chain] + 1;
        end
        if (observed !== 1'b0 && observed !== 1'b1) begin
          unknowns[chain] = unknowns[chain] + 1;
          if (unknowns[chain] <= 3) begin
            $display("chain %0d cycle %0d: scan_out is %b", chain, cycle, observed);
          end
        end else if (observed !== expected) begin
          mismatches[chain] = mismatches[chain] + 1;
          if (mismatches[chain] <= 3) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b (%0s)", chain, cycle, observed, expected,
                     cycle < length[chain] ? "reset value" : "pattern");
          end
        end
      end
      #(PERIOD / 2 + 1);
    end

    passed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) if (checked[chain]) begin
      $display("chain %0d: length %0d, %0d reset bits and %0d pattern bits checked, %0d mismatches, %0d unknown",
               chain, length[chain], length[chain], compared[chain], mismatches[chain], unknowns[chain]);
      if (mismatches[chain] != 0 || unknowns[chain] != 0 || compared[chain] < length[chain] + EXTRA) begin
        failures = failures + 1;
      end else begin
        passed = passed + 1;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains over %0d cycles", passed, cycles);
    end else begin
      $display("SCAN FAIL: %0d chains failed", failures);
    end
    $finish;
  end

endmodule
