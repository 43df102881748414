// Output station beside one slice
module rtd_out_station
  import rtd_pkg::*;
(
  input  logic              clk,

  // from the slice, on to the south band
  input  logic              slice_valid,
  input  logic [BEAT_W-1:0] slice_data,
  output logic              out_valid,
  output logic [BEAT_W-1:0] out_data,

  // from the south band, back to the slice
  input  logic              credit_in,
  output logic              out_credit
);

  always_ff @(posedge clk) begin
    out_valid <= slice_valid;
    out_data <= slice_data;
    out_credit <= credit_in;
  end

endmodule
