module rch_core_reset #(
  parameter int COPIES = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              request,
  output logic [COPIES-1:0] clear
);

  logic       active;
  logic [2:0] cycle;

  // eight cycles cover the partition's entry register and its three read stages, and a request that
  // lands while a clear runs is absorbed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      cycle <= '0;
    end else if (!active) begin
      active <= request;
      cycle <= '0;
    end else begin
      cycle <= cycle + 3'd1;
      if (cycle == 3'd7) begin
        active <= 1'b0;
      end
    end
  end

  // one copy for each region, placed among its loads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= '0;
    end else begin
      clear <= {COPIES{active}};
    end
  end

endmodule
