// Lowest set request, chosen by a tree of two-way choices and registered
module rtd_prio_enc #(
  parameter int WIDTH = 384,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic               clk,
  input  logic               in_reset,
  input  logic [WIDTH-1:0]   request,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  localparam int LEAVES = 1 << INDEX_W;

  // Each level halves the nodes in place: node n takes nodes 2n and 2n+1 of the
  // level below, which no lower node has overwritten yet.
  logic [LEAVES-1:0] node_found;
  logic [LEAVES-1:0][INDEX_W-1:0] node_index;

  always_comb begin
    node_found = LEAVES'(request);
    node_index = '0;
    for (int level = 0; level < INDEX_W; level++) begin
      for (int node = 0; node < (LEAVES >> (level + 1)); node++) begin
        if (node_found[2*node]) begin
          node_index[node] = node_index[2*node];
        end else begin
          node_index[node] = node_index[2*node + 1] | INDEX_W'(1 << level);
        end
        node_found[node] = node_found[2*node] | node_found[2*node + 1];
      end
    end
  end

  // result register
  always_ff @(posedge clk) begin
    if (in_reset) begin
      found <= 1'b0;
    end else begin
      found <= node_found[0];
    end
    index <= node_index[0];
  end

endmodule
