// Integrated clock gate
module rtd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic in_reset,
  input  logic scan_en,
  output logic gated_clk
);

  // open during reset, so that synchronous resets reach the registers behind the gate
  logic open;

  assign open = enable | in_reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
