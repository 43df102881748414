// Sum of the pair counts and the below-threshold flags of the group
module rtd_reduce
  import rtd_pkg::*;
#(
  parameter int COUNT_W = $clog2(2 * LINKS_PER_MACRO + 1)
) (
  input  logic                                      clk,
  input  logic                                      load,
  input  logic [PAIRS-1:0][LANE_W-1:0][COUNT_W-1:0] pair_count,
  input  logic [THRESH_W-1:0]                       threshold,
  output logic [LANE_W-1:0]                         flags
);

  // sum and compare
  logic [LANE_W-1:0] below;

  always_comb begin
    for (int destination = 0; destination < LANE_W; destination++) begin
      logic [THRESH_W-1:0] usable_links;

      usable_links = '0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        usable_links = usable_links + THRESH_W'(pair_count[pair][destination]);
      end
      below[destination] = usable_links < threshold;
    end
  end

  // flag register
  always_ff @(posedge clk) begin
    if (load) begin
      flags <= below;
    end
  end

endmodule
