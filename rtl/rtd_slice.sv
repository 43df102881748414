// Trapani-RTD slice: the link bitmaps of LINKS links for all 4,096 destinations
// Each update (a cell beat or an aging clear beat) reads one group's row from all
// SRAMs, merges its link's lane into the written macro and counts the usable links
// of the merged row in the pair channels. The record leaves at a fixed offset from
// the port register, so every beat sees the same latency.
module rtd_slice
  import rtd_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  input  logic                    in_valid,
  input  logic [BEAT_W-1:0]       in_data,
  output logic                    in_credit,
  output logic                    in_pause,
  output logic [ENTRY_W-1:0]      in_entry,

  output logic                    out_valid,
  output logic [BEAT_W-1:0]       out_data,
  input  logic                    out_credit,

  input  logic [LINKS-1:0]        link_usable,
  input  logic [THRESH_W-1:0]     threshold,
  input  logic                    aging_tick,

  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  localparam int BLOCK_W = $clog2(BLOCKS);

  // port registers
  logic reset_n_port;
  logic in_reset;
  logic port_valid;
  logic [BEAT_W-1:0] port_beat;
  logic [LINKS-1:0] usable;
  logic [THRESH_W-1:0] threshold_port;
  logic tick;

  always_ff @(posedge core_clk) begin
    reset_n_port <= core_rst_n;
  end

  assign in_reset = ~reset_n_port;

  always_ff @(posedge core_clk) begin
    if (in_reset) begin
      port_valid <= 1'b0;
      tick <= 1'b0;
    end else begin
      port_valid <= in_valid;
      tick <= aging_tick;
    end
    port_beat <= in_data;
    usable <= link_usable;
    threshold_port <= threshold;
  end

  // The chains are stitched in layout.
  assign scan_out = '0;

  // beat fields
  logic marker;
  logic [LINK_W-1:0] beat_link;
  logic [BLOCK_W-1:0] beat_block;

  assign marker = ~port_valid & port_beat[FLAG_BIT];
  assign beat_link = port_beat[LINK_LSB +: LINK_W];
  assign beat_block = port_beat[GROUP_LSB + GROUP_W - BLOCK_W +: BLOCK_W];

  // table zeroing
  logic zeroing;
  logic running;
  logic [GROUP_W-1:0] zero_address;

  rtd_slice_init u_init (
    .clk          (core_clk),
    .in_reset     (in_reset),
    .zeroing      (zeroing),
    .running      (running),
    .zero_address (zero_address)
  );

  // aging
  logic request;
  logic hole_open;
  logic any_pending;
  logic candidate_pending;
  logic commit;
  logic sequence_active;
  logic clear_valid;
  logic [LINK_W-1:0] clear_link;
  logic [GROUP_W-1:0] clear_group;

  rtd_aging u_aging (
    .clk             (core_clk),
    .in_reset        (in_reset),
    .scan_en         (scan_en),
    .tick            (tick),
    .beat_valid      (port_valid),
    .beat_link       (beat_link),
    .beat_block      (beat_block),
    .request         (request),
    .marker          (marker),
    .hole_open       (hole_open),
    .any_pending     (any_pending),
    .candidate       (in_entry),
    .candidate_pending (candidate_pending),
    .commit          (commit),
    .sequence_active (sequence_active),
    .clear_valid     (clear_valid),
    .clear_link      (clear_link),
    .clear_group     (clear_group)
  );

  // credits and holes
  rtd_slice_credit u_credit (
    .clk             (core_clk),
    .in_reset        (in_reset),
    .running         (running),
    .out_credit      (out_credit),
    .commit          (commit),
    .any_pending     (any_pending),
    .candidate_pending (candidate_pending),
    .sequence_active (sequence_active),
    .marker          (marker),
    .request         (request),
    .in_credit       (in_credit),
    .in_pause        (in_pause),
    .hole_open       (hole_open)
  );

  // issue
  logic update_valid;
  logic sram_read;
  logic [GROUP_W-1:0] sram_address;
  logic read_valid;
  logic forward;
  logic merge_valid;
  logic [BEAT_W-1:0] merge_update;
  logic [LINKS-1:0] merge_write;
  logic count_valid;

  rtd_issue u_issue (
    .clk          (core_clk),
    .in_reset     (in_reset),
    .zeroing      (zeroing),
    .zero_address (zero_address),
    .beat_valid   (port_valid),
    .beat         (port_beat[FLAG_BIT-1:0]),
    .clear_valid  (clear_valid),
    .clear_link   (clear_link),
    .clear_group  (clear_group),
    .update_valid (update_valid),
    .sram_read    (sram_read),
    .sram_address (sram_address),
    .read_valid   (read_valid),
    .forward      (forward),
    .merge_valid  (merge_valid),
    .merge_update (merge_update),
    .merge_write  (merge_write),
    .count_valid  (count_valid)
  );

  // banks
  // Link l sits in lane l % 4 of macro l / 4, so the merged row carries link l at
  // bits 64l to 64l+63.
  logic [MACROS*WORD_W-1:0] merged_row;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_bank
    rtd_bank u_bank (
      .clk          (core_clk),
      .in_reset     (in_reset),
      .scan_en      (scan_en),
      .zeroing      (zeroing),
      .sram_read    (sram_read),
      .sram_address (sram_address),
      .read_valid   (read_valid),
      .forward      (forward),
      .merge_write  (merge_write[macro*LINKS_PER_MACRO +: LINKS_PER_MACRO]),
      .merge_lane   (merge_update[LANE_LSB +: LANE_W]),
      .merged_word  (merged_row[macro*WORD_W +: WORD_W])
    );
  end

  // pair channels
  // With an odd macro count the last pair channel serves one macro.
  localparam int PAIR_LANES = 2 * LINKS_PER_MACRO;
  localparam int COUNT_W = $clog2(PAIR_LANES + 1);

  logic [PAIRS-1:0][LANE_W-1:0][COUNT_W-1:0] pair_count;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    localparam int FIRST_LINK = pair * PAIR_LANES;
    localparam int LANES = (LINKS - FIRST_LINK < PAIR_LANES) ? LINKS - FIRST_LINK : PAIR_LANES;
    localparam int LANE_COUNT_W = $clog2(LANES + 1);

    logic [LANE_W-1:0][LANE_COUNT_W-1:0] count;

    rtd_pair #(
      .LANES (LANES)
    ) u_pair (
      .clk      (core_clk),
      .in_reset (in_reset),
      .scan_en  (scan_en),
      .load     (merge_valid),
      .lanes    (merged_row[FIRST_LINK*LANE_W +: LANES*LANE_W]),
      .usable   (usable[FIRST_LINK +: LANES]),
      .count    (count)
    );

    for (genvar destination = 0; destination < LANE_W; destination++) begin : g_destination
      assign pair_count[pair][destination] = COUNT_W'(count[destination]);
    end
  end

  // threshold compare
  logic [LANE_W-1:0] flags;

  rtd_reduce #(
    .COUNT_W (COUNT_W)
  ) u_reduce (
    .clk        (core_clk),
    .load       (count_valid),
    .pair_count (pair_count),
    .threshold  (threshold_port),
    .flags      (flags)
  );

  // record output
  rtd_record_out u_record_out (
    .clk          (core_clk),
    .in_reset     (in_reset),
    .update_valid (update_valid),
    .merge_valid  (merge_valid),
    .merge_update (merge_update),
    .flags        (flags),
    .out_valid    (out_valid),
    .out_data     (out_data)
  );

  // assertions wait for a full reset
  logic checks_on;

  rtd_check_enable u_check_enable (
    .clk      (core_clk),
    .in_reset (in_reset),
    .enabled  (checks_on)
  );

  // port checks
  beat_spacing: assert property (@(posedge core_clk) disable iff (checks_on !== 1'b1)
                                 port_valid |=> !port_valid);
  hole_after_marker: assert property (@(posedge core_clk) disable iff (checks_on !== 1'b1)
                                      port_valid |-> !($past(marker, 1) || $past(marker, 2)
                                                       || $past(marker, 3) || $past(marker, 4)
                                                       || $past(marker, 5) || $past(marker, 6)
                                                       || $past(marker, 7)));
  beat_link_in_range: assert property (@(posedge core_clk) disable iff (checks_on !== 1'b1)
                                       port_valid |-> int'(beat_link) < LINKS);
  beat_after_zeroing: assert property (@(posedge core_clk) disable iff (checks_on !== 1'b1)
                                       port_valid |-> running);

endmodule
