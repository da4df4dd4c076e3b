module rch_tb_step_peek_gates (input logic [23:0] step);
  initial rch_tb.init_freq_peek($sformatf("%m"), 24'h0, 1);
  always @(step) rch_tb.init_freq_peek($sformatf("%m"), step, 0);
endmodule

// the gate-level counterpart of tb/rch_tb_step_peek.sv; bench_gates.sh binds it to each track's step flops
// through the binds that step_flops.py writes for the netlist under test
