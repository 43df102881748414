// Refresh-miss counters, pending entries and the aging clear sequence
// Every link and 256-destination block has a two-bit counter. A tick advances each
// counter below expired, an accepted beat restarts its own counter, and a counter
// that reaches expired makes its entry pending. A hole is asked for the lowest pending
// entry, which we hold as the candidate and show to the north band. At the hole's
// marker we commit the candidate and send four clear beats for its block's groups at
// the marker's slot and two, four and six edges later.
module rtd_aging
  import rtd_pkg::*;
#(
  parameter int BLOCK_W = $clog2(BLOCKS)
) (
  input  logic               clk,
  input  logic               in_reset,
  input  logic               scan_en,
  input  logic               tick,
  input  logic               beat_valid,
  input  logic [LINK_W-1:0]  beat_link,
  input  logic [BLOCK_W-1:0] beat_block,
  input  logic               request,
  input  logic               marker,
  input  logic               hole_open,
  output logic               any_pending,
  output logic [ENTRY_W-1:0] candidate,
  output logic               candidate_pending,
  output logic               commit,
  output logic               sequence_active,
  output logic               clear_valid,
  output logic [LINK_W-1:0]  clear_link,
  output logic [GROUP_W-1:0] clear_group
);

  localparam int ENTRIES = LINKS * BLOCKS;
  localparam int INDEX_W = $clog2(ENTRIES);
  localparam int BEAT_SELECT_W = GROUP_W - BLOCK_W;
  localparam logic [1:0] EXPIRED = 2'd3;

  // lowest pending entry
  logic [LINKS-1:0][BLOCKS-1:0] pending;
  logic found;
  logic [INDEX_W-1:0] found_index;

  rtd_prio_enc #(
    .WIDTH (ENTRIES)
  ) u_prio_enc (
    .clk      (clk),
    .in_reset (in_reset),
    .request  (pending),
    .found    (found),
    .index    (found_index)
  );

  assign any_pending = found;

  // candidate of the hole
  // The north band withdraws the hole when it takes a beat of the candidate before the
  // marker, and that beat clears the pending bit here, so a marker always finds the
  // candidate pending and the commit needs no second look.
  logic [LINK_W-1:0] commit_link;
  logic [BLOCK_W-1:0] commit_block;

  always_ff @(posedge clk) begin
    if (request) begin
      commit_link <= LINK_W'(found_index[INDEX_W-1:BLOCK_W]);
      commit_block <= found_index[BLOCK_W-1:0];
    end
  end

  assign candidate = {commit_link, commit_block};
  assign candidate_pending = pending[commit_link][commit_block];
  assign commit = marker & hole_open;

  // counters, one clock gate a link
  for (genvar link = 0; link < LINKS; link++) begin : g_link
    logic link_beat;
    logic link_commit;
    logic link_clk;
    logic [BLOCKS-1:0][1:0] miss_count;
    logic [BLOCKS-1:0] link_pending;

    assign link_beat = beat_valid & (beat_link == LINK_W'(link));
    assign link_commit = commit & (commit_link == LINK_W'(link));

    rtd_clock_gate u_link_gate (
      .clk       (clk),
      .enable    (tick | link_beat | link_commit),
      .in_reset  (in_reset),
      .scan_en   (scan_en),
      .gated_clk (link_clk)
    );

    always_ff @(posedge link_clk) begin
      for (int block = 0; block < BLOCKS; block++) begin
        if (in_reset) begin
          miss_count[block] <= EXPIRED;
          link_pending[block] <= 1'b0;
        end else if (link_beat && beat_block == BLOCK_W'(block)) begin
          miss_count[block] <= '0;
          link_pending[block] <= 1'b0;
        end else if (link_commit && commit_block == BLOCK_W'(block)) begin
          link_pending[block] <= 1'b0;
        end else if (tick && miss_count[block] != EXPIRED) begin
          miss_count[block] <= miss_count[block] + 2'd1;
          if (miss_count[block] == EXPIRED - 2'd1) begin
            link_pending[block] <= 1'b1;
          end
        end
      end
    end

    assign pending[link] = link_pending;
  end

  // clear sequence
  localparam int BEATS_PER_BLOCK = GROUPS / BLOCKS;
  localparam int LAST_STEP = 2 * (BEATS_PER_BLOCK - 1);
  localparam int STEP_W = $clog2(LAST_STEP + 1);

  logic [STEP_W-1:0] step;
  logic [LINK_W-1:0] sequence_link;
  logic [BLOCK_W-1:0] sequence_block;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      sequence_active <= 1'b0;
    end else if (commit) begin
      sequence_active <= 1'b1;
    end else if (sequence_active && step == STEP_W'(LAST_STEP)) begin
      sequence_active <= 1'b0;
    end
    if (commit) begin
      step <= STEP_W'(1);
      sequence_link <= commit_link;
      sequence_block <= commit_block;
    end else if (sequence_active) begin
      step <= step + STEP_W'(1);
    end
  end

  assign clear_valid = commit | (sequence_active & ~step[0]);
  assign clear_link = sequence_active ? sequence_link : commit_link;
  assign clear_group = sequence_active
                       ? {sequence_block, step[BEAT_SELECT_W:1]}
                       : {commit_block, BEAT_SELECT_W'(0)};

  // assertions wait for a full reset
  logic checks_on;

  rtd_check_enable u_check_enable (
    .clk      (clk),
    .in_reset (in_reset),
    .enabled  (checks_on)
  );

  // aging checks
  marker_only_in_hole: assert property (@(posedge clk) disable iff (checks_on !== 1'b1)
                                        marker |-> hole_open);
  marker_finds_candidate: assert property (@(posedge clk) disable iff (checks_on !== 1'b1)
                                           marker |-> candidate_pending);
  commit_still_pending: assert property (@(posedge clk) disable iff (checks_on !== 1'b1)
                                         commit |-> pending[commit_link][commit_block]);

endmodule
