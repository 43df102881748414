// Reset synchronizer: asserts within one edge, releases after STAGES + 1 edges
module rtd_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic pin_rst_n,
  output logic clear_n,
  output logic rst_n
);

  // The only flops with an asynchronous clear. A pulse shorter than a clock period
  // still clears the chain, so every later stage sees at least STAGES edges of reset.
  logic [STAGES-1:0] chain;

  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      chain <= '0;
    end else begin
      chain <= {chain[STAGES-2:0], 1'b1};
    end
  end

  // The chain's clear can reach the far loads on either side of an edge, so one
  // plain register takes it first and every load sees the reset on the same edge.
  always_ff @(posedge clk) begin
    rst_n <= chain[STAGES-1];
  end

  assign clear_n = chain[STAGES-1];

endmodule
