// Zeroing of every SRAM word after a core reset
module rtd_slice_init
  import rtd_pkg::*;
(
  input  logic               clk,
  input  logic               in_reset,
  output logic               zeroing,
  output logic               running,
  output logic [GROUP_W-1:0] zero_address
);

  logic initializing;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      initializing <= 1'b1;
      zero_address <= '0;
    end else if (initializing) begin
      zero_address <= zero_address + GROUP_W'(1);
      if (zero_address == GROUP_W'(GROUPS - 1)) begin
        initializing <= 1'b0;
      end
    end
  end

  assign zeroing = initializing & ~in_reset;
  assign running = ~initializing & ~in_reset;

endmodule
