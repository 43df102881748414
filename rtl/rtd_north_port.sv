// The north band of one slice accepts its beats, keeps its record credits and
// runs its aging timer. We take a beat only while we hold a credit and never on
// two edges in a row, which is the slice's own rate. A hole request from the
// slice becomes a marker in the port register at least two edges after the last
// accepted beat, and no beat is accepted at the eight edges from the marker's,
// so the slice's four clear beats find their slots free. A request names the
// pending entry to clear, and a beat of that entry taken before the marker
// withdraws it, because the slice would then find nothing to clear.
module rtd_north_port
  import rtd_pkg::*;
  import rtd_map_pkg::PERIOD_W;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // cell bus
  input  logic                cell_valid,
  output logic                cell_ready,
  input  logic [BEAT_W-1:0]   cell_data,

  // port register, toward the input station
  output logic                port_valid,
  output logic [BEAT_W-1:0]   port_data,
  output logic                tick,

  // threshold, north band stage
  input  logic [THRESH_W-1:0] threshold_in,
  output logic [THRESH_W-1:0] threshold_out,

  // returns from the input station
  input  logic                credit_in,
  input  logic                pause_in,
  input  logic [ENTRY_W-1:0]  entry_in,

  input  logic                aging_off,
  input  logic [PERIOD_W-1:0] aging_last,
  output logic                drop_event
);

  localparam logic [2:0] HOLE_EDGES = 3'd7;
  localparam int BLOCK_LSB = GROUP_LSB + GROUP_W - (ENTRY_W - LINK_W);

  // A request leaves the slice with the pending bits after the beats taken up to
  // six edges before it reaches us, so the five port registers before the current
  // one are kept for the compare.
  localparam int RECENT = 5;

  logic              accept;
  logic              link_ok;
  logic [3:0]        credits;
  logic              has_credit;
  logic              hole_wanted;
  logic              wanted;
  logic              withdrawn;
  logic              hole_due;
  logic [ENTRY_W-1:0] port_entry;
  logic              port_refresh;
  logic [RECENT-1:0] recent_valid;
  logic [RECENT-1:0][ENTRY_W-1:0] recent_entry;
  logic              recent_refresh;
  logic              marker_due;
  logic              marker_next;
  logic [2:0]        hole_left;
  logic              hole_busy;
  logic              port_marker;
  logic [BEAT_W-2:0] port_beat;

  // accept and drop
  assign accept = cell_valid & cell_ready;
  assign link_ok = {1'b0, cell_data[LINK_LSB +: LINK_W]} < (LINK_W + 1)'(LINKS);

  // withdrawal
  // The port register's link and block bits drive the long cell bus to the
  // station, so the compare takes its own copy of them.
  always_ff @(posedge clk) begin
    if (accept) begin
      port_entry <= {cell_data[LINK_LSB +: LINK_W], cell_data[BLOCK_LSB +: ENTRY_W - LINK_W]};
    end
  end

  assign port_refresh = port_valid & (port_entry == entry_in);

  always_comb begin
    recent_refresh = 1'b0;
    for (int i = 0; i < RECENT; i++) begin
      recent_refresh |= recent_valid[i] & (recent_entry[i] == entry_in);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= '0;
    end else begin
      recent_valid <= {recent_valid[RECENT-2:0], port_valid};
    end
    recent_entry <= {recent_entry[RECENT-2:0], port_entry};
  end

  // hole scheduling
  // marker_due is high in the cycle that ends with the marker in the port
  // register. The hole stays busy from that edge through the sixth edge after it.
  assign wanted = hole_wanted | pause_in;
  assign withdrawn = wanted & (port_refresh | (pause_in & recent_refresh));
  assign hole_due = wanted & ~withdrawn;
  assign hole_busy = marker_due | (hole_left > 3'd1);
  assign marker_next = hole_due & ~accept & ~hole_busy;

  // Only a cycle without an accept can open the next one, so the credit test
  // needs no term for the beat just taken.
  assign has_credit = (credits != 4'd0) | credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'd0;
      cell_ready <= 1'b0;
      hole_wanted <= 1'b0;
      marker_due <= 1'b0;
      hole_left <= 3'd0;
    end else begin
      credits <= credits + 4'(credit_in) - 4'(accept & link_ok);
      cell_ready <= has_credit & ~accept & ~hole_busy & ~hole_due;
      hole_wanted <= hole_due & ~marker_next;
      marker_due <= marker_next;
      if (marker_due) begin
        hole_left <= HOLE_EDGES;
      end else if (hole_left != 3'd0) begin
        hole_left <= hole_left - 3'd1;
      end
    end
  end

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_marker <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      port_valid <= accept & link_ok;
      port_marker <= marker_due;
      drop_event <= accept & ~link_ok;
    end
  end

  // Bit 75 of a cell beat is reserved, so the port register carries the
  // marker there instead.
  rtd_hold_register #(
    .WIDTH (BEAT_W - 1)
  ) u_port_beat (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (accept),
    .data    (cell_data[BEAT_W-2:0]),
    .value   (port_beat)
  );

  assign port_data = {port_marker, port_beat};

  // aging timer
  // The timer counts only while we hold a credit, so a long stall on the
  // record side ages nothing. aging_last is AGING_PERIOD - 1, which keeps the
  // compare beside the incrementer instead of behind it.
  logic                timer_clk;
  logic                counting;
  logic                period_done;
  logic [PERIOD_W-1:0] elapsed;

  assign counting = credits != 4'd0;
  assign period_done = elapsed >= aging_last;

  rtd_clock_gate u_timer_gate (
    .clk       (clk),
    .enable    (counting | aging_off),
    .in_reset  (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (!rst_n || aging_off || period_done) begin
      elapsed <= '0;
    end else begin
      elapsed <= elapsed + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= 1'b0;
    end else begin
      tick <= counting & ~aging_off & period_done;
    end
  end

  // threshold
  always_ff @(posedge clk) begin
    threshold_out <= threshold_in;
  end

  // assertions wait for a full reset
  logic checks_on;

  rtd_check_enable u_check_enable (
    .clk      (clk),
    .in_reset (~rst_n),
    .enabled  (checks_on)
  );

  // pacing, hole and credit checks
  no_adjacent_accept: assert property (@(posedge clk) disable iff (checks_on !== 1'b1)
    accept |=> !accept);

  marker_after_gap: assert property (@(posedge clk) disable iff (checks_on !== 1'b1)
    marker_due |-> !accept && !$past(accept));

  no_accept_in_hole: assert property (@(posedge clk) disable iff (checks_on !== 1'b1)
    accept |-> !marker_due && !port_marker
               && !$past(port_marker, 1) && !$past(port_marker, 2)
               && !$past(port_marker, 3) && !$past(port_marker, 4)
               && !$past(port_marker, 5) && !$past(port_marker, 6));

  credits_in_range: assert property (@(posedge clk) disable iff (checks_on !== 1'b1)
    credits <= 4'(GRANT_RECORDS));

endmodule
