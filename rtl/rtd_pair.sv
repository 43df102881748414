// Usable links of one pair channel that reach each destination of the group
module rtd_pair
  import rtd_pkg::*;
#(
  parameter int LANES = 2 * LINKS_PER_MACRO,
  parameter int COUNT_W = $clog2(LANES + 1)
) (
  input  logic                            clk,
  input  logic                            in_reset,
  input  logic                            scan_en,
  input  logic                            load,
  input  logic [LANES*LANE_W-1:0]         lanes,
  input  logic [LANES-1:0]                usable,
  output logic [LANE_W-1:0][COUNT_W-1:0]  count
);

  // masked count
  logic [LANE_W-1:0][COUNT_W-1:0] next_count;

  always_comb begin
    for (int destination = 0; destination < LANE_W; destination++) begin
      next_count[destination] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        next_count[destination] = next_count[destination]
                                  + COUNT_W'(lanes[lane*LANE_W + destination] & usable[lane]);
      end
    end
  end

  // count register
  logic count_clk;

  rtd_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (load),
    .in_reset  (in_reset),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    count <= next_count;
  end

endmodule
