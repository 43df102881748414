// South band of one slice: record FIFO, record credit and record events
module rtd_south_port
  import rtd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // from the output station
  input  logic              in_valid,
  input  logic [BEAT_W-1:0] in_data,
  output logic              credit,

  // record bus
  output logic              rec_valid,
  input  logic              rec_ready,
  output logic [BEAT_W-1:0] rec_data,

  // counter events
  output logic              record_event,
  output logic              clear_event
);

  logic pop;
  logic second_beat;

  rtd_record_fifo u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (rec_valid),
    .out_ready (rec_ready),
    .out_data  (rec_data)
  );

  assign pop = rec_valid & rec_ready;

  // A record slot is freed, and a credit sent, when a record's second beat
  // is accepted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
      credit <= 1'b0;
      clear_event <= 1'b0;
    end else begin
      second_beat <= second_beat ^ pop;
      credit <= pop & second_beat;
      clear_event <= pop & second_beat & rec_data[FLAG_BIT];
    end
  end

  assign record_event = credit;

endmodule
