// every flop becomes a scan flop; SCD holds the flop's own output until the chains are stitched
module sg13g2_dfrbp_1 (
  input  CLK,
  input  D,
  input  RESET_B,
  output Q,
  output Q_N
);

  sg13g2_sdfrbp_1 _TECHMAP_REPLACE_ (
    .CLK(CLK),
    .D(D),
    .RESET_B(RESET_B),
    .SCD(Q),
    .SCE(1'b0),
    .Q(Q),
    .Q_N(Q_N)
  );

endmodule
