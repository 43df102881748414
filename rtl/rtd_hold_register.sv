// Register that loads through its own clock gate and has no reset
module rtd_hold_register #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;

  // The gate stays shut during reset, because some holders (the AHB access
  // registers) must keep their word across a reset.
  rtd_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .in_reset  (1'b0),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    value <= data;
  end

endmodule
