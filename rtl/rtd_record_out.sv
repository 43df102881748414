// Record output at a fixed offset from the port
// Every update leaves as two beats, the lane at the fifth edge after it reached the
// port and the flags at the sixth, whether it read on time or one edge late. We
// hold the update word from its write edge, and the flag register holds its value
// until the second beat, so no buffer beyond these two registers is needed.
module rtd_record_out
  import rtd_pkg::*;
(
  input  logic              clk,
  input  logic              in_reset,
  input  logic              update_valid,
  input  logic              merge_valid,
  input  logic [BEAT_W-1:0] merge_update,
  input  logic [LANE_W-1:0] flags,
  output logic              out_valid,
  output logic [BEAT_W-1:0] out_data
);

  localparam int LANE_OFFSET = 5;

  // update word of the record
  logic [BEAT_W-1:0] record_update;

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      record_update <= merge_update;
    end
  end

  // offset from the port
  logic [LANE_OFFSET-1:1] offset;
  logic second;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      offset <= '0;
      second <= 1'b0;
    end else begin
      offset <= {offset[LANE_OFFSET-2:1], update_valid};
      second <= offset[LANE_OFFSET-1];
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (in_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= offset[LANE_OFFSET-1] | second;
    end
    if (offset[LANE_OFFSET-1]) begin
      out_data <= record_update;
    end else if (second) begin
      out_data <= {out_data[BEAT_W-1:LANE_W], flags};
    end
  end

endmodule
