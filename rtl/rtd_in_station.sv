// Input station beside one slice
module rtd_in_station
  import rtd_pkg::*;
(
  input  logic                clk,

  // from the north band
  input  logic                port_valid,
  input  logic [BEAT_W-1:0]   port_data,
  input  logic [LINKS-1:0]    usable_in,
  input  logic [THRESH_W-1:0] threshold_in,
  input  logic                tick_in,
  input  logic                reset_in_n,

  // to the slice
  output logic                in_valid,
  output logic [BEAT_W-1:0]   in_data,
  output logic [LINKS-1:0]    link_usable,
  output logic [THRESH_W-1:0] threshold,
  output logic                aging_tick,
  output logic                slice_rst_n,

  // from the slice, back to the north band
  input  logic                slice_credit,
  input  logic                slice_pause,
  input  logic [ENTRY_W-1:0]  slice_entry,
  output logic                credit_out,
  output logic                pause_out,
  output logic [ENTRY_W-1:0]  entry_out
);

  // No reset here: every core reset lasts at least three edges, which flushes
  // these registers from sources that are already in reset.
  always_ff @(posedge clk) begin
    in_valid <= port_valid;
    in_data <= port_data;
    link_usable <= usable_in;
    threshold <= threshold_in;
    aging_tick <= tick_in;
    slice_rst_n <= reset_in_n;
    credit_out <= slice_credit;
    pause_out <= slice_pause;
    entry_out <= slice_entry;
  end

endmodule
