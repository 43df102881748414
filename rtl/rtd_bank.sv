// One SRAM of the slice with its read register, forwarding and merge
// The bank register takes the SRAM word at the edge after a read. When the update
// that read one edge earlier writes this macro at that edge and names the same
// group, we take its merged word instead, because the SRAM still holds the old one.
// The merged word replaces the written link's lane and feeds both the write port
// and the pair channel.
module rtd_bank
  import rtd_pkg::*;
(
  input  logic                       clk,
  input  logic                       in_reset,
  input  logic                       scan_en,
  input  logic                       zeroing,
  input  logic                       sram_read,
  input  logic [GROUP_W-1:0]         sram_address,
  input  logic                       read_valid,
  input  logic                       forward,
  input  logic [LINKS_PER_MACRO-1:0] merge_write,
  input  logic [LANE_W-1:0]          merge_lane,
  output logic [WORD_W-1:0]          merged_word
);

  logic written;

  assign written = |merge_write;

  // merge
  logic [WORD_W-1:0] bank_word;

  for (genvar lane = 0; lane < LINKS_PER_MACRO; lane++) begin : g_lane
    assign merged_word[lane*LANE_W +: LANE_W] = merge_write[lane]
                                                ? merge_lane
                                                : bank_word[lane*LANE_W +: LANE_W];
  end

  // macro
  logic sram_enable;
  logic sram_write;
  logic [WORD_W-1:0] write_data;
  logic [WORD_W-1:0] read_data;

  assign sram_enable = sram_read | written | zeroing;
  assign sram_write = written | zeroing;
  assign write_data = zeroing ? '0 : merged_word;

  rtd_sram_64x256 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // bank register
  logic bank_clk;

  rtd_clock_gate u_bank_gate (
    .clk       (clk),
    .enable    (read_valid),
    .in_reset  (in_reset),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (forward && written) begin
      bank_word <= merged_word;
    end else begin
      bank_word <= read_data;
    end
  end

endmodule
