// Turns the design's assertions on once a reset has flushed the registers
module rtd_check_enable (
  input  logic clk,
  input  logic in_reset,
  output logic enabled
);

  // Gate-level runs start from random state and the reset takes a few edges to
  // arrive through its pipeline, so the checks wait until the reset has been
  // held for four edges. Nothing here reaches an output, so synthesis removes it.
  logic [3:0] history = '0;
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    history <= {history[2:0], in_reset};
    armed <= armed | (&history);
  end

  assign enabled = armed & ~in_reset;

endmodule
