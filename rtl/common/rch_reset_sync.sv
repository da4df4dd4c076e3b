// with STAGES = 1 this is a reset distribution register
module rch_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic por_n,
  input  logic scan_mode,
  input  logic release_n,
  output logic rst_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      stage <= '0;
    end else begin
      stage <= STAGES'({stage, release_n});
    end
  end

  // scan shift bypasses the synchronizer so that the tester owns every reset pin
  assign rst_n = scan_mode ? por_n : stage[STAGES-1];

endmodule
