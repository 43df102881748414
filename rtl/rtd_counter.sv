// 32-bit event counter with a clear. An event on the clear's edge is counted.
module rtd_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        event_in,
  input  logic        clear,
  output logic [31:0] count
);

  logic gated_clk;

  rtd_clock_gate u_gate (
    .clk       (clk),
    .enable    (event_in | clear),
    .in_reset  (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= 32'(event_in);
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
