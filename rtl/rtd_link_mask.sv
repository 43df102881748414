// Link state masked with the link enables, for one slice
module rtd_link_mask
  import rtd_pkg::*;
(
  input  logic             clk,
  input  logic [LINKS-1:0] link_state,
  input  logic [LINKS-1:0] link_enable,
  output logic [LINKS-1:0] link_usable
);

  always_ff @(posedge clk) begin
    link_usable <= link_state & link_enable;
  end

endmodule
