// Issue of updates and the stage registers of the table pipeline
// An update is a cell beat from the port register or an aging clear beat. It reads
// every SRAM at the edge after it reaches the port, unless the update that read two
// edges before writes at that edge; then it waits one edge in the skid register.
// Updates therefore read at most in adjacent pairs, and the later one of a pair
// takes the earlier one's merged word from the bank when both name the same group.
module rtd_issue
  import rtd_pkg::*;
(
  input  logic                  clk,
  input  logic                  in_reset,
  input  logic                  zeroing,
  input  logic [GROUP_W-1:0]    zero_address,

  input  logic                  beat_valid,
  input  logic [FLAG_BIT-1:0]   beat,
  input  logic                  clear_valid,
  input  logic [LINK_W-1:0]     clear_link,
  input  logic [GROUP_W-1:0]    clear_group,

  output logic                  update_valid,
  output logic                  sram_read,
  output logic [GROUP_W-1:0]    sram_address,
  output logic                  read_valid,
  output logic                  forward,
  output logic                  merge_valid,
  output logic [BEAT_W-1:0]     merge_update,
  output logic [LINKS-1:0]      merge_write,
  output logic                  count_valid
);

  // Updates travel in the beat layout, with bit 75 marking an aging clear and a zero
  // lane for it, so the record's first beat is the update word itself. A beat never
  // meets a clear slot, so we select on the beat alone and keep the commit decision
  // off the SRAM address.
  logic [BEAT_W-1:0] port_update;

  assign update_valid = beat_valid | clear_valid;
  assign port_update = beat_valid
                       ? {1'b0, beat}
                       : {1'b1, clear_link, clear_group, LANE_W'(0)};

  // issue rule
  logic skid_valid;
  logic [BEAT_W-1:0] skid_update;
  logic candidate_valid;
  logic [BEAT_W-1:0] candidate;
  logic issue;

  assign candidate_valid = skid_valid | update_valid;
  assign candidate = skid_valid ? skid_update : port_update;
  assign issue = candidate_valid & ~merge_valid;

  // stage registers
  logic [BEAT_W-1:0] read_update;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      skid_valid <= 1'b0;
      read_valid <= 1'b0;
      merge_valid <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      skid_valid <= update_valid & merge_valid;
      read_valid <= issue;
      merge_valid <= read_valid;
      count_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid && merge_valid) begin
      skid_update <= port_update;
    end
    if (issue) begin
      read_update <= candidate;
    end
    if (read_valid) begin
      merge_update <= read_update;
    end
  end

  // The written lane is decoded one stage early, because the merge and count path
  // after the bank register is the longest in the slice.
  logic [LINK_W-1:0] read_link;
  logic [LINKS-1:0] read_write;

  assign read_link = read_update[LINK_LSB +: LINK_W];

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      read_write[link] = read_valid && read_link == LINK_W'(link);
    end
  end

  always_ff @(posedge clk) begin
    if (in_reset) begin
      merge_write <= '0;
    end else begin
      merge_write <= read_write;
    end
  end

  // SRAM address and forwarding
  logic [GROUP_W-1:0] read_group;
  logic [GROUP_W-1:0] merge_group;

  assign read_group = read_update[GROUP_LSB +: GROUP_W];
  assign merge_group = merge_update[GROUP_LSB +: GROUP_W];

  assign sram_read = issue;
  assign forward = read_valid & merge_valid & (read_group == merge_group);

  always_comb begin
    if (zeroing) begin
      sram_address = zero_address;
    end else if (merge_valid) begin
      sram_address = merge_group;
    end else begin
      sram_address = candidate[GROUP_LSB +: GROUP_W];
    end
  end

  // assertions wait for a full reset
  logic checks_on;

  rtd_check_enable u_check_enable (
    .clk      (clk),
    .in_reset (in_reset),
    .enabled  (checks_on)
  );

  // pipeline checks
  skid_single: assert property (@(posedge clk) disable iff (checks_on !== 1'b1)
                                skid_valid |-> !update_valid);
  read_at_most_one_late: assert property (@(posedge clk) disable iff (checks_on !== 1'b1)
                                          skid_valid |-> !merge_valid);
  no_update_while_zeroing: assert property (@(posedge clk) disable iff (checks_on !== 1'b1)
                                            zeroing |-> !candidate_valid);

endmodule
