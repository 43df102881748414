// Record credits and hole requests of the slice
module rtd_slice_credit
  import rtd_pkg::*;
(
  input  logic clk,
  input  logic in_reset,
  input  logic running,
  input  logic out_credit,
  input  logic commit,
  input  logic any_pending,
  input  logic candidate_pending,
  input  logic sequence_active,
  input  logic marker,
  output logic request,
  output logic in_credit,
  output logic in_pause,
  output logic hole_open
);

  localparam int FREE_W = $clog2(FIFO_RECORDS + 1);

  // free records
  logic [FREE_W-1:0] free_records;
  logic [FREE_W-1:0] available;
  logic grant;

  // A commit takes the four reserved records before a grant is weighed, so the
  // grant can never hand the reserve to the north band.
  assign available = free_records
                     + FREE_W'(out_credit)
                     - (commit ? FREE_W'(CLEAR_RECORDS) : FREE_W'(0));
  assign grant = running & (available > FREE_W'(CLEAR_RECORDS));

  always_ff @(posedge clk) begin
    if (in_reset || !running) begin
      free_records <= FREE_W'(FIFO_RECORDS);
      in_credit <= 1'b0;
    end else begin
      free_records <= available - FREE_W'(grant);
      in_credit <= grant;
    end
  end

  // hole request
  // A beat of the candidate taken before the marker clears its pending bit, and the
  // north band withdraws the hole for that same beat, so we close it here too.
  logic withdrawn;

  assign request = running
                   & any_pending
                   & (free_records >= FREE_W'(CLEAR_RECORDS))
                   & ~hole_open
                   & ~sequence_active;
  assign withdrawn = hole_open & ~marker & ~candidate_pending;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      in_pause <= 1'b0;
      hole_open <= 1'b0;
    end else begin
      in_pause <= request;
      hole_open <= request | (hole_open & ~marker & ~withdrawn);
    end
  end

  // assertions wait for a full reset
  logic checks_on;

  rtd_check_enable u_check_enable (
    .clk      (clk),
    .in_reset (in_reset),
    .enabled  (checks_on)
  );

  // credit checks
  free_in_range: assert property (@(posedge clk) disable iff (checks_on !== 1'b1 || !running)
                                  int'(free_records) + int'(out_credit)
                                  - (commit ? CLEAR_RECORDS : 0) inside {[0:FIFO_RECORDS]});

endmodule
