`timescale 1ns/1ps
// Self-checking testbench of rtd_top

// Random numbers, the same in every simulator. Helpers that many places call
// live in classes, so that the simulator keeps one copy of their code.
class rtd_tb_random;
  static longint unsigned state = 64'h9E37_79B9_7F4A_7C15;

  static function void seed(longint unsigned value);
    state = state ^ value;
    void'(next());
  endfunction

  // the sequence that a run seeded with value alone would draw
  static function void restart(longint unsigned value);
    state = 64'h9E37_79B9_7F4A_7C15;
    seed(value);
  endfunction

  static function int unsigned next();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[47:16];
  endfunction

  static function int below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(next() % limit);
  endfunction

  static function bit chance(int percent);
    return below(100) < percent;
  endfunction
endclass

class rtd_tb_report;
  static int errors = 0;
  static int edge_now = 0;
  static string test = "";

  static function void finish();
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors in test %s", errors, test);
      $error("BENCH FAIL");
      $finish;
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  endfunction

  static function void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL edge %0d (%0.3f ns): %s", edge_now, $realtime, message);
    end
    if (errors == 200) begin
      finish();
    end
  endfunction
endclass

module rtd_tb;

  import rtd_pkg::*;
  import rtd_ref_pkg::*;

  localparam int MAX_EDGES = 1 << 17;
  localparam int HISTORY = 128;
  localparam int LAG = 40;
  localparam int ARRIVALS = 64;
  localparam int MARKS = 256;

  // cycles a clear may wait while a due block waits behind it
  localparam int AGING_GAP = 96;

  // A tick leaves the north band's tick register at edge t and reaches the
  // slice's counters at t+3, like a beat accepted at t. A block whose beat was
  // accepted at a therefore expires at the third tick after a, one at a itself
  // losing to the beat. The pending entry is registered by the encoder at t+4,
  // in_pause at t+5 and the station passes it at t+6. No edge is stated for
  // the north band, so t+8 is derived: no beat may be accepted at the marker's
  // own edge and cell_ready comes from a register, so the request must be seen
  // one cycle before the marker. The marker enters the port register at t+8
  // when no beat or hole is in its way, and never earlier.
  localparam int TICK_TO_MARKER = 8;

  // refresh chains of one slice, and the edges behind the present at which
  // the bench settles its estimate of the aging timer
  localparam int CHAINS = 3;
  localparam int TIMER_SETTLED = 6;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_CUT = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_STALL = 1;
  localparam int READY_RANDOM = 2;

  localparam int AUTO_NONE = 0;
  localparam int AUTO_REFRESH = 1;
  localparam int AUTO_RANDOM = 2;
  localparam int AUTO_KEEP = 3;

  // clocks
  real period_ns;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  int edge_count = 0;

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // The AHB clock starts at an odd phase, and 2.0 ns against 0.941 ns moves
  // its edges across the whole core period during a run.
  initial begin
    #0.37;
    forever begin
      #1.0;
      hclk = ~hclk;
    end
  end

  always @(posedge core_clk) begin
    edge_count++;
    rtd_tb_report::edge_now = edge_count;
  end

  // design
  logic core_rst_n = 1'b1;
  logic [SLICES-1:0] cell_valid = '0;
  logic [SLICES-1:0] cell_ready;
  logic [SLICES*BEAT_W-1:0] cell_data = '0;
  logic [SLICES-1:0] rec_valid;
  logic [SLICES-1:0] rec_ready = '0;
  logic [SLICES*BEAT_W-1:0] rec_data;
  logic [CHIP_LINKS-1:0] link_state = '0;
  logic hresetn = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic scan_en = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  // single slave, so the bus's ready is the slave's own
  assign hready = hreadyout;

  rtd_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cell_valid (cell_valid),
    .cell_ready (cell_ready),
    .cell_data  (cell_data),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .link_state (link_state),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  function automatic int unsigned random32();
    return rtd_tb_random::next();
  endfunction

  function automatic int below(int limit);
    return rtd_tb_random::below(limit);
  endfunction

  function automatic bit chance(int percent);
    return rtd_tb_random::chance(percent);
  endfunction

  function automatic lane_t random_lane();
    return {rtd_tb_random::next(), rtd_tb_random::next()};
  endfunction

  // verdict
  string test_name = "workload";
  bit trace = 1'b0;

  function automatic void finish_bench();
    rtd_tb_report::finish();
  endfunction

  function automatic void fail(string message);
    rtd_tb_report::fail(message);
  endfunction

  rtd_ref model;

  // core reset as seen at the pins
  typedef enum int {
    PHASE_BOOT,
    PHASE_RUN,
    PHASE_ENTER,
    PHASE_HELD,
    PHASE_CLEAR
  } phase_t;

  // fall and rise are the first edges after the pin changed, enter the edge
  // at which every core flop is reset, ready the edge of the first credit
  typedef struct {
    int fall;
    int enter;
    int rise;
    int ready;
  } span_t;

  phase_t phase = PHASE_BOOT;
  span_t spans[$];
  bit checking = 1'b0;
  int epoch_start = 0;
  int aging_possible = NEVER;

  // traffic sources
  typedef struct {
    beat_t beat;
    int delay;
    int not_before;
  } item_t;

  item_t main_queue[SLICES][$];
  item_t back_queue[SLICES][$];
  bit offering[SLICES];
  bit offer_main[SLICES];
  beat_t offer_beat[SLICES];
  int valid_percent[SLICES];
  int withdraw_percent[SLICES];
  int auto_mode[SLICES];
  int auto_delay_max[SLICES];
  int auto_link[SLICES];
  int auto_block[SLICES];
  logic [BLOCKS-1:0] auto_blocks[SLICES];
  int drop_percent = 0;
  int reserved_percent = 0;
  bit skip_slot[SLICES];
  int skipped[SLICES][$];
  int main_last_accept[SLICES];

  // refresh chains, each on one block of one link
  bit chains_on = 1'b0;
  int chain_period = 1;
  int chain_count[SLICES];
  int chain_link[SLICES][CHAINS];
  int chain_block[SLICES][CHAINS];
  int chain_shift[SLICES][CHAINS];
  int chain_before[SLICES][CHAINS];
  int chain_last[SLICES][CHAINS];
  bit chain_armed[SLICES][CHAINS];
  int chain_queued[SLICES];
  int chain_ahead[SLICES];
  int chain_late[SLICES];
  int ready_mode[SLICES];
  int ready_percent[SLICES];
  wide_t link_state_next;
  bit link_state_change = 1'b0;

  // north band credits, an upper bound once aging can act
  int credits[SLICES];
  int arrive[SLICES][ARRIVALS];
  bit up[SLICES];
  int last_accept[SLICES];
  int last_valid_accept[SLICES];
  int accept_mark[SLICES][MARKS];
  int rec_ready_low[SLICES];
  bit ready_now[SLICES];

  // per-edge history for the lagged checks
  bit ready_history[SLICES][HISTORY];
  int credit_history[SLICES][HISTORY];
  bit accept_history[SLICES][HISTORY];
  bit up_history[SLICES][HISTORY];
  bit exact_history[SLICES][HISTORY];
  int low_run[SLICES];
  int unused_holes[SLICES];
  int holes_exact[SLICES];
  int edges_beside[2] = '{-1, 8};

  // cycles in which the north band may hold, or surely holds, a credit
  int possible_count[SLICES][MAX_EDGES];
  int certain_count[SLICES][MAX_EDGES];
  int timer_estimate[SLICES][MAX_EDGES];

  // records
  typedef struct {
    beat_t beat;
    int accepted;
  } pending_t;

  typedef struct {
    int m_lo;
    int m_hi;
    int finish;
    bit exact;
  } sequence_t;

  typedef struct {
    int link;
    int block;
    int marker;
    bit exact;
  } cleared_t;

  pending_t pending[SLICES][$];
  bit desync[SLICES];
  bit open[SLICES];
  bit open_clear[SLICES];
  int open_beat[SLICES];
  beat_t open_first[SLICES];
  lane_t open_options[SLICES][$];
  int open_earliest[SLICES];
  int open_known[SLICES];
  int open_accepted[SLICES];
  bit open_last_of_sequence[SLICES];
  int open_arrival_exact[SLICES];
  bit prev_valid[SLICES];
  int last_rec_accept[SLICES];
  int last_rec_arrival[SLICES];
  int last_slot[SLICES];

  bit seq_active[SLICES];
  int seq_link[SLICES];
  int seq_block[SLICES];
  int seq_index[SLICES];
  int seq_m_lo[SLICES];
  int seq_m_hi[SLICES];
  bit seq_exact[SLICES];
  sequence_t sequences[SLICES][$];
  cleared_t clear_history[SLICES][$];
  beat_t record_log[SLICES][$];
  int last_clear_seen[SLICES];
  int due_since[SLICES][LINKS][BLOCKS];
  bit late_reported[SLICES];
  bit watched[SLICES][LINKS][BLOCKS];
  int clear_marker[SLICES][LINKS][BLOCKS];

  // a block's state just ahead of its latest beats, for the lagged checks
  typedef struct {
    int accepted;
    int link;
    int block;
    int last;
    int marker;
  } refresh_t;

  refresh_t refreshes[SLICES][$];
  int alone_watched = 0;

  // figures
  int slots[SLICES][$];
  int latency_min = NEVER;
  int latency_max = 0;
  int records_done[SLICES];
  int clear_records[SLICES];
  bit order_check = 1'b0;
  int order_edge = 0;
  int order_prev_max = 0;
  int order_edge_max = 0;
  int hole_distance[4];

  // register accesses, judged at the end
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    int response;
    int first;
    int last;
    bit either;
  } access_t;

  typedef struct {
    reg_kind_t kind;
    int slice;
    int epoch;
    int first;
    int last;
    logic [31:0] value;
  } counter_read_t;

  access_t accesses[$];
  counter_read_t counter_reads[$];

  // The counters' wrap run (tests/counter_wrap_tb.sv) presets every counter
  // while counter_preload is high and gives its value in counter_base. Reads
  // are judged by what was counted since then. While counter_clear_full is
  // high, it also sets each counter that a write clears to FFFFFFFF just
  // ahead of the clear.
  bit counter_preload = 1'b0;
  logic [31:0] counter_base = '0;
  bit counter_clear_full = 1'b0;

  // AHB master state
  int ahb_cuts = 0;
  bit ahb_monitor_on = 1'b0;
  bit ahb_data_phase = 1'b0;
  bit ahb_error_first = 1'b0;

  // helpers on beats
  function automatic beat_t cell_beat(int link, int group, lane_t lane);
    beat_t beat;
    beat = '0;
    beat[LANE_LSB +: LANE_W] = lane;
    beat[GROUP_LSB +: GROUP_W] = GROUP_W'(group);
    beat[LINK_LSB +: LINK_W] = LINK_W'(link);
    return beat;
  endfunction

  function automatic int beat_link(beat_t beat);
    return int'(beat[LINK_LSB +: LINK_W]);
  endfunction

  function automatic int beat_group(beat_t beat);
    return int'(beat[GROUP_LSB +: GROUP_W]);
  endfunction

  function automatic lane_t beat_lane(beat_t beat);
    return beat[LANE_LSB +: LANE_W];
  endfunction

  function automatic string show(beat_t beat);
    return $sformatf("{clear %0d link %0d group %0d lane %h}", beat[FLAG_BIT], beat[LINK_LSB +: LINK_W],
                     beat[GROUP_LSB +: GROUP_W], beat[LANE_LSB +: LANE_W]);
  endfunction

  function automatic int max_of(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int min_of(int a, int b);
    return a < b ? a : b;
  endfunction

  // a window of edges that touches a core reset, from its fall to the first
  // credit after it, with a margin for the AHB side's synchronizers
  function automatic bit near_core_reset(int first, int last);
    foreach (spans[i]) begin
      if (last >= spans[i].fall - 4 && first <= spans[i].ready + 16) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit inside_core_reset(int first, int last);
    foreach (spans[i]) begin
      if (first >= spans[i].enter + 12 && spans[i].ready != NEVER && last <= spans[i].ready - 12) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Core side, sampled and driven at the falling edge: outputs then hold the
  // values of the cycle that ends at the next rising edge, e = now + 1.

  function automatic void reset_entry(int now);
    if (trace) begin
      $display("trace: core reset entered at edge %0d", now);
    end
    model.core_reset(now);
    epoch_start = now;
    aging_possible = NEVER;
    checking = 1'b1;
    clear_slices(now);
  endfunction

  // Every variable of the bench gets a value, since netlist runs fill the
  // ones that have none with random bits.
  function automatic void clear_slices(int now);
    for (int k = 0; k < SLICES; k++) begin
      pending[k].delete();
      sequences[k].delete();
      refreshes[k].delete();
      credits[k] = 0;
      up[k] = 1'b0;
      desync[k] = 1'b0;
      open[k] = 1'b0;
      seq_active[k] = 1'b0;
      low_run[k] = 0;
      late_reported[k] = 1'b0;
      last_slot[k] = now;
      last_rec_accept[k] = -1;
      last_rec_arrival[k] = -1;
      last_clear_seen[k] = now;
      prev_valid[k] = 1'b0;
      for (int i = 0; i < ARRIVALS; i++) begin
        arrive[k][i] = 0;
      end
      for (int l = 0; l < LINKS; l++) begin
        for (int b = 0; b < BLOCKS; b++) begin
          due_since[k][l][b] = -1;
          watched[k][l][b] = 1'b0;
          clear_marker[k][l][b] = NEVER;
        end
      end
    end
  endfunction

  function automatic void account_edge(int now);
    for (int k = 0; k < SLICES; k++) begin
      if (up[k]) begin
        credits[k] += arrive[k][now % ARRIVALS];
        if (last_valid_accept[k] == now) begin
          credits[k]--;
        end
        if (credits[k] < 0) begin
          fail($sformatf("slice %0d accepted a beat without a record credit", k));
          credits[k] = 0;
        end
      end
      arrive[k][now % ARRIVALS] = 0;
      if (now < MAX_EDGES) begin
        possible_count[k][now] = possible_count[k][now - 1] + int'(up[k] && credits[k] >= 1);
      end
    end
  endfunction

  function automatic void step_phase(int now);
    case (phase)
      PHASE_ENTER: begin
        if (now >= spans[spans.size() - 1].enter) begin
          reset_entry(now);
          phase = spans[spans.size() - 1].rise != NEVER ? PHASE_CLEAR : PHASE_HELD;
        end
      end
      PHASE_HELD: begin
        if (spans[spans.size() - 1].rise != NEVER) begin
          phase = PHASE_CLEAR;
        end
      end
      default: begin
      end
    endcase
    if (phase == PHASE_HELD || phase == PHASE_CLEAR) begin
      int rise;
      bit all_up;
      rise = spans[spans.size() - 1].rise;
      all_up = 1'b1;
      for (int k = 0; k < SLICES; k++) begin
        if (!up[k]) begin
          if (cell_ready[k] === 1'b1) begin
            // The slice logic leaves reset six edges after the first edge
            // that sees the pin high, writes its 64 words, and only then
            // grants, through the input station to the north band's counter.
            if (phase == PHASE_HELD || now < rise + 72) begin
              fail($sformatf("slice %0d: cell_ready high %0d edges after core_rst_n rose, ahead of the end of the table clear",
                             k, now - rise));
            end
            if (now > rise + 84) begin
              fail($sformatf("slice %0d: first credit %0d edges after core_rst_n rose", k, now - rise));
            end
            if (k == 0) begin
              $display("bench: first credit %0d edges after core_rst_n rose", now - rise);
            end
            up[k] = 1'b1;
            credits[k] = 1;
            for (int i = 1; i < GRANT_RECORDS; i++) begin
              arrive[k][(now + i) % ARRIVALS]++;
            end
            spans[spans.size() - 1].ready = now;
            last_accept[k] = -10;
            last_valid_accept[k] = -10;
          end else if (cell_ready[k] !== 1'b0) begin
            fail($sformatf("slice %0d: cell_ready unknown during reset or clear", k));
          end else if (phase == PHASE_CLEAR && now == rise + 100) begin
            fail($sformatf("slice %0d: no credit 100 edges after core_rst_n rose", k));
          end
        end
        all_up = all_up && up[k];
      end
      if (all_up) begin
        phase = PHASE_RUN;
      end
    end
  endfunction

  function automatic bit exact_at(int now);
    return now < aging_possible;
  endfunction

  function automatic void check_ready(int now);
    for (int k = 0; k < SLICES; k++) begin
      bit expected;
      bit sample;
      sample = cell_ready[k] === 1'b1;
      ready_now[k] = sample;
      if (checking && up[k] && (phase == PHASE_RUN || phase == PHASE_ENTER || phase == PHASE_CLEAR)) begin
        expected = credits[k] > 0 && last_accept[k] != now;
        if (cell_ready[k] !== 1'b0 && cell_ready[k] !== 1'b1) begin
          fail($sformatf("slice %0d: cell_ready unknown", k));
        end else if (exact_at(now)) begin
          if (sample != expected) begin
            fail($sformatf("slice %0d: cell_ready %0d, expected %0d (%0d credits, last accept at %0d)",
                           k, sample, expected, credits[k], last_accept[k]));
          end
        end else if (sample && !expected) begin
          fail($sformatf("slice %0d: cell_ready high with %0d credits at most, last accept at %0d",
                         k, credits[k], last_accept[k]));
        end
      end
      ready_history[k][now % HISTORY] = sample;
      credit_history[k][now % HISTORY] = credits[k];
      accept_history[k][now % HISTORY] = last_accept[k] == now;
      up_history[k][now % HISTORY] = up[k] && phase == PHASE_RUN;
      exact_history[k][now % HISTORY] = exact_at(now);
    end
  endfunction

  function automatic bit eligible(int k, item_t item, int next);
    return next >= item.not_before && next - last_accept[k] >= item.delay + 1;
  endfunction

  function automatic void make_auto_item(int k, int next);
    item_t item;
    int link;
    int group;
    item.delay = below(auto_delay_max[k] + 1);
    item.not_before = 0;
    if (auto_mode[k] == AUTO_REFRESH) begin
      link = auto_link[k];
      auto_link[k] = (auto_link[k] + 1) % LINKS;
      group = 4 * auto_block[k] + below(4);
    end else if (auto_mode[k] == AUTO_KEEP) begin
      link = auto_link[k];
      group = 4 * auto_block[k] + below(4);
    end else begin
      link = below(LINKS);
      group = below(GROUPS);
      while (!auto_blocks[k][group / 4]) begin
        group = below(GROUPS);
      end
      if (LINKS < 32 && chance(drop_percent)) begin
        link = LINKS + below(32 - LINKS);
      end
    end
    item.beat = cell_beat(link, group, random_lane());
    if (chance(reserved_percent)) begin
      item.beat[FLAG_BIT] = 1'b1;
    end
    back_queue[k].push_back(item);
  endfunction

  function automatic void note_accept(int k, beat_t beat, int at);
    int link;
    last_accept[k] = at;
    accept_mark[k][at % MARKS] = at;
    slots[k].push_back(at);
    link = beat_link(beat);
    if (link >= LINKS) begin
      model.count(REG_DROPPED, k, at);
    end else begin
      pending_t item;
      last_valid_accept[k] = at;
      item.beat = beat;
      item.accepted = at;
      pending[k].push_back(item);
      model.count(REG_BEATS, k, at);
    end
  endfunction

  // marker of a clear of the block between the edges from and to, or NEVER
  function automatic int marker_between(int k, int link, int block, int from, int to);
    for (int i = clear_history[k].size() - 1; i >= 0; i--) begin
      if (clear_history[k][i].marker <= from) begin
        return NEVER;
      end
      if (clear_history[k][i].link == link && clear_history[k][i].block == block
          && clear_history[k][i].marker < to) begin
        return clear_history[k][i].marker;
      end
    end
    return NEVER;
  endfunction

  // Credits that the slice holds back from the north band, a number of edges
  // after the marker of a clear sequence under full load. The commit, three
  // edges after the marker, takes the four reserved records, so the returns of
  // the four beats accepted before the hole grant nothing, and the grants for
  // the four clear records make up for them later.
  function automatic int held_back(int after);
    if (after < 5 || after > 20) begin
      return 0;
    end
    if (after >= 11 && after <= 14) begin
      return 4;
    end
    return after < 11 ? (after - 3) / 2 : (22 - after) / 2;
  endfunction

  // The timer estimate of a slice is settled TIMER_SETTLED edges behind the
  // present, once the clear sequences that hold back credits then are known.
  function automatic void settle_timer(int now);
    int x;
    x = now - TIMER_SETTLED;
    if (x < 1 || x >= MAX_EDGES) begin
      return;
    end
    for (int k = 0; k < SLICES; k++) begin
      int held;
      held = 0;
      for (int i = 0; i < sequences[k].size(); i++) begin
        held += held_back(x - sequences[k][i].m_hi);
      end
      timer_estimate[k][x] = timer_estimate[k][x - 1]
                             + int'(up_history[k][x % HISTORY] && credit_history[k][x % HISTORY] - held >= 1);
    end
  endfunction

  // Cycles that the aging timer of slice k counted after edge from and up to
  // edge to, as far as the bench can tell. Only the chains aim with it.
  function automatic int timer_cycles(int k, int from, int to, int now);
    int settled;
    settled = now - TIMER_SETTLED;
    if (from >= settled) begin
      return possible_count[k][to] - possible_count[k][from];
    end
    if (to <= settled) begin
      return timer_estimate[k][to] - timer_estimate[k][from];
    end
    return timer_estimate[k][settled] - timer_estimate[k][from] + possible_count[k][to] - possible_count[k][settled];
  endfunction

  // A chain refreshes its block one timer cycle after three aging periods
  // since the refresh before, which is one cycle after the block's third tick
  // at the earliest. Each refresh then lands one counted cycle later after the
  // expiry than the one before, so the refreshes walk through the edges
  // between the expiry and the marker. A refresh that comes after the marker
  // finds its block cleared, and the marker, which follows the third tick by
  // TICK_TO_MARKER edges, shows by how much it was late. The next refresh is
  // brought forward by that much, back to the first cycles after the expiry.
  // The first clear record follows the marker by 10 edges, so the clear of a
  // late refresh is seen 12 edges after the refresh at the latest.
  function automatic void step_chains(int now);
    for (int k = 0; k < SLICES; k++) begin
      // refresh accepted
      if (chain_queued[k] >= 0 && main_queue[k].size() == 0) begin
        int c;
        c = chain_queued[k];
        chain_before[k][c] = chain_last[k][c];
        chain_last[k][c] = main_last_accept[k];
        chain_armed[k][c] = 1'b0;
        chain_queued[k] = -1;
      end

      // outcome of the refresh before
      for (int c = 0; c < chain_count[k]; c++) begin
        if (!chain_armed[k][c] && chain_last[k][c] >= 0 && now >= chain_last[k][c] + 12) begin
          chain_shift[k][c] = 0;
          if (chain_before[k][c] >= 0) begin
            int marker;
            marker = marker_between(k, chain_link[k][c], chain_block[k][c], chain_before[k][c], chain_last[k][c]);
            if (marker != NEVER) begin
              int late;
              late = timer_cycles(k, max_of(marker - TICK_TO_MARKER, 0), chain_last[k][c], now);
              chain_shift[k][c] = below(3) - late % chain_period;
              if (trace) begin
                $display("trace: slice %0d chain %0d marker %0d, %0d cycles late", k, c, marker, late);
              end
              chain_late[k]++;
            end else begin
              chain_ahead[k]++;
            end
            if (trace) begin
              $display("trace: slice %0d chain %0d refreshed at %0d, %0d edges after the refresh before, %s", k, c,
                       chain_last[k][c], chain_last[k][c] - chain_before[k][c],
                       marker != NEVER ? "after its clear" : "ahead");
            end
          end
          chain_armed[k][c] = 1'b1;
        end
      end

      // next refresh
      if (chains_on && chain_queued[k] < 0 && main_queue[k].size() == 0) begin
        for (int c = 0; c < chain_count[k]; c++) begin
          if (chain_queued[k] < 0 && chain_armed[k][c]
              && (chain_last[k][c] < 0
                  || timer_cycles(k, chain_last[k][c], now, now) >= 3 * chain_period + 1 + chain_shift[k][c])) begin
            push_beat(k, cell_beat(chain_link[k][c], 4 * chain_block[k][c] + below(4), random_lane()));
            chain_queued[k] = c;
          end
        end
      end
    end
  endfunction

  // chain c of slice k on a link and block, started later
  function automatic void place_chain(int k, int c, int link, int block);
    chain_count[k] = max_of(chain_count[k], c + 1);
    chain_link[k][c] = link;
    chain_block[k][c] = block;
    chain_shift[k][c] = 0;
    chain_before[k][c] = -1;
    chain_last[k][c] = -1;
    chain_armed[k][c] = 1'b0;
  endfunction

  // its block written at once, and then refreshed again and again
  function automatic void start_chain(int k, int c);
    chain_armed[k][c] = 1'b1;
  endfunction

  function automatic void drive_inputs(int now);
    int next;
    next = now + 1;
    if (link_state_change) begin
      if (trace) begin
        $display("trace: link_state %h from edge %0d", link_state_next, next);
      end
      link_state = link_state_next;
      model.link_state.set(link_state_next, next, next);
      link_state_change = 1'b0;
    end
    for (int k = 0; k < SLICES; k++) begin
      beat_t garbage;
      bit accepted;
      bit skip_now;
      if (offering[k] && chance(withdraw_percent[k])) begin
        offering[k] = 1'b0;
      end
      if (!offering[k] && back_queue[k].size() == 0 && auto_mode[k] != AUTO_NONE) begin
        make_auto_item(k, next);
      end
      // a chain's refresh takes the place of a waiting background beat
      if (chains_on && offering[k] && !offer_main[k] && main_queue[k].size() > 0
          && eligible(k, main_queue[k][0], next)) begin
        offering[k] = 1'b0;
      end
      // a refresh held back for one cycle in which cell_ready is high
      skip_now = skip_slot[k] && ready_now[k] && main_queue[k].size() > 0 && eligible(k, main_queue[k][0], next)
                 && (!offering[k] || offer_main[k]);
      if (skip_now) begin
        offering[k] = 1'b0;
        skip_slot[k] = 1'b0;
        skipped[k].push_back(next);
      end
      if (!offering[k] && !skip_now && chance(valid_percent[k])) begin
        if (main_queue[k].size() > 0 && eligible(k, main_queue[k][0], next)) begin
          offering[k] = 1'b1;
          offer_main[k] = 1'b1;
          offer_beat[k] = main_queue[k][0].beat;
        end else if (back_queue[k].size() > 0 && eligible(k, back_queue[k][0], next)) begin
          offering[k] = 1'b1;
          offer_main[k] = 1'b0;
          offer_beat[k] = back_queue[k][0].beat;
        end
      end
      garbage = beat_t'({random32(), random32(), random32()});
      cell_valid[k] = offering[k];
      cell_data[k * BEAT_W +: BEAT_W] = offering[k] ? offer_beat[k] : garbage;
      accepted = offering[k] && ready_now[k];
      if (accepted) begin
        if (offer_main[k]) begin
          void'(main_queue[k].pop_front());
          main_last_accept[k] = next;
        end else begin
          void'(back_queue[k].pop_front());
        end
        offering[k] = 1'b0;
        note_accept(k, offer_beat[k], next);
      end
      case (ready_mode[k])
        READY_ALWAYS: rec_ready[k] = 1'b1;
        READY_STALL: rec_ready[k] = 1'b0;
        default: rec_ready[k] = chance(ready_percent[k]);
      endcase
      if (!rec_ready[k]) begin
        rec_ready_low[k] = next;
      end
    end
  endfunction

  // records

  function automatic void set_options(int k, int group, int from, int to);
    model.flag_options(k, group, from, to);
    open_options[k] = model.options;
  endfunction

  function automatic void open_beat_record(int k, beat_t seen, int next);
    pending_t item;
    int link;
    int group;
    if (pending[k].size() == 0) begin
      fail($sformatf("slice %0d: record %s with no beat waiting for one", k, show(seen)));
      desync[k] = 1'b1;
      return;
    end
    item = pending[k].pop_front();
    link = beat_link(item.beat);
    group = beat_group(item.beat);
    begin
      refresh_t change;
      change.accepted = item.accepted;
      change.link = link;
      change.block = group / 4;
      change.last = model.last_beat[k][link][group / 4];
      change.marker = clear_marker[k][link][group / 4];
      refreshes[k].push_back(change);
    end
    model.apply(k, link, group, beat_lane(item.beat));
    model.refresh(k, link, group, item.accepted);
    due_since[k][link][group / 4] = -1;
    watched[k][link][group / 4] = 1'b0;
    clear_marker[k][link][group / 4] = NEVER;
    open[k] = 1'b1;
    open_clear[k] = 1'b0;
    open_beat[k] = 0;
    open_first[k] = model.record_beat(link, group, beat_lane(item.beat), 1'b0);
    record_log[k].push_back(open_first[k]);
    set_options(k, group, item.accepted - 2, item.accepted + 8);
    open_earliest[k] = item.accepted + 9;
    open_known[k] = item.accepted + 9;
    open_accepted[k] = item.accepted;
    open_arrival_exact[k] = item.accepted + 9;
    last_slot[k] = item.accepted;
  endfunction

  function automatic void check_hole(int k, int marker);
    int previous;
    for (int x = marker; x < marker + 8; x++) begin
      if (accept_mark[k][x % MARKS] == x) begin
        fail($sformatf("slice %0d: beat accepted at %0d, inside the hole of the marker at %0d", k, x, marker));
      end
    end
    previous = -1;
    for (int x = marker - 1; x > marker - 64 && x > epoch_start; x--) begin
      if (previous < 0 && accept_mark[k][x % MARKS] == x) begin
        previous = x;
      end
    end
    if (previous >= 0 && marker - previous < 2) begin
      fail($sformatf("slice %0d: marker at %0d only %0d edge after the beat accepted at %0d",
                     k, marker, marker - previous, previous));
    end
    if (previous < 0) begin
      hole_distance[3]++;
    end else begin
      hole_distance[min_of(marker - previous, 4) - 2]++;
    end
  endfunction

  function automatic void open_clear_record(int k, beat_t seen, int next);
    int link;
    int group;
    int j;
    link = beat_link(seen);
    group = beat_group(seen);
    if (!seq_active[k]) begin
      int last;
      int counted;
      int period;
      string reason;
      sequence_t item;
      cleared_t done;
      if (group % 4 != 0 || link >= LINKS) begin
        fail($sformatf("slice %0d: clear sequence starts with %s", k, show(seen)));
        desync[k] = 1'b1;
        return;
      end
      seq_active[k] = 1'b1;
      seq_link[k] = link;
      seq_block[k] = group / 4;
      seq_index[k] = 0;
      // the first clear beat entered the rec_data register by next-1, so its
      // marker was at next-10 at the latest, and exactly then if the band
      // held nothing older
      seq_m_hi[k] = next - 10;
      seq_exact[k] = !prev_valid[k] || (last_rec_accept[k] == now_edge() && last_rec_arrival[k] == now_edge() - 1);
      seq_m_lo[k] = seq_exact[k] ? seq_m_hi[k] : max_of(last_slot[k] + 2, epoch_start + 1);
      if (seq_m_lo[k] > seq_m_hi[k]) begin
        fail($sformatf("slice %0d: clear record %s too soon for a marker after the update at %0d",
                       k, show(seen), last_slot[k]));
        seq_m_lo[k] = seq_m_hi[k];
      end
      // A marker carries the entry that its hole was asked for, and the slice
      // asks only for a pending entry, so the third tick of that entry left
      // the north band TICK_TO_MARKER edges ahead of the marker at the latest.
      // Counting may be off by one edge at each end of the window.
      last = model.last_beat[k][link][group / 4];
      counted = 0;
      if (last >= 0 && seq_m_hi[k] - TICK_TO_MARKER > last && seq_m_hi[k] < MAX_EDGES) begin
        counted = possible_count[k][seq_m_hi[k] - TICK_TO_MARKER] - possible_count[k][last] + 2;
      end
      period = model.shortest_period(last, seq_m_hi[k]);
      reason = model.clear_fault(k, link, group / 4, counted, period);
      if (reason != "") begin
        fail($sformatf("slice %0d: clear of link %0d block %0d with marker by %0d: %s",
                       k, link, group / 4, seq_m_hi[k], reason));
      end
      model.cleared[k][link][group / 4] = 1'b1;
      clear_marker[k][link][group / 4] = seq_m_lo[k];
      due_since[k][link][group / 4] = -1;
      if (seq_exact[k]) begin
        check_hole(k, seq_m_hi[k]);
      end
      item.m_lo = seq_m_lo[k];
      item.m_hi = seq_m_hi[k];
      item.finish = NEVER;
      item.exact = seq_exact[k];
      sequences[k].push_back(item);
      done.link = link;
      done.block = group / 4;
      done.marker = seq_m_hi[k];
      done.exact = seq_exact[k];
      clear_history[k].push_back(done);
      last_clear_seen[k] = next;
    end else if (link != seq_link[k] || group != 4 * seq_block[k] + seq_index[k]) begin
      fail($sformatf("slice %0d: clear %0d of link %0d block %0d expected, %s seen",
                     k, seq_index[k], seq_link[k], seq_block[k], show(seen)));
      desync[k] = 1'b1;
      return;
    end
    j = seq_index[k];
    if (seen[LANE_LSB +: LANE_W] !== '0) begin
      fail($sformatf("slice %0d: clear record with a non-zero lane %s", k, show(seen)));
    end
    model.apply(k, link, group, '0);
    open[k] = 1'b1;
    open_clear[k] = 1'b1;
    open_beat[k] = 0;
    open_first[k] = model.record_beat(link, group, '0, 1'b1);
    record_log[k].push_back(open_first[k]);
    set_options(k, group, seq_m_lo[k] + 2 * j - 2, seq_m_hi[k] + 2 * j + 8);
    open_earliest[k] = seq_m_lo[k] + 2 * j + 9;
    open_known[k] = seq_m_hi[k] + 2 * j + 9;
    open_arrival_exact[k] = seq_exact[k] ? seq_m_hi[k] + 2 * j + 9 : -1;
    if (seq_exact[k]) begin
      slots[k].push_back(seq_m_hi[k] + 2 * j);
    end
    last_slot[k] = seq_m_lo[k] + 2 * j;
    seq_index[k]++;
    open_last_of_sequence[k] = seq_index[k] == 4;
    if (seq_index[k] == 4) begin
      seq_active[k] = 1'b0;
    end
    clear_records[k]++;
  endfunction

  int current_now = 0;

  function automatic int now_edge();
    return current_now;
  endfunction

  function automatic void complete_record(int k, int at);
    records_done[k]++;
    model.count(REG_RECORDS, k, at);
    if (open_clear[k]) begin
      model.count(REG_CLEARS, k, at);
      if (open_last_of_sequence[k]) begin
        sequences[k][sequences[k].size() - 1].finish = at + 4;
      end
    end else begin
      int latency;
      latency = at - open_accepted[k];
      latency_min = min_of(latency_min, latency);
      latency_max = max_of(latency_max, latency);
      arrive[k][(at + 4) % ARRIVALS]++;
      if (order_check) begin
        if (at > order_edge) begin
          order_prev_max = max_of(order_prev_max, order_edge_max);
          order_edge = at;
          order_edge_max = 0;
        end
        if (open_accepted[k] < order_prev_max) begin
          fail($sformatf("slice %0d: record of the beat accepted at %0d left after one accepted at %0d",
                         k, open_accepted[k], order_prev_max));
        end
        order_edge_max = max_of(order_edge_max, open_accepted[k]);
      end
    end
    open[k] = 1'b0;
  endfunction

  function automatic void watch_records(int now);
    int next;
    next = now + 1;
    for (int k = 0; k < SLICES; k++) begin
      logic valid;
      beat_t seen;
      valid = rec_valid[k];
      seen = rec_data[k * BEAT_W +: BEAT_W];
      if (checking && !desync[k]) begin
        if (valid !== 1'b0 && valid !== 1'b1) begin
          fail($sformatf("slice %0d: rec_valid unknown", k));
        end
        if (!open[k] && valid === 1'b1) begin
          if (seen[FLAG_BIT] === 1'b1) begin
            open_clear_record(k, seen, next);
          end else if (seq_active[k]) begin
            fail($sformatf("slice %0d: %s inside the clear sequence of link %0d block %0d",
                           k, show(seen), seq_link[k], seq_block[k]));
            desync[k] = 1'b1;
          end else begin
            open_beat_record(k, seen, next);
          end
        end
        if (desync[k]) begin
          prev_valid[k] = valid === 1'b1;
          continue;
        end
        if (!open[k]) begin
          if (pending[k].size() > 0 && now >= pending[k][0].accepted + 9) begin
            fail($sformatf("slice %0d: no record for the beat accepted at %0d", k, pending[k][0].accepted));
            desync[k] = 1'b1;
          end
        end else if (valid !== 1'b1) begin
          if (now >= open_known[k]) begin
            fail($sformatf("slice %0d: record beat %0d of %s missing, due by %0d",
                           k, open_beat[k] + 1, show(open_first[k]), open_known[k] + 1));
            desync[k] = 1'b1;
          end
        end else begin
          if (now < open_earliest[k]) begin
            fail($sformatf("slice %0d: record beat %0d of %s offered at %0d, ahead of %0d",
                           k, open_beat[k] + 1, show(open_first[k]), next, open_earliest[k] + 1));
          end
          if (open_beat[k] == 0) begin
            if (seen !== open_first[k]) begin
              fail($sformatf("slice %0d: record beat 1 %s, expected %s", k, show(seen), show(open_first[k])));
              desync[k] = 1'b1;
            end
          end else begin
            bit match;
            match = 1'b0;
            for (int o = 0; o < open_options[k].size(); o++) begin
              if (seen[LANE_LSB +: LANE_W] === open_options[k][o]) begin
                match = 1'b1;
              end
            end
            if (seen[BEAT_W-1:LANE_W] !== open_first[k][BEAT_W-1:LANE_W]) begin
              fail($sformatf("slice %0d: record beat 2 %s, expected the fields of %s", k, show(seen), show(open_first[k])));
              desync[k] = 1'b1;
            end else if (!match) begin
              fail($sformatf("slice %0d: flags of %s are %h, expected %h (%0d choices, update at %0d)", k,
                             show(open_first[k]), seen[LANE_LSB +: LANE_W],
                             open_options[k][open_options[k].size() - 1], open_options[k].size(),
                             open_clear[k] ? seq_m_hi[k] : open_accepted[k]));
              if (trace) begin
                int group;
                group = beat_group(open_first[k]);
                for (int l = 0; l < LINKS; l++) begin
                  $display("trace: slice %0d link %0d group %0d lane %h", k, l, group, model.lanes[k][l][group]);
                end
                foreach (model.usable[u]) begin
                  $display("trace: usable %h", model.usable[u]);
                end
                foreach (model.levels[t]) begin
                  $display("trace: threshold %0d", model.levels[t]);
                end
              end
            end
          end
          if (!desync[k] && rec_ready[k]) begin
            last_rec_accept[k] = next;
            last_rec_arrival[k] = open_arrival_exact[k] < 0 ? -1 : open_arrival_exact[k] + open_beat[k];
            if (open_beat[k] == 0) begin
              open_beat[k] = 1;
              open_earliest[k]++;
              open_known[k]++;
            end else begin
              complete_record(k, next);
            end
          end
        end
      end
      prev_valid[k] = valid === 1'b1;
    end
  endfunction

  // lagged checks, once the records that explain an edge have been seen

  function automatic int active_sequences(int k, int at);
    int count;
    count = 0;
    for (int i = 0; i < sequences[k].size(); i++) begin
      if (at >= sequences[k][i].m_lo + 2 && at <= sequences[k][i].finish) begin
        count++;
      end
    end
    return count;
  endfunction

  // Whether a hole may hold cell_ready low in the cycle after edge at. Every
  // hole carries a clear sequence, so only the holes of the sequences seen
  // count.
  function automatic bit in_hole(int k, int at);
    for (int i = 0; i < sequences[k].size(); i++) begin
      if (at >= sequences[k][i].m_lo - 1 && at <= sequences[k][i].m_hi + 6) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The hole of a marker at edge m: cell_ready is low at the eight edges m to
  // m+7 and follows the plain credit and pacing rule at m-1 and m+8. The
  // request reaches the north band at m-1 at the latest, so ready at m-1 was
  // set before it arrived, or is low anyway after a beat at m-2. The rule is
  // held exactly where the north band surely holds a credit.
  function automatic bit surely_ready(int k, int at);
    int slot;
    slot = (at - 1) % HISTORY;
    return up_history[k][slot] && rec_ready_low[k] < at - 64 && !accept_history[k][slot]
           && credit_history[k][slot] - 4 * active_sequences(k, at) >= 1;
  endfunction

  function automatic void check_hole_ready(int k, int at);
    for (int i = 0; i < sequences[k].size(); i++) begin
      int m;
      m = sequences[k][i].m_hi;
      if (sequences[k][i].exact && m + 8 == at && m - 1 > epoch_start) begin
        for (int e = m; e <= m + 7; e++) begin
          if (ready_history[k][(e - 1) % HISTORY]) begin
            fail($sformatf("slice %0d: cell_ready high at edge %0d, inside the hole of the marker at %0d", k, e, m));
          end
        end
        foreach (edges_beside[j]) begin
          int e;
          e = m + edges_beside[j];
          if (surely_ready(k, e) && !ready_history[k][(e - 1) % HISTORY]) begin
            fail($sformatf("slice %0d: cell_ready low at edge %0d with a credit, beside the hole of the marker at %0d",
                           k, e, m));
          end
        end
        holes_exact[k]++;
      end
    end
  endfunction

  function automatic void check_holes_late(int k, int now);
    int at;
    int slot;
    bit steady;
    at = now - LAG;
    slot = at % HISTORY;
    if (at < 1) begin
      return;
    end
    if (!desync[k]) begin
      check_hole_ready(k, at);
    end
    // The north band surely holds a credit when the bound allows one more
    // than the clears in progress can have taken.
    certain_count[k][at] = certain_count[k][at - 1];
    if (up_history[k][slot] && rec_ready_low[k] < at - 64 && !desync[k]
        && credit_history[k][slot] - 4 * active_sequences(k, at) >= 1) begin
      certain_count[k][at]++;
    end
    steady = at > 64 && phase == PHASE_RUN && spans.size() > 0 && at - 64 > spans[spans.size() - 1].ready
             && rec_ready_low[k] < at - 64 && !desync[k] && up_history[k][slot] && !exact_history[k][slot];
    if (steady) begin
      bit should;
      should = credit_history[k][slot] - 4 * active_sequences(k, at) >= 1 && !accept_history[k][slot];
      if (should && !ready_history[k][slot] && !in_hole(k, at)) begin
        // Only the first two of a slice are reported, so that a run with many
        // still reaches its figures.
        if (low_run[k] == 0) begin
          unused_holes[k]++;
          if (unused_holes[k] <= 2) begin
            fail($sformatf("slice %0d: cell_ready low after edge %0d with a credit, outside the hole of any clear sequence",
                           k, at));
          end
        end
        low_run[k]++;
        return;
      end
    end
    low_run[k] = 0;
    while (sequences[k].size() > 0 && sequences[k][0].finish < at - 200) begin
      void'(sequences[k].pop_front());
    end
  endfunction

  // A block with a beat and three full periods of surely counted cycles
  // since then is due. Clears must keep coming while any block is due. A
  // block that expires alone, with the clear reserve free, is cleared at
  // once: its third tick leaves the north band at most three periods and
  // four edges of counted cycles after its beat, and the marker follows
  // within eleven edges (tick path, encoder, pause request, station, slot).
  function automatic void check_aging_late(int k, int now);
    int at;
    int oldest;
    int candidates;
    int alone_link;
    int alone_block;
    int floor;
    int settled;
    int period;
    bit reserve_free;
    at = now - LAG;
    if (at < 64 || at % 2 != k % 2 || phase != PHASE_RUN || desync[k] || spans.size() == 0) begin
      return;
    end
    if (at - 64 <= spans[spans.size() - 1].ready || rec_ready_low[k] >= at - 200) begin
      return;
    end
    floor = model.shortest_period(epoch_start, at);
    if (floor == 0) begin
      return;
    end
    // the period in force for blocks whose last beat came after it settled
    settled = model.aging_settled();
    period = int'(model.aging.latest());
    oldest = NEVER;
    candidates = 0;
    alone_link = -1;
    alone_block = -1;
    while (refreshes[k].size() > 0 && refreshes[k][0].accepted < at - 8) begin
      void'(refreshes[k].pop_front());
    end
    // blocks refreshed after this edge, as they stood at it
    for (int i = 0; i < refreshes[k].size(); i++) begin
      if (refreshes[k][i].last >= 0 && refreshes[k][i].last < at && refreshes[k][i].marker > at
          && possible_count[k][at] - possible_count[k][refreshes[k][i].last] + 2 >= 2 * floor + 1) begin
        candidates++;
      end
    end
    for (int l = 0; l < LINKS; l++) begin
      for (int b = 0; b < BLOCKS; b++) begin
        int last;
        last = model.last_beat[k][l][b];
        if (last >= 0 && last < at && clear_marker[k][l][b] > at
            && possible_count[k][at] - possible_count[k][last] + 2 >= 2 * floor + 1) begin
          candidates++;
          alone_link = l;
          alone_block = b;
          if (due_since[k][l][b] < 0 && !model.cleared[k][l][b] && last - 4 > settled && period > 0
              && certain_count[k][at] - certain_count[k][last] >= 3 * (period + 2) + 4) begin
            due_since[k][l][b] = at;
          end
          if (due_since[k][l][b] >= 0 && !model.cleared[k][l][b]) begin
            oldest = min_of(oldest, due_since[k][l][b]);
          end
        end
      end
    end
    if (oldest != NEVER && at - max_of(oldest, last_clear_seen[k] - 10) > AGING_GAP) begin
      fail($sformatf("slice %0d: a block due since %0d is not cleared and no clear came since %0d",
                     k, oldest, last_clear_seen[k]));
      last_clear_seen[k] = at;
    end
    if (candidates == 1 && alone_link >= 0 && !late_reported[k]) begin
      int last;
      int counted;
      last = model.last_beat[k][alone_link][alone_block];
      counted = certain_count[k][at] - certain_count[k][last];
      // the clear reserve was free from the earliest expiry on
      reserve_free = 1'b1;
      for (int i = 0; i < sequences[k].size(); i++) begin
        if (sequences[k][i].m_lo <= at && sequences[k][i].finish >= last + 2 * floor) begin
          reserve_free = 1'b0;
        end
      end
      if (reserve_free && last - 4 > settled && period > 0) begin
        if (!watched[k][alone_link][alone_block]) begin
          watched[k][alone_link][alone_block] = 1'b1;
          alone_watched++;
        end
        if (counted >= 3 * (period + 1) + 16) begin
          fail($sformatf("slice %0d: link %0d block %0d, alone and silent since %0d, not cleared by %0d",
                         k, alone_link, alone_block, last, at));
          late_reported[k] = 1'b1;
        end
      end
    end
  endfunction

  int quiet_edges = 0;
  bit all_sent = 1'b1;

  always @(negedge core_clk) begin
    int now;
    now = edge_count;
    current_now = now;
    all_sent = queues_empty();
    quiet_edges = all_sent && records_done_all() ? quiet_edges + 1 : 0;
    if (now % 256 == 0) begin
      model.prune_settings(now - 1000);
    end
    if (now < MAX_EDGES - 1) begin
      account_edge(now);
      step_phase(now);
      check_ready(now);
      settle_timer(now);
      step_chains(now);
      drive_inputs(now);
      watch_records(now);
      for (int k = 0; k < SLICES; k++) begin
        check_holes_late(k, now);
        if (checking) begin
          check_aging_late(k, now);
        end
      end
    end
  end

  // AHB-Lite master. Signals change at the falling edge of hclk, and the
  // slave's outputs are sampled there too, for the cycle that ends at the
  // next rising edge.

  // one hclk cycle on, to the falling edge after the next rising edge, from
  // anywhere in the cycle
  task automatic ahb_next_cycle();
    @(posedge hclk);
    @(negedge hclk);
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] data, output logic [31:0] read_data, output int response,
                              output int first, output int last, input bit immediate);
    int cuts;
    int waited;
    if (!immediate) begin
      @(negedge hclk);
    end
    cuts = ahb_cuts;
    read_data = 'x;
    first = edge_count;
    last = edge_count;
    response = RESP_CUT;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    waited = 0;
    while (hreadyout !== 1'b1) begin
      ahb_next_cycle();
      waited++;
      if (ahb_cuts != cuts) begin
        return;
      end
      if (waited == 400) begin
        fail($sformatf("AHB address phase of %h not taken in 400 cycles", address));
        htrans = 2'b00;
        return;
      end
    end
    first = edge_count;
    ahb_next_cycle();
    if (ahb_cuts != cuts) begin
      return;
    end
    htrans = 2'b00;
    hwdata = data;
    waited = 0;
    while (hreadyout !== 1'b1) begin
      ahb_next_cycle();
      waited++;
      if (ahb_cuts != cuts) begin
        return;
      end
      if (waited == 400) begin
        fail($sformatf("AHB access to %h not answered in 400 cycles", address));
        return;
      end
    end
    response = hresp === 1'b1 ? RESP_ERROR : RESP_OKAY;
    if (hresp !== 1'b0 && hresp !== 1'b1) begin
      fail($sformatf("AHB response to %h unknown", address));
    end
    read_data = hrdata;
    last = edge_count + 2;
  endtask

  // protocol of the slave's outputs, checked a little after the master drives
  always @(negedge hclk) begin
    bit done;
    #0.05;
    if (ahb_monitor_on && hresetn === 1'b1) begin
      done = 1'b0;
      if (hreadyout !== 1'b0 && hreadyout !== 1'b1 || hresp !== 1'b0 && hresp !== 1'b1) begin
        fail("AHB slave outputs unknown");
      end else if (ahb_data_phase) begin
        if (ahb_error_first && !(hreadyout && hresp)) begin
          fail("AHB ERROR response without its second cycle");
        end
        if (!ahb_error_first && hreadyout && hresp) begin
          fail("AHB ERROR response without its first cycle");
        end
        ahb_error_first = !hreadyout && hresp;
        done = hreadyout;
      end else begin
        if (!(hreadyout && !hresp)) begin
          fail("AHB slave not ready with OKAY while no transfer is in its data phase");
        end
        ahb_error_first = 1'b0;
      end
      if (!ahb_data_phase || done) begin
        ahb_data_phase = hsel === 1'b1 && htrans[1] === 1'b1 && hreadyout === 1'b1;
      end
    end else begin
      ahb_data_phase = 1'b0;
      ahb_error_first = 1'b0;
    end
  end

  task automatic ahb_monitor_resume();
    @(negedge hclk);
    ahb_data_phase = 1'b0;
    ahb_error_first = 1'b0;
    ahb_monitor_on = 1'b1;
  endtask

  // register accesses against the model

  // A write may act as soon as its transfer starts, so the model learns of
  // it then
  function automatic void note_start(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] data);
    reg_kind_t kind;
    rtd_setting setting;
    logic [31:0] value;
    kind = reg_kind(address);
    if (!write || !access_allowed(write, address, size) || !reg_writable(kind)) begin
      return;
    end
    setting = model.setting(kind, reg_index(address));
    value = data & reg_mask(kind);
    setting.set_open(wide_t'(value), edge_count);
    if (kind == REG_AGING && value != 0) begin
      aging_possible = min_of(aging_possible, edge_count + int'(value) - 2);
    end
  endfunction

  function automatic void note_access(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] data,
                                      int response, int first, int last, bit either);
    access_t item;
    reg_kind_t kind;
    bit allowed;
    rtd_setting setting;
    logic [31:0] value;
    item.write = write;
    item.address = address;
    item.size = size;
    item.response = response;
    item.first = first;
    item.last = last;
    item.either = either;
    accesses.push_back(item);
    if (trace) begin
      $display("trace: AHB %s %h size %0d data %h response %0d edges %0d to %0d", write ? "write" : "read", address,
               size, data, response, first, last);
    end
    kind = reg_kind(address);
    allowed = access_allowed(write, address, size);
    if (response == RESP_OKAY && !allowed) begin
      fail($sformatf("AHB %s of %h with hsize %0d answered OKAY", write ? "write" : "read", address, size));
    end
    if (!allowed) begin
      return;
    end
    setting = model.setting(kind, reg_index(address));
    value = data & reg_mask(kind);
    // The write's change was entered as open when the transfer started. One
    // answered OKAY was carried out, and one cut short by a reset, or answered
    // ERROR right after an AHB reset, may or may not have been.
    if (write && setting != null) begin
      if (response == RESP_OKAY && !near_core_reset(first, last)) begin
        setting.close_open(wide_t'(value), last);
      end else if (response == RESP_ERROR && !either) begin
        setting.drop_open(wide_t'(value));
      end
    end
    // A counter clear answered OKAY was made, and one cut short or answered
    // ERROR right after an AHB reset may have been. The acknowledge of a cut
    // request can still arrive a few edges after the cut.
    if (write && reg_counter(kind)) begin
      if (response == RESP_OKAY) begin
        model.clear_counter(kind, reg_index(address), first, last, 1'b0);
      end else if (response == RESP_CUT || either) begin
        model.clear_counter(kind, reg_index(address), first, max_of(last, edge_count) + 16, 1'b1);
      end
    end
    if (!write && response == RESP_OKAY) begin
      case (kind)
        REG_ID: begin
          if (data !== ID_VALUE) begin
            fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
          end
        end
        REG_REVISION: begin
          if (data !== REVISION_VALUE) begin
            fail($sformatf("REVISION reads %h, expected %h", data, REVISION_VALUE));
          end
        end
        REG_AGING, REG_THRESHOLD, REG_ENABLE: begin
          if (!setting.possible(wide_t'(data), first - 2, last)) begin
            wide_t shown;
            shown = setting.found[setting.found.size() - 1];
            fail($sformatf("register %h reads %h, expected %h (%0d choices)", address, data,
                           shown[31:0], setting.found.size()));
          end
          setting.settle(wide_t'(data), last);
        end
        default: begin
          counter_read_t read;
          if (!near_core_reset(first - 4, last)) begin
            read.kind = kind;
            read.slice = reg_index(address);
            read.epoch = model.epoch;
            read.first = first;
            read.last = last;
            read.value = data;
            counter_reads.push_back(read);
          end
        end
      endcase
    end
  endfunction

  // Accesses start at a falling edge of hclk, or at once for one that must
  // fall in the first cycle after a reset. One process makes them all.
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] data;
    bit either;
    bit immediate;
  } request_t;

  request_t ahb_request;
  int ahb_issued = 0;
  int ahb_served = 0;
  logic [31:0] ahb_read_data;
  int ahb_response;

  initial begin
    forever begin
      int first;
      int last;
      wait (ahb_issued != ahb_served);
      // the monitor follows transfers that start at a falling edge only
      if (ahb_request.immediate) begin
        ahb_monitor_on = 1'b0;
      end
      note_start(ahb_request.write, ahb_request.address, ahb_request.size, ahb_request.data);
      ahb_transfer(ahb_request.write, ahb_request.address, ahb_request.size, ahb_request.data, ahb_read_data,
                   ahb_response, first, last, ahb_request.immediate);
      note_access(ahb_request.write, ahb_request.address, ahb_request.size,
                  ahb_request.write ? ahb_request.data : ahb_read_data, ahb_response, first, last,
                  ahb_request.either);
      if (ahb_request.immediate && hresetn === 1'b1) begin
        ahb_monitor_resume();
      end
      ahb_served++;
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int response,
                            input logic [2:0] size = 3'd2, input bit either = 1'b0, input bit immediate = 1'b0);
    ahb_request.write = write;
    ahb_request.address = address;
    ahb_request.size = size;
    ahb_request.data = data;
    ahb_request.either = either;
    ahb_request.immediate = immediate;
    ahb_issued++;
    wait (ahb_served == ahb_issued);
    read_data = ahb_read_data;
    response = ahb_response;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int response;
    reg_access(1'b1, address, data, unused, response);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int response;
    reg_access(1'b0, address, '0, data, response);
  endtask

  task automatic reg_check(input logic [11:0] address);
    logic [31:0] unused;
    reg_read(address, unused);
  endtask

  task automatic check_settings();
    reg_check(reg_address(REG_ID, 0));
    reg_check(reg_address(REG_REVISION, 0));
    reg_check(reg_address(REG_AGING, 0));
    for (int k = 0; k < SLICES; k++) begin
      reg_check(reg_address(REG_THRESHOLD, k));
    end
    for (int w = 0; w < ENABLE_WORDS; w++) begin
      reg_check(reg_address(REG_ENABLE, w));
    end
  endtask

  task automatic check_counters();
    for (int k = 0; k < SLICES; k++) begin
      reg_check(reg_address(REG_BEATS, k));
      reg_check(reg_address(REG_RECORDS, k));
      reg_check(reg_address(REG_CLEARS, k));
      reg_check(reg_address(REG_DROPPED, k));
    end
  endtask

  function automatic reg_kind_t counter_kind(int index);
    case (index % 4)
      0: return REG_BEATS;
      1: return REG_RECORDS;
      2: return REG_CLEARS;
      default: return REG_DROPPED;
    endcase
  endfunction

  function automatic string response_name(int response);
    case (response)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      default: return "nothing, cut short";
    endcase
  endfunction

  task automatic clear_counter(reg_kind_t kind, int slice);
    logic [31:0] unused;
    int response;
    reg_access(1'b1, reg_address(kind, slice), random32(), unused, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("clear of %s of slice %0d answered %s", kind.name(), slice, response_name(response)));
    end
  endtask

  // test helpers

  task automatic wait_edges(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(negedge hclk);
  endtask

  function automatic void push_beat(int k, beat_t beat, int delay = 0, int not_before = 0, bit background = 1'b0);
    item_t item;
    item.beat = beat;
    item.delay = delay;
    item.not_before = not_before;
    if (background) begin
      back_queue[k].push_back(item);
    end else begin
      main_queue[k].push_back(item);
    end
  endfunction

  function automatic void push_cell(int k, int link, int block, int delay = 0, bit background = 1'b0);
    for (int i = 0; i < 4; i++) begin
      push_beat(k, cell_beat(link, 4 * block + i, random_lane()), i == 0 ? delay : 0, 0, background);
    end
  endfunction

  function automatic bit queues_empty();
    for (int k = 0; k < SLICES; k++) begin
      if (main_queue[k].size() > 0 || back_queue[k].size() > 0 || offering[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit records_done_all();
    for (int k = 0; k < SLICES; k++) begin
      if (!desync[k] && (pending[k].size() > 0 || open[k] || seq_active[k])) begin
        return 1'b0;
      end
    end
    return rec_valid === '0;
  endfunction

  // The monitor renews all_sent and quiet_edges at every falling edge, and a
  // test thread woken by the same edge may run first, so both waits start
  // two edges on.
  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    wait_edges(2);
    while (!all_sent) begin
      wait_edges(1);
      waited++;
      if (waited == limit) begin
        fail($sformatf("beats still waiting after %0d edges", limit));
        return;
      end
    end
  endtask

  // no beat waiting and no record on any south bus for 24 edges
  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    wait_edges(2);
    while (quiet_edges < 24) begin
      wait_edges(1);
      waited++;
      if (waited == limit) begin
        fail($sformatf("traffic not drained after %0d edges", limit));
        for (int k = 0; k < SLICES; k++) begin
          $display("bench: slice %0d: %0d beats queued, %0d waiting for records, record open %0d, clears open %0d, rec_valid %b, out of step %0d",
                   k, main_queue[k].size() + back_queue[k].size(), pending[k].size(), open[k], seq_active[k],
                   rec_valid[k], desync[k]);
        end
        return;
      end
    end
  endtask

  task automatic wait_up(int limit);
    int waited;
    waited = 0;
    while (phase != PHASE_RUN) begin
      wait_edges(1);
      waited++;
      if (waited == limit) begin
        fail($sformatf("core side not up %0d edges after its reset", limit));
        return;
      end
    end
  endtask

  task automatic set_link_state(wide_t value);
    link_state_next = value;
    link_state_change = 1'b1;
    wait_edges(1);
  endtask

  task automatic set_enables(wide_t value);
    for (int w = 0; w < ENABLE_WORDS; w++) begin
      reg_write(reg_address(REG_ENABLE, w), value[32 * w +: 32]);
    end
  endtask

  task automatic set_thresholds(int level);
    for (int k = 0; k < SLICES; k++) begin
      reg_write(reg_address(REG_THRESHOLD, k), level);
    end
  endtask

  task automatic set_aging(int period);
    reg_write(reg_address(REG_AGING, 0), period);
  endtask

  task automatic common_setup(int level);
    set_link_state('1);
    set_enables('1);
    set_thresholds(level);
    wait_edges(12);
  endtask

  function automatic void traffic_defaults();
    for (int k = 0; k < SLICES; k++) begin
      valid_percent[k] = 100;
      withdraw_percent[k] = 0;
      auto_mode[k] = AUTO_NONE;
      auto_delay_max[k] = 0;
      auto_link[k] = 0;
      auto_block[k] = 0;
      auto_blocks[k] = '1;
      ready_mode[k] = READY_ALWAYS;
      ready_percent[k] = 100;
    end
  endfunction

  // the core reset pin, moved away from the rising edges
  task automatic core_reset_pulse(real width_ns, bit at_once = 1'b0);
    span_t span;
    if (!at_once) begin
      @(negedge core_clk);
      #0.1;
    end
    core_rst_n = 1'b0;
    span.fall = edge_count + 1;
    span.enter = span.fall + 3;
    span.rise = NEVER;
    span.ready = NEVER;
    spans.push_back(span);
    phase = PHASE_ENTER;
    #(width_ns);
    core_rst_n = 1'b1;
    spans[spans.size() - 1].rise = edge_count + 1;
  endtask

  task automatic ahb_reset_fall();
    ahb_cuts++;
    ahb_monitor_on = 1'b0;
    hresetn = 1'b0;
    htrans = 2'b00;
  endtask

  // both resets from the start, ahead of the first rising edge
  task automatic power_on_reset();
    #0.2;
    ahb_reset_fall();
    core_reset_pulse(12.0, 1'b1);
    wait_hclk(2);
    #0.3;
    hresetn = 1'b1;
    wait_hclk(6);
    ahb_monitor_resume();
    wait_up(200);
  endtask

  // final checks and figures

  task automatic final_checks();
    int refused_in_reset;
    refused_in_reset = 0;
    for (int k = 0; k < SLICES; k++) begin
      auto_mode[k] = AUTO_NONE;
      ready_mode[k] = READY_ALWAYS;
    end
    wait_drained(6000);
    for (int k = 0; k < SLICES; k++) begin
      if (pending[k].size() > 0 && !desync[k]) begin
        fail($sformatf("slice %0d: %0d accepted beats never made a record", k, pending[k].size()));
      end
      for (int l = 0; l < LINKS; l++) begin
        for (int b = 0; b < BLOCKS; b++) begin
          if (due_since[k][l][b] >= 0 && !model.cleared[k][l][b] && !desync[k]) begin
            fail($sformatf("slice %0d: link %0d block %0d due since %0d and never cleared",
                           k, l, b, due_since[k][l][b]));
          end
        end
      end
    end
    foreach (counter_reads[i]) begin
      if (!model.counter_fits(counter_reads[i].kind, counter_reads[i].slice, counter_reads[i].epoch,
                              counter_reads[i].first, counter_reads[i].last, counter_reads[i].value)) begin
        fail($sformatf("counter %s of slice %0d read %h between edges %0d and %0d, expected%s",
                       counter_reads[i].kind.name(), counter_reads[i].slice, counter_reads[i].value,
                       counter_reads[i].first, counter_reads[i].last, model.allowed));
      end
    end
    foreach (accesses[i]) begin
      bit allowed;
      allowed = access_allowed(accesses[i].write, accesses[i].address, accesses[i].size);
      if (allowed && inside_core_reset(accesses[i].first, accesses[i].last)) begin
        refused_in_reset++;
      end
      if (allowed && accesses[i].response == RESP_OKAY && inside_core_reset(accesses[i].first, accesses[i].last)) begin
        fail($sformatf("AHB access to %h between edges %0d and %0d answered OKAY during a core reset or clear",
                       accesses[i].address, accesses[i].first, accesses[i].last));
      end
      if (allowed && accesses[i].response == RESP_ERROR && !accesses[i].either
          && !near_core_reset(accesses[i].first, accesses[i].last)) begin
        fail($sformatf("legal AHB %s of %h between edges %0d and %0d answered ERROR",
                       accesses[i].write ? "write" : "read", accesses[i].address, accesses[i].first, accesses[i].last));
      end
      if (!allowed && accesses[i].response == RESP_OKAY) begin
        fail($sformatf("AHB access to %h with hsize %0d answered OKAY", accesses[i].address, accesses[i].size));
      end
    end
    begin
      int unused;
      unused = 0;
      for (int k = 0; k < SLICES; k++) begin
        unused += unused_holes[k];
      end
      $display("bench: %0d edges, latency %0d to %0d, holes without a clear %0d, marker distance 2: %0d, 3: %0d, 4+: %0d, idle: %0d",
               edge_count, latency_min, latency_max, unused, hole_distance[0], hole_distance[1],
               hole_distance[2], hole_distance[3]);
      $display("bench: %0d blocks watched while expiring alone", alone_watched);
      begin
        int exact;
        exact = 0;
        for (int k = 0; k < SLICES; k++) begin
          exact += holes_exact[k];
        end
        $display("bench: %0d holes held to their exact edges", exact);
      end
      $display("bench: %0d legal AHB accesses inside a core reset or clear", refused_in_reset);
    end
    for (int k = 0; k < SLICES; k++) begin
      $display("bench: slice %0d: %0d records, %0d of them clears", k, records_done[k], clear_records[k]);
    end
  endtask

  // tests

  // Updates per cycle of slice k, over its slots after edge from and up to
  // edge to, from the first of them to the last. The slots are its accepted
  // beats and the clear beats of the sequences whose marker is known exactly.
  function automatic real update_rate(int k, int from, int to);
    int first;
    int last;
    int count;
    real rate;
    slots[k].sort();
    first = NEVER;
    last = 0;
    count = 0;
    for (int i = 0; i < slots[k].size(); i++) begin
      if (slots[k][i] > from && slots[k][i] <= to) begin
        first = min_of(first, slots[k][i]);
        last = max_of(last, slots[k][i]);
        count++;
      end
    end
    if (count == 0) begin
      fail($sformatf("slice %0d: no update between edges %0d and %0d", k, from, to));
      return 0.0;
    end
    rate = real'(count) / real'(last - first + 2);
    $display("bench: slice %0d: %0d updates from edge %0d to %0d, %0.4f a cycle", k, count, first, last, rate);
    if (rate < 0.5) begin
      int shown;
      shown = 0;
      for (int i = 1; i < slots[k].size() && shown < 6; i++) begin
        if (slots[k][i] > first && slots[k][i] <= last && slots[k][i] - slots[k][i - 1] > 2) begin
          $display("bench: slice %0d: no update slot between %0d and %0d", k, slots[k][i - 1], slots[k][i]);
          shown++;
        end
      end
    end
    return rate;
  endfunction

  function automatic bit chain_owns(int k, int link, int block);
    for (int c = 0; c < chain_count[k]; c++) begin
      if (chain_link[k][c] == link && chain_block[k][c] == block) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit burst_done();
    for (int k = 0; k < SLICES; k++) begin
      if (back_queue[k].size() == 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void show_chains();
    for (int k = 0; k < SLICES; k++) begin
      $display("bench: slice %0d: %0d refreshes with no clear of their block since the refresh before, %0d after one",
               k, chain_ahead[k], chain_late[k]);
    end
  endfunction

  // The refreshes of each slice must fall on both sides of their blocks'
  // markers, many of them ahead.
  function automatic void check_chains(int least_ahead);
    for (int k = 0; k < SLICES; k++) begin
      if (chain_late[k] == 0 || chain_ahead[k] < least_ahead) begin
        fail($sformatf("slice %0d: %0d refreshes ahead of their block's clear and %0d after it, expected %0d and 1",
                       k, chain_ahead[k], chain_late[k], least_ahead));
      end
    end
  endfunction

  // The sustained workload: every link of every slice sends cells, and on
  // each slice CHAINS links refresh a block of their own just as it expires.
  // The aging period steps through 48, 64 and 80 cycles. The figures are taken
  // over the edges in which every slice had a beat waiting for every slot.
  task automatic test_workload(int cells_per_link = 16);
    int start;
    int stop;
    int period;
    int change;
    real least;
    begin
      wide_t state;
      state = '1;
      for (int i = 0; i < 2 * SLICES; i++) begin
        state[below(CHIP_LINKS)] = 1'b0;
      end
      set_link_state(state);
    end
    set_enables('1);
    for (int k = 0; k < SLICES; k++) begin
      reg_write(reg_address(REG_THRESHOLD, k), 9 + below(7));
    end
    period = 48;
    chain_period = period;
    set_aging(period);
    wait_edges(20);
    order_check = 1'b1;

    for (int k = 0; k < SLICES; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        place_chain(k, c, (k + c * LINKS / CHAINS) % LINKS, (5 * k + 3 * c) % BLOCKS);
      end
    end

    // Each link sends its cells to a block of its own, one beat of every link
    // in turn, so that a cell takes four rounds and many links write one
    // group in each round. After a cell a link may move to another block, and
    // the block that it leaves expires and is cleared.
    for (int k = 0; k < SLICES; k++) begin
      int order[LINKS];
      int block[LINKS];
      for (int l = 0; l < LINKS; l++) begin
        order[l] = l;
      end
      for (int l = LINKS - 1; l > 0; l--) begin
        int other;
        int keep;
        other = below(l + 1);
        keep = order[l];
        order[l] = order[other];
        order[other] = keep;
      end
      for (int round = 0; round < 4 * cells_per_link; round++) begin
        for (int l = 0; l < LINKS; l++) begin
          if (round == 0 || round % 4 == 0 && chance(4)) begin
            block[l] = below(BLOCKS);
            while (chain_owns(k, l, block[l])) begin
              block[l] = below(BLOCKS);
            end
          end
        end
        // The order turns by one link a round, so that a link's beats are
        // LINKS - 1 beats apart, well inside two aging periods.
        for (int i = 0; i < LINKS; i++) begin
          int link;
          link = order[(i + round) % LINKS];
          push_beat(k, cell_beat(link, 4 * block[link] + round % 4, random_lane()), 0, 0, 1'b1);
        end
      end
      slots[k].delete();
    end
    chains_on = 1'b1;

    // Refresh chains, started about a period apart. Each chain's block then
    // expires at every third tick, and the chains take turns.
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < SLICES; k++) begin
        start_chain(k, c);
      end
      wait_edges(3 * period / 2);
    end
    start = edge_count;

    // a new period every 800 edges, until the first slice has sent its cells
    change = start + 800;
    while (!burst_done()) begin
      if (edge_count >= change) begin
        period = period == 80 ? 48 : period + 16;
        chain_period = period;
        set_aging(period);
        change += 800;
      end
      wait_edges(1);
    end
    stop = edge_count;
    chains_on = 1'b0;
    set_aging(0);
    wait_sent(6000);
    wait_drained(2000);

    least = 1.0;
    for (int k = 0; k < SLICES; k++) begin
      real rate;
      rate = update_rate(k, start, stop);
      if (rate < least) begin
        least = rate;
      end
    end
    show_chains();
    $display("FIGURE updates_per_cycle %0.4f", least);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    if (latency_max != 11 || latency_min != 11) begin
      fail($sformatf("latency %0d to %0d cycles, expected 11 for every beat", latency_min, latency_max));
    end
    if (least < 0.5) begin
      fail($sformatf("a slice made %0.4f updates a cycle, expected 0.5", least));
    end
    check_chains(cells_per_link / 4);
  endtask

  // A block refreshed just after it expires, on every slice at once and at
  // full load. The beats of one kept block fill the slots that the refreshes
  // leave, and the aging period steps from 4 to 11 cycles every 250 edges.
  task automatic test_hole_race();
    int start;
    int stop;
    real least;
    common_setup(12);
    order_check = 1'b1;
    chain_period = 4;
    set_aging(chain_period);
    chains_on = 1'b1;
    for (int k = 0; k < SLICES; k++) begin
      auto_mode[k] = AUTO_KEEP;
      auto_link[k] = (k * LINKS / SLICES + LINKS / 2) % LINKS;
      auto_block[k] = (k + BLOCKS / 2) % BLOCKS;
    end
    // the chains start an edge apart, to spread their phases
    for (int k = 0; k < SLICES; k++) begin
      place_chain(k, 0, k * LINKS / SLICES, k % BLOCKS);
      start_chain(k, 0);
      wait_edges(1);
    end
    wait_edges(60);

    start = edge_count;
    for (int period = 4; period <= 11; period++) begin
      if (period > 4) begin
        chain_period = period;
        set_aging(period);
      end
      wait_edges(start + 250 * (period - 3) - edge_count);
    end
    stop = edge_count;
    chains_on = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      auto_mode[k] = AUTO_NONE;
    end
    set_aging(0);
    wait_sent(400);
    wait_drained(2000);

    least = 1.0;
    for (int k = 0; k < SLICES; k++) begin
      real rate;
      rate = update_rate(k, start, stop);
      if (rate < least) begin
        least = rate;
      end
    end
    show_chains();
    $display("bench: hole race: at least %0.4f updates a cycle on every slice", least);
    if (least < 0.5) begin
      fail($sformatf("a slice made %0.4f updates a cycle with refreshes racing its holes, expected 0.5", least));
    end
    check_chains(10);
  endtask

  // Two entries of one slice expire on one tick: a block of link l and the
  // same block of link l + 1, so that the slice asks its hole for link l
  // first. A chain refreshes link l just after the expiry, so that its beat
  // races the hole request, and link l + 1 is written again only once its
  // own clear has been seen, which keeps both entries on one tick. The beats
  // of a kept block fill every other slot. A request withdrawn for the first
  // entry must leave the second its hole and its four clears, and cost no
  // update slot.
  task automatic test_second_entry();
    localparam int PERIOD = 40;
    localparam int RUN_EDGES = 9000;
    // The second entry is written again this many edges after a refresh of
    // the first if its clear has not come by then, which brings the two back
    // onto one tick after a tick fell between their first beats.
    localparam int REALIGN_EDGES = 48;
    // A request at edge X that a refresh accepted at a, from X-4 to X+2,
    // withdraws is closed in the slice at the later of X+1 and a+4. The next
    // request rises an edge later and its marker follows three or four edges
    // after that, so the second entry's marker comes 8 to 10 edges after the
    // refresh. The chains aim their refreshes after the expiry, where this holds.
    localparam int SECOND_AFTER_REFRESH = 10;
    // When the first entry is cleared, its commit three edges after its marker
    // takes the clear reserve, and the next request rises seven edges later at
    // the soonest (Trapani-RTD model checking, section Message model). The
    // second marker then comes 13 edges after the first at the soonest, and 40
    // leaves room for the reserve's return.
    localparam int SECOND_AFTER_FIRST = 13;
    localparam int SECOND_AFTER_FIRST_MAX = 40;
    int start;
    int stop;
    int first_link[SLICES];
    int second_link[SLICES];
    int block[SLICES];
    int refreshed[SLICES][$];
    int second_last[SLICES];
    bit second_queued[SLICES];
    int realigned[SLICES];
    int realigned_late[SLICES];
    common_setup(12);
    order_check = 1'b1;
    chain_period = PERIOD;
    set_aging(PERIOD);
    chains_on = 1'b1;
    for (int k = 0; k < SLICES; k++) begin
      first_link[k] = k * LINKS / SLICES;
      second_link[k] = first_link[k] + 1;
      block[k] = k % BLOCKS;
      auto_mode[k] = AUTO_KEEP;
      auto_link[k] = (first_link[k] + LINKS / 2) % LINKS;
      auto_block[k] = (k + BLOCKS / 2) % BLOCKS;
      second_last[k] = -1;
      second_queued[k] = 1'b1;
      realigned[k] = 0;
      realigned_late[k] = 0;
      refreshed[k].delete();
      skipped[k].delete();
    end
    // the chains start an edge apart, each with the second entry's first beat behind its first refresh
    for (int k = 0; k < SLICES; k++) begin
      place_chain(k, 0, first_link[k], block[k]);
      start_chain(k, 0);
      push_beat(k, cell_beat(second_link[k], 4 * block[k] + below(4), random_lane()), 0, 0, 1'b1);
      wait_edges(1);
    end

    // Beats are accepted every other edge, so a refresh takes a slot at a
    // fixed parity from the hole request. Half of the refreshes are held back
    // for one cycle in which cell_ready is high, which moves them and the
    // slots after them by an edge.
    start = edge_count;
    while (edge_count < start + RUN_EDGES) begin
      wait_edges(1);
      for (int k = 0; k < SLICES; k++) begin
        int last;
        int refresh;
        if (chain_last[k][0] >= 0
            && (refreshed[k].size() == 0 || refreshed[k][refreshed[k].size() - 1] != chain_last[k][0])) begin
          refreshed[k].push_back(chain_last[k][0]);
          skip_slot[k] = chance(50);
        end
        last = model.last_beat[k][second_link[k]][block[k]];
        if (last != second_last[k]) begin
          second_last[k] = last;
          second_queued[k] = 1'b0;
        end
        refresh = refreshed[k].size() > 0 ? refreshed[k][refreshed[k].size() - 1] : -1;
        if (!second_queued[k] && refresh > second_last[k]
            && (model.cleared[k][second_link[k]][block[k]] || edge_count >= refresh + REALIGN_EDGES)) begin
          if (!model.cleared[k][second_link[k]][block[k]]) begin
            realigned[k]++;
            if (refreshed[k].size() > 2) begin
              realigned_late[k]++;
            end
          end
          push_beat(k, cell_beat(second_link[k], 4 * block[k] + below(4), random_lane()), 0, 0, 1'b1);
          second_queued[k] = 1'b1;
        end
      end
    end
    stop = edge_count;
    chains_on = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      auto_mode[k] = AUTO_NONE;
      skip_slot[k] = 1'b0;
    end
    set_aging(0);
    wait_sent(400);
    wait_drained(2000);

    // Updates per cycle: each empty slot costs exactly one cycle.
    for (int k = 0; k < SLICES; k++) begin
      int first;
      int last;
      int count;
      int empty;
      slots[k].sort();
      first = NEVER;
      last = 0;
      count = 0;
      empty = 0;
      for (int i = 0; i < slots[k].size(); i++) begin
        if (slots[k][i] > start && slots[k][i] <= stop) begin
          first = min_of(first, slots[k][i]);
          last = max_of(last, slots[k][i]);
          count++;
        end
      end
      for (int i = 0; i < skipped[k].size(); i++) begin
        if (skipped[k][i] > first && skipped[k][i] < last) begin
          empty++;
        end
      end
      $display("bench: slice %0d: %0d updates from edge %0d to %0d with %0d slots left empty, %0.4f a cycle outside them",
               k, count, first, last, empty, real'(count) / real'(last - first + 2 - empty));
      if (count == 0 || 2 * count < last - first + 2 - empty) begin
        fail($sformatf("slice %0d: %0d updates in %0d cycles with %0d slots left empty, expected one every two cycles",
                       k, count, last - first + 2, empty));
      end
      if (empty == 0) begin
        fail($sformatf("slice %0d: no slot left empty, so the refreshes kept one parity", k));
      end
    end
    show_chains();
    check_chains(10);

    // rounds, from one refresh of the first entry to the next
    for (int k = 0; k < SLICES; k++) begin
      int both;
      int raced;
      int distance[SECOND_AFTER_REFRESH + 1];
      for (int d = 0; d <= SECOND_AFTER_REFRESH; d++) begin
        distance[d] = 0;
      end
      both = 0;
      raced = 0;
      // The first rounds may still have a tick between the two entries' beats.
      for (int i = 3; i < refreshed[k].size(); i++) begin
        int previous;
        int refresh;
        int first_marker;
        int second_marker;
        bit exact;
        previous = refreshed[k][i - 1];
        refresh = refreshed[k][i];
        first_marker = marker_after(k, first_link[k], block[k], previous, exact);
        if (first_marker < refresh) begin
          // both pending at the expiry: the first entry's clear, then the second's
          second_marker = marker_after(k, second_link[k], block[k], first_marker, exact);
          if (second_marker > first_marker + SECOND_AFTER_FIRST_MAX) begin
            fail($sformatf("slice %0d: link %0d block %0d cleared with a marker at %0d, link %0d no sooner than %0d",
                           k, first_link[k], block[k], first_marker, second_link[k], second_marker));
          end else if (second_marker < first_marker + SECOND_AFTER_FIRST) begin
            fail($sformatf("slice %0d: link %0d marker at %0d, %0d edges after the marker of link %0d, expected %0d or more",
                           k, second_link[k], second_marker, second_marker - first_marker, first_link[k],
                           SECOND_AFTER_FIRST));
          end else begin
            both++;
          end
        end else begin
          // the refresh came ahead of any marker for the first entry
          second_marker = marker_after(k, second_link[k], block[k], refresh, exact);
          if (second_marker > refresh + SECOND_AFTER_REFRESH) begin
            fail($sformatf("slice %0d: link %0d block %0d refreshed at %0d, and link %0d has %s",
                           k, first_link[k], block[k], refresh, second_link[k],
                           second_marker == NEVER ? "no clear after it"
                           : $sformatf("its marker only at %0d", second_marker)));
          end else if (second_marker < refresh + 8) begin
            fail($sformatf("slice %0d: link %0d marker at %0d, %0d edges after the refresh of link %0d, expected 8 or more",
                           k, second_link[k], second_marker, second_marker - refresh, first_link[k]));
          end else begin
            raced++;
            distance[second_marker - refresh]++;
          end
        end
      end
      $display("bench: slice %0d: %0d rounds, %0d with both entries cleared, %0d with the first refreshed ahead of its marker and the second cleared, markers 8, 9 and 10 edges after the refresh %0d, %0d, %0d",
               k, refreshed[k].size() - 3, both, raced, distance[8], distance[9], distance[10]);
      if (both < 3 || raced < 10) begin
        fail($sformatf("slice %0d: %0d rounds with both entries cleared and %0d with the first refreshed, expected 3 and 10",
                       k, both, raced));
      end
      if (realigned_late[k] > 0) begin
        fail($sformatf("slice %0d: link %0d block %0d not cleared within %0d edges of a refresh of link %0d, %0d times",
                       k, second_link[k], block[k], REALIGN_EDGES, first_link[k], realigned_late[k]));
      end
    end
  endtask

  task automatic test_burst_group();
    int groups[SLICES][3];
    order_check = 1'b1;
    for (int k = 0; k < SLICES; k++) begin
      for (int i = 0; i < 3; i++) begin
        groups[k][i] = below(GROUPS);
      end
    end
    set_link_state('1);
    set_enables('1);
    for (int k = 0; k < SLICES; k++) begin
      reg_write(reg_address(REG_THRESHOLD, k), 10 + below(5));
    end
    wait_edges(12);

    // fill the groups so that counts sit near the thresholds
    for (int k = 0; k < SLICES; k++) begin
      for (int i = 0; i < 3; i++) begin
        for (int l = 0; l < LINKS; l++) begin
          push_beat(k, cell_beat(l, groups[k][i], random_lane()));
        end
      end
    end
    wait_sent(1000);

    for (int round = 0; round < 48; round++) begin
      for (int k = 0; k < SLICES; k++) begin
        int pattern;
        int count;
        int macro;
        int link;
        int group;
        int other;
        pattern = (round + k) % 6;
        count = 2 + below(7);
        macro = below(MACROS);
        link = below(LINKS);
        group = groups[k][below(3)];
        other = groups[k][(round + 1) % 3];
        if (other == group) begin
          other = groups[k][(round + 2) % 3];
        end
        for (int i = 0; i < count; i++) begin
          int delay;
          int this_link;
          int this_group;
          delay = i == 0 ? round % 4 : 0;
          this_link = link;
          this_group = group;
          case (pattern)
            1: this_link = LINKS_PER_MACRO * macro + below(LINKS_PER_MACRO);
            2: this_link = below(LINKS);
            3: begin
              this_link = LINKS_PER_MACRO * macro + below(LINKS_PER_MACRO);
              this_group = i % 2 == 0 ? group : other;
            end
            4: begin
              this_link = below(LINKS);
              this_group = i % 2 == 0 ? group : other;
            end
            5: begin
              this_link = below(LINKS);
              this_group = groups[k][below(3)];
              delay = below(4) == 0 ? below(3) : 0;
            end
            default: begin
            end
          endcase
          push_beat(k, cell_beat(this_link, this_group, random_lane()), delay);
        end
      end
      wait_sent(400);
    end
    wait_drained(400);

    // Read every lane of the groups back through the flags: with one usable
    // link and threshold 1 the flags are that lane inverted. The probing beat
    // rewrites another link with the lane the model holds.
    set_thresholds(1);
    for (int l = 0; l < LINKS; l++) begin
      wide_t state;
      int writer;
      state = '0;
      for (int k = 0; k < SLICES; k++) begin
        state[k * LINKS + l] = 1'b1;
      end
      set_link_state(state);
      wait_edges(12);
      writer = (l + LINKS - 1) % LINKS;
      for (int k = 0; k < SLICES; k++) begin
        for (int i = 0; i < 3; i++) begin
          push_beat(k, cell_beat(writer, groups[k][i], model.lanes[k][writer][groups[k][i]]));
        end
      end
      wait_drained(400);
    end
  endtask

  task automatic test_aging_race();
    int period;
    int cleared_first;
    int refreshed_first;
    period = 16;
    cleared_first = 0;
    refreshed_first = 0;
    common_setup(12);
    set_aging(period);
    wait_edges(20);
    for (int round = 0; round < 6; round++) begin
      int link[SLICES];
      int block[SLICES];
      int delta[SLICES];
      int done[SLICES];
      int refresh_accept[SLICES];
      for (int k = 0; k < SLICES; k++) begin
        link[k] = (round * 4 + k) % LINKS;
        block[k] = (round + 3 * k) % BLOCKS;
        delta[k] = 2 * period - 6 + round * SLICES + k;
        push_cell(k, link[k], block[k]);
      end
      wait_sent(200);
      for (int k = 0; k < SLICES; k++) begin
        int background;
        int other_link;
        int other_block;
        done[k] = main_last_accept[k];
        push_beat(k, cell_beat(link[k], 4 * block[k] + below(4), random_lane()), 0, done[k] + delta[k]);
        background = (round + k) % 4;
        other_link = (link[k] + 12) % LINKS;
        other_block = (block[k] + 8) % BLOCKS;
        for (int i = 0; i < 40 && background != 0; i++) begin
          int delay;
          delay = background == 1 ? 0 : background == 2 ? 2 : below(3);
          push_beat(k, cell_beat(other_link, 4 * other_block + i % 4, random_lane()), delay, 0, 1'b1);
        end
      end
      wait_sent(400);
      for (int k = 0; k < SLICES; k++) begin
        refresh_accept[k] = main_last_accept[k];
      end
      wait_edges(30);
      for (int k = 0; k < SLICES; k++) begin
        bit cleared;
        cleared = 1'b0;
        for (int i = 0; i < clear_history[k].size(); i++) begin
          if (clear_history[k][i].link == link[k] && clear_history[k][i].block == block[k]
              && clear_history[k][i].marker > done[k] && clear_history[k][i].marker < refresh_accept[k]) begin
            cleared = 1'b1;
          end
        end
        if (cleared) begin
          cleared_first++;
        end else begin
          refreshed_first++;
        end
      end
      // let every block of the round expire and clear ahead of the next
      wait_edges(8 * period + 120);
    end
    $display("bench: refresh after the clear %0d times, ahead of it %0d times", cleared_first, refreshed_first);
    if (cleared_first == 0 || refreshed_first == 0) begin
      fail("the refreshes did not fall on both sides of the clears");
    end
    if (hole_distance[0] == 0 || hole_distance[1] + hole_distance[2] + hole_distance[3] == 0) begin
      fail("markers did not come both right after a beat and later");
    end
    set_aging(0);
  endtask

  task automatic test_aging_silent();
    int period;
    int links[6];
    int blocks[3];
    int earlier[SLICES];
    wide_t enables;
    period = 24;
    links = '{0, 5, 11, 17, 20, 23};
    blocks = '{0, 7, 15};
    enables = '1;
    for (int k = 0; k < SLICES; k++) begin
      for (int l = 20; l < LINKS; l++) begin
        enables[k * LINKS + l] = 1'b0;
      end
    end
    set_link_state('1);
    set_enables(enables);
    set_thresholds(12);
    set_aging(period);
    wait_edges(12);

    // Silent and disabled links, each block cleared exactly once. Every link
    // of every slice writes one block, 64 edges after the link before it,
    // so that each block expires alone and its clear is timed closely.
    for (int l = 0; l < LINKS; l++) begin
      for (int k = 0; k < SLICES; k++) begin
        push_cell(k, l, (5 * l + k) % BLOCKS);
      end
      wait_sent(100);
      wait_edges(64 + l % 7);
    end
    wait_edges(6 * period);
    for (int k = 0; k < SLICES; k++) begin
      foreach (links[i]) begin
        foreach (blocks[j]) begin
          push_cell(k, links[i], blocks[j]);
        end
      end
    end
    wait_sent(1000);
    for (int waited = 0; waited < 4000; waited += 20) begin
      bit all;
      all = 1'b1;
      for (int k = 0; k < SLICES; k++) begin
        foreach (links[i]) begin
          foreach (blocks[j]) begin
            all = all && model.cleared[k][links[i]][blocks[j]];
          end
        end
      end
      if (all) begin
        break;
      end
      wait_edges(20);
    end
    wait_edges(10 * period);
    wait_drained(400);
    for (int k = 0; k < SLICES; k++) begin
      foreach (links[i]) begin
        foreach (blocks[j]) begin
          if (!model.cleared[k][links[i]][blocks[j]]) begin
            fail($sformatf("slice %0d: link %0d block %0d never cleared", k, links[i], blocks[j]));
          end
        end
      end
      for (int l = 0; l < LINKS; l++) begin
        if (!model.cleared[k][l][(5 * l + k) % BLOCKS]) begin
          fail($sformatf("slice %0d: link %0d block %0d never cleared", k, l, (5 * l + k) % BLOCKS));
        end
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      if (clear_records[k] != 4 * (LINKS + $size(links) * $size(blocks))) begin
        fail($sformatf("slice %0d: %0d clear records, expected one sequence for each of %0d silent blocks", k,
                       clear_records[k], LINKS + $size(links) * $size(blocks)));
      end
    end
    check_counters();

    // Every block of every slice, written once in falling index order. The
    // encoder serves the lowest pending entry, so a block that expires early
    // is cleared at once and judged closely. Then aging stops, and half of the
    // blocks are refreshed, highest first, while they wait to be cleared:
    // none of those may be cleared after its refresh.
    set_aging(0);
    set_aging(100);
    for (int index = LINKS * BLOCKS - 1; index >= 0; index--) begin
      for (int k = 0; k < SLICES; k++) begin
        push_beat(k, cell_beat(index / BLOCKS, 4 * (index % BLOCKS) + below(4), random_lane()));
      end
    end
    wait_sent(2000);
    wait_edges(600);
    set_aging(0);
    for (int index = LINKS * BLOCKS - 1; index >= 0; index--) begin
      if ((index / BLOCKS) % 2 == 1) begin
        for (int k = 0; k < SLICES; k++) begin
          push_beat(k, cell_beat(index / BLOCKS, 4 * (index % BLOCKS) + below(4), random_lane()));
        end
      end
    end
    wait_sent(2000);
    for (int waited = 0; waited < 12000; waited += 50) begin
      bit all;
      all = 1'b1;
      for (int k = 0; k < SLICES; k++) begin
        for (int l = 0; l < LINKS; l += 2) begin
          for (int b = 0; b < BLOCKS; b++) begin
            all = all && model.cleared[k][l][b];
          end
        end
      end
      if (all) begin
        break;
      end
      wait_edges(50);
    end
    wait_drained(1000);
    for (int k = 0; k < SLICES; k++) begin
      for (int l = 0; l < LINKS; l += 2) begin
        for (int b = 0; b < BLOCKS; b++) begin
          if (!model.cleared[k][l][b]) begin
            fail($sformatf("slice %0d: link %0d block %0d expired and was never cleared", k, l, b));
          end
        end
      end
    end
    check_counters();
    set_aging(period);

    // a core reset leaves nothing pending
    core_reset_pulse(2.0 * period_ns);
    wait_up(200);
    set_link_state('1);
    set_enables(enables);
    set_thresholds(12);
    set_aging(period);
    for (int k = 0; k < SLICES; k++) begin
      earlier[k] = clear_records[k];
    end
    wait_edges(12 * period);
    for (int k = 0; k < SLICES; k++) begin
      if (clear_records[k] != earlier[k]) begin
        fail($sformatf("slice %0d: clears after a core reset with no beat", k));
      end
    end
    check_counters();

    // Clears with rec_ready low: A and B leave three credits, so the timer
    // runs and both expire. One sequence takes the four reserved records,
    // three more beats take the last credits, and the FIFO then holds 12.
    for (int k = 0; k < SLICES; k++) begin
      ready_mode[k] = READY_STALL;
      push_cell(k, 2, 3);
      push_beat(k, cell_beat(9, 4 * 6 + 1, random_lane()));
      earlier[k] = record_log[k].size();
    end
    wait_sent(200);
    wait_edges(8 * period + 100);
    for (int k = 0; k < SLICES; k++) begin
      for (int i = 0; i < 3; i++) begin
        push_beat(k, cell_beat(14, 8 + i, random_lane()));
      end
    end
    wait_sent(200);
    wait_edges(150);
    for (int k = 0; k < SLICES; k++) begin
      if (rec_valid[k] !== 1'b1) begin
        fail($sformatf("slice %0d: rec_valid low with 12 records waiting", k));
      end
      ready_mode[k] = READY_ALWAYS;
    end
    wait_edges(300);
    wait_drained(1000);
    for (int k = 0; k < SLICES; k++) begin
      int clears;
      int late;
      clears = 0;
      late = -1;
      for (int i = earlier[k]; i < record_log[k].size() && late < 0; i++) begin
        if (record_log[k][i][FLAG_BIT]) begin
          clears++;
        end else if (beat_link(record_log[k][i]) == 14) begin
          late = i;
        end
      end
      if (late < 0 || clears != 4) begin
        fail($sformatf("slice %0d: %0d clear records ahead of the three late beats, expected 4", k, clears));
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      if (!model.cleared[k][2][3] || !model.cleared[k][9][6]) begin
        fail($sformatf("slice %0d: a block that expired under back-pressure was not cleared", k));
      end
    end
    check_counters();
    set_aging(0);
  endtask

  // aging to the exact edge

  // marker of the first clear of a block after edge from, or NEVER
  function automatic int marker_after(int k, int link, int block, int from, output bit exact);
    exact = 1'b0;
    for (int i = 0; i < clear_history[k].size(); i++) begin
      if (clear_history[k][i].link == link && clear_history[k][i].block == block
          && clear_history[k][i].marker > from) begin
        exact = clear_history[k][i].exact;
        return clear_history[k][i].marker;
      end
    end
    return NEVER;
  endfunction

  // first tick strictly after edge from, with ticks at phase modulo period
  function automatic int tick_after(int from, int phase, int period);
    int tick;
    tick = from + 1 + ((phase - (from + 1)) % period + period) % period;
    return tick;
  endfunction

  task automatic test_aging_exact();
    int period;
    int spacing;
    int written[SLICES][6];
    int phase[SLICES];
    int offsets[SLICES];
    int planned[SLICES];
    int base;
    // A longer period can be given with +aging_period=N. The run then takes
    // about 17 x N edges, so N stays below 7,000 to keep within the bench's
    // MAX_EDGES, and CI keeps 40. Below 40 the clears of the six blocks would
    // overlap and their markers would no longer be exact.
    period = aging_period_arg;
    if (period < 40 || 17 * period > MAX_EDGES - 8000) begin
      fail($sformatf("aging period %0d outside 40 to %0d", period, (MAX_EDGES - 8000) / 17));
      return;
    end
    spacing = period + 7;
    offsets = '{0, -1, 1, -2, 2, 0, -1, 1};
    common_setup(12);
    set_aging(period);
    wait_edges(3 * period);

    // Six blocks of link 11, each written alone and spacing edges after the
    // one before, so that the beats fall at every phase of the timer. The
    // ticks lie on one grid of the programmed period, and each block expires
    // at the third tick after its beat.
    for (int i = 0; i < 6; i++) begin
      for (int k = 0; k < SLICES; k++) begin
        push_beat(k, cell_beat(11, 4 * i + i % 4, random_lane()));
      end
      wait_sent(100);
      for (int k = 0; k < SLICES; k++) begin
        written[k][i] = main_last_accept[k];
      end
      wait_edges(spacing);
    end
    wait_edges(3 * period + 60);
    for (int k = 0; k < SLICES; k++) begin
      phase[k] = -1;
      for (int i = 0; i < 6; i++) begin
        int marker;
        int tick;
        bit exact;
        marker = marker_after(k, 11, i, written[k][i], exact);
        if (marker == NEVER || !exact) begin
          fail($sformatf("slice %0d: link 11 block %0d, written at %0d alone, has no clear with a known marker",
                         k, i, written[k][i]));
          continue;
        end
        tick = marker - TICK_TO_MARKER;
        if (phase[k] < 0) begin
          phase[k] = tick % period;
        end
        if (tick % period != phase[k]) begin
          fail($sformatf("slice %0d: tick at %0d off the grid of period %0d through %0d", k, tick, period,
                         marker_after(k, 11, 0, written[k][0], exact) - TICK_TO_MARKER));
        end else if (tick != tick_after(written[k][i], phase[k], period) + 2 * period) begin
          fail($sformatf("slice %0d: link 11 block %0d written at %0d expired at the tick of %0d, expected the third after it, %0d",
                         k, i, written[k][i], tick, tick_after(written[k][i], phase[k], period) + 2 * period));
        end
      end
    end

    // Beats on block 0 of link 11, cleared above, at a tick's own edge and
    // one or two edges either side. The counter restarts at zero after the
    // clear, and at the same edge the beat wins, so the tick does not count.
    base = edge_count + 20;
    for (int k = 0; k < SLICES; k++) begin
      if (phase[k] < 0) begin
        continue;
      end
      planned[k] = tick_after(base, phase[k], period) + offsets[k];
      push_beat(k, cell_beat(11, 1, random_lane()), 0, planned[k]);
    end
    wait_sent(period + 200);
    for (int k = 0; k < SLICES; k++) begin
      if (phase[k] >= 0 && main_last_accept[k] != planned[k]) begin
        fail($sformatf("slice %0d: beat planned for edge %0d accepted at %0d", k, planned[k], main_last_accept[k]));
        phase[k] = -1;
      end
    end
    wait_edges(3 * period + 60);
    for (int k = 0; k < SLICES; k++) begin
      int marker;
      int expected;
      bit exact;
      if (phase[k] < 0) begin
        continue;
      end
      marker = marker_after(k, 11, 0, planned[k], exact);
      expected = tick_after(planned[k], phase[k], period) + 2 * period + TICK_TO_MARKER;
      if (marker != expected || !exact) begin
        fail($sformatf("slice %0d: link 11 block 0 refreshed %0d edges from a tick, marker at %0d, expected %0d",
                       k, offsets[k], marker, expected));
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      if (holes_exact[k] == 0) begin
        fail($sformatf("slice %0d: no hole held to its exact edges", k));
      end
    end

    // Blocks refreshed while they wait, pending, for the clear reserve. With
    // rec_ready low a first block takes the reserve, seven more expire behind
    // it, and a beat reaches each of them before the reserve comes back. None
    // of these may then be cleared. Rounds cover every block of links 9 and 11,
    // and their timing rests on a period of 40.
    if (period != 40) begin
      period = 40;
      set_aging(period);
      wait_edges(3 * period);
    end
    for (int round = 0; round < 5; round++) begin
      int entries;
      int waiting[7];
      int refreshed[SLICES];
      int last;
      entries = round < 4 ? 7 : 4;
      for (int i = 0; i < entries; i++) begin
        waiting[i] = 7 * round + i;
      end
      for (int k = 0; k < SLICES; k++) begin
        push_beat(k, cell_beat(3, 4 * (round + 1), random_lane()));
      end
      wait_sent(100);
      wait_edges(period + 8);
      for (int k = 0; k < SLICES; k++) begin
        for (int i = 0; i < entries; i++) begin
          push_beat(k, cell_beat(waiting[i] < 16 ? 9 : 11, 4 * (waiting[i] % 16) + 2, random_lane()));
        end
      end
      wait_sent(100);
      last = 0;
      for (int k = 0; k < SLICES; k++) begin
        last = max_of(last, main_last_accept[k]);
      end
      // The stall starts once these records have been taken, and so before the
      // first block's clear records can give the reserve back.
      wait_edges(14);
      for (int k = 0; k < SLICES; k++) begin
        ready_mode[k] = READY_STALL;
      end
      wait_edges(last + 3 * period + 16 - edge_count);
      for (int k = 0; k < SLICES; k++) begin
        for (int i = 0; i < entries; i++) begin
          push_beat(k, cell_beat(waiting[i] < 16 ? 9 : 11, 4 * (waiting[i] % 16) + 1, random_lane()));
        end
      end
      wait_sent(100);
      for (int k = 0; k < SLICES; k++) begin
        refreshed[k] = main_last_accept[k];
        if (clear_records[k] == 0 || !model.cleared[k][3][round + 1]) begin
          fail($sformatf("slice %0d: link 3 block %0d, which takes the clear reserve, was not cleared", k, round + 1));
        end
      end
      wait_edges(30);
      for (int k = 0; k < SLICES; k++) begin
        ready_mode[k] = READY_ALWAYS;
      end
      wait_drained(400);
      for (int k = 0; k < SLICES; k++) begin
        for (int i = 0; i < entries; i++) begin
          int link;
          int block;
          bit exact;
          link = waiting[i] < 16 ? 9 : 11;
          block = waiting[i] % 16;
          // a clear that the refresh itself causes comes 2 x period + 9 edges after it at the earliest
          if (marker_after(k, link, block, refreshed[k] - 16, exact) <= refreshed[k] + 2 * period - 4) begin
            fail($sformatf("slice %0d: link %0d block %0d cleared after the beat that refreshed it while pending",
                           k, link, block));
          end
        end
      end
      // the refreshed blocks expire again, and are cleared, before the next round
      for (int waited = 0; waited < 2000; waited += 20) begin
        bit all;
        all = 1'b1;
        for (int k = 0; k < SLICES; k++) begin
          for (int i = 0; i < entries; i++) begin
            all = all && model.cleared[k][waiting[i] < 16 ? 9 : 11][waiting[i] % 16];
          end
        end
        if (all) begin
          break;
        end
        wait_edges(20);
      end
      wait_drained(400);
    end
    set_aging(0);
  endtask

  // every counter of every slice, read while nothing is in flight
  task automatic expect_counters(int beats, int records, int clears, int dropped);
    reg_kind_t kinds[4];
    int counts[4];
    kinds = '{REG_BEATS, REG_RECORDS, REG_CLEARS, REG_DROPPED};
    counts = '{beats, records, clears, dropped};
    for (int k = 0; k < SLICES; k++) begin
      foreach (kinds[i]) begin
        logic [31:0] value;
        logic [31:0] expected;
        reg_read(reg_address(kinds[i], k), value);
        expected = counter_base + 32'(counts[i]);
        if (value !== expected) begin
          fail($sformatf("counter %s of slice %0d reads %h, expected %h", kinds[i].name(), k, value, expected));
        end
      end
    end
  endtask

  task automatic test_counters();
    int dropped;
    dropped = LINKS < 32 ? 2 : 0;
    common_setup(12);
    wait_edges(8);
    counter_preload = 1'b1;
    wait_edges(4);
    counter_preload = 1'b0;
    $display("bench: counters counted from %h", counter_base);
    if (counter_base != '0) begin
      for (int i = 0; i < 4 * SLICES; i++) begin
        model.clear_counter(counter_kind(i), i / 4, edge_count, edge_count, 1'b0, counter_base);
      end
    end

    // two beats and two dropped beats a slice, twice, all in block 2 of link 5
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < SLICES; k++) begin
        for (int i = 0; i < 2; i++) begin
          push_beat(k, cell_beat(5, 8 + 2 * pass + i, random_lane()));
          if (dropped > 0) begin
            push_beat(k, cell_beat(LINKS + below(32 - LINKS), below(GROUPS), random_lane()));
          end
        end
      end
      wait_drained(300);
      expect_counters(2 * pass + 2, 2 * pass + 2, 0, dropped * (pass + 1));
    end

    // one aging clear: four clear beats and four records
    set_aging(20);
    for (int waited = 0; waited < 2000; waited += 20) begin
      bit all;
      all = 1'b1;
      for (int k = 0; k < SLICES; k++) begin
        all = all && model.cleared[k][5][2];
      end
      if (all) begin
        break;
      end
      wait_edges(20);
    end
    set_aging(0);
    wait_drained(300);
    expect_counters(4, 8, 4, 2 * dropped);
    counter_clear_full = 1'b1;

    // With nothing in flight, a cleared counter reads 0 and every other one
    // keeps its value. Each round clears one kind of each slice.
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < SLICES; k++) begin
        clear_counter(counter_kind(k + round), k);
      end
      check_counters();
    end

    test_counters_traffic(dropped);
    test_counters_stream(dropped);
    check_counters();

    // every counter, at some hundreds, cleared with nothing in flight
    for (int i = 0; i < 4 * SLICES; i++) begin
      clear_counter(counter_kind(i), i / 4);
    end
    counter_clear_full = 1'b0;
    check_counters();
  endtask

  // Every counter of every slice cleared in mid-traffic, with aging clears,
  // dropped beats and record stalls. Half of the clears come between two
  // reads of the same counter, back to back.
  task automatic test_counters_traffic(int dropped);
    int earlier[SLICES];
    for (int k = 0; k < SLICES; k++) begin
      earlier[k] = clear_records[k];
    end
    set_aging(24);
    drop_percent = dropped > 0 ? 10 : 0;
    for (int k = 0; k < SLICES; k++) begin
      auto_blocks[k] = '0;
      for (int i = 0; i < 3; i++) begin
        auto_blocks[k][(5 * k + 3 * i) % BLOCKS] = 1'b1;
      end
      auto_mode[k] = AUTO_RANDOM;
      valid_percent[k] = 60 + 5 * k;
      if (k % 3 == 2) begin
        ready_mode[k] = READY_RANDOM;
        ready_percent[k] = 75;
      end
    end
    wait_edges(500);
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < SLICES; k++) begin
        logic [11:0] address;
        address = reg_address(counter_kind(k + round), k);
        if ((k + round) % 2 == 0) begin
          reg_check(address);
          clear_counter(counter_kind(k + round), k);
          reg_check(address);
        end else begin
          clear_counter(counter_kind(k + round), k);
          wait_edges(below(24));
          reg_check(address);
        end
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      auto_mode[k] = AUTO_NONE;
      ready_mode[k] = READY_ALWAYS;
      auto_blocks[k] = '1;
    end
    drop_percent = 0;
    set_aging(0);
    wait_drained(4000);
    for (int k = 0; k < SLICES; k++) begin
      if (clear_records[k] == earlier[k]) begin
        fail($sformatf("slice %0d: no aging clear while its counters were cleared in traffic", k));
      end
    end
  endtask

  // Beats at full rate on every slice, so that events come on every other
  // edge just before, during and just after each clear. Even slices send
  // valid beats, which make beats and records, and odd slices beats that are
  // dropped.
  task automatic test_counters_stream(int dropped);
    for (int k = 0; k < SLICES; k++) begin
      for (int i = 0; i < 360; i++) begin
        int link;
        link = k % 2 == 0 || dropped == 0 ? below(LINKS) : LINKS + below(32 - LINKS);
        push_beat(k, cell_beat(link, below(GROUPS), random_lane()));
      end
    end
    // the first records leave 11 edges after their beats
    wait_edges(30);
    for (int k = 0; k < SLICES; k++) begin
      reg_kind_t kind;
      kind = k % 2 == 0 || dropped == 0 ? REG_BEATS : REG_DROPPED;
      clear_counter(kind, k);
      reg_check(reg_address(kind, k));
      if (k % 2 == 0) begin
        clear_counter(REG_RECORDS, k);
        reg_check(reg_address(REG_RECORDS, k));
      end
    end
    if (all_sent) begin
      fail("the beat streams ended before the last clear");
    end
    wait_sent(2000);
    wait_drained(400);
  endtask

  // The bench at another LINKS value: the ID, each of the LINKS/4 enable words
  // alone against the flags, the word past the last refused, then a shorter
  // workload against the model.
  task automatic test_links();
    logic [31:0] unused;
    int response;
    check_settings();
    set_link_state('1);
    set_thresholds(1);
    for (int w = 0; w < ENABLE_WORDS; w++) begin
      wide_t mask;
      mask = '0;
      mask[32 * w +: 32] = random32() | 32'h8000_0001;
      set_enables(mask);
      check_settings();
      wait_edges(12);
      for (int k = 0; k < SLICES; k++) begin
        for (int i = 0; i < 6; i++) begin
          push_beat(k, cell_beat(i < 2 ? i * (LINKS - 1) : below(LINKS), below(4), random_lane()));
        end
      end
      wait_drained(400);
    end
    reg_access(1'b1, reg_address(REG_ENABLE, 0) + 12'(4 * ENABLE_WORDS), 32'hFFFF_FFFF, unused, response);
    @(negedge hclk);
    reg_access(1'b0, reg_address(REG_ENABLE, 0) + 12'(4 * ENABLE_WORDS), '0, unused, response);
    check_settings();
    test_workload(8);
  endtask

  task automatic test_backpressure();
    int stalled;
    int neighbour;
    int earlier;
    int start;
    stalled = 3;
    neighbour = 4;
    common_setup(12);
    set_aging(100);
    wait_edges(10);
    for (int k = 0; k < SLICES; k++) begin
      auto_mode[k] = AUTO_REFRESH;
      auto_block[k] = k % BLOCKS;
      auto_link[k] = 0;
    end
    // silent blocks that expire while the other slice is stalled
    auto_mode[neighbour] = AUTO_NONE;
    for (int b = 5; b < 11; b++) begin
      push_cell(neighbour, 7, b);
    end
    wait_sent(200);
    auto_mode[neighbour] = AUTO_REFRESH;
    wait_edges(400);
    earlier = clear_records[stalled];
    start = edge_count;
    ready_mode[stalled] = READY_STALL;
    wait_edges(700);
    if (rec_valid[stalled] !== 1'b1) begin
      fail("the stalled slice's records are not offered");
    end
    ready_mode[stalled] = READY_ALWAYS;
    wait_edges(600);
    for (int k = 0; k < SLICES; k++) begin
      auto_mode[k] = AUTO_NONE;
    end
    wait_drained(600);
    if (clear_records[stalled] != earlier) begin
      fail($sformatf("slice %0d: %0d clear records during and after a stall of refreshed links", stalled,
                     clear_records[stalled] - earlier));
    end
    if (clear_records[neighbour] < 24) begin
      fail($sformatf("slice %0d: %0d clear records, expected 24 from its silent blocks", neighbour,
                     clear_records[neighbour]));
    end
    $display("bench: stall from edge %0d for 700 edges", start);
    set_aging(0);
  endtask

  task automatic test_core_reset();
    real widths[7];
    widths = '{0.25, 1.0, 2.0, 3.0, 5.0, 17.0, 40.0};
    set_link_state('1);
    set_enables('1);
    set_thresholds(11);
    wait_edges(12);
    for (int k = 0; k < SLICES; k++) begin
      auto_mode[k] = AUTO_RANDOM;
      valid_percent[k] = 90;
      if (k >= 4) begin
        ready_mode[k] = READY_RANDOM;
        ready_percent[k] = 70;
      end
    end
    drop_percent = 3;
    foreach (widths[i]) begin
      logic [31:0] unused;
      int response;
      wait_edges(100 + below(80));
      fork
        begin
          // an access that the reset may cut
          if (i % 2 == 1) begin
            @(negedge hclk);
            reg_access(1'b0, reg_address(REG_THRESHOLD, i), '0, unused, response);
          end
        end
        begin
          wait_edges(below(4));
          core_reset_pulse(i == 0 ? widths[i] : widths[i] * period_ns);
        end
      join
      // the first cycle after the pin rises: the core side is clearing
      reg_access(1'b0, reg_address(REG_ID, 0), '0, unused, response, 3'd2, 1'b0, 1'b1);
      @(negedge hclk);
      reg_access(1'b1, reg_address(counter_kind(i), i), random32(), unused, response);
      if (response != RESP_ERROR) begin
        fail("counter clear during the table clear after a core reset not answered ERROR");
      end
      reg_access(1'b1, reg_address(REG_THRESHOLD, 0), 7, unused, response);
      if (i % 2 == 0) begin
        for (int tries = 0; tries < 80; tries++) begin
          @(negedge hclk);
          reg_access(1'b0, reg_address(REG_ID, 0), '0, unused, response);
          if (response == RESP_OKAY) begin
            break;
          end
        end
        if (response != RESP_OKAY) begin
          fail("no OKAY after a core reset");
        end
        wait_up(200);
      end else begin
        // The first access once the reset and the table clear have ended is a
        // counter clear, after some traffic.
        reg_kind_t kind;
        kind = i == 3 ? REG_DROPPED : i == 5 ? REG_RECORDS : REG_BEATS;
        wait_up(200);
        wait_edges(30 + below(30));
        clear_counter(kind, i);
        reg_check(reg_address(kind, i));
      end
      check_settings();
      set_enables('1);
      set_thresholds(11 + i);
    end
    check_counters();
  endtask

  task automatic test_ahb_reset();
    int scenario;
    set_link_state('1);
    set_enables('1);
    set_thresholds(12);
    reg_write(reg_address(REG_AGING, 0), 32'hAAAAAA);
    wait_edges(12);
    auto_mode[0] = AUTO_RANDOM;
    auto_mode[1] = AUTO_RANDOM;
    valid_percent[0] = 50;
    valid_percent[1] = 50;
    drop_percent = 10;
    scenario = 0;
    for (int write = 1; write >= 0; write--) begin
      for (int offset = 0; offset < 10; offset++) begin
        for (int length = 1; length <= 4; length++) begin
          logic [11:0] target;
          logic [31:0] value;
          logic [31:0] unused;
          int response;
          real phase_ns;
          bit immediate;
          case (scenario % 3)
            0: target = reg_address(REG_THRESHOLD, scenario % SLICES);
            1: target = reg_address(REG_ENABLE, scenario % ENABLE_WORDS);
            default: target = reg_address(REG_AGING, 0);
          endcase
          begin
            rtd_setting setting;
            wide_t current;
            setting = model.setting(reg_kind(target), reg_index(target));
            current = setting.latest();
            value = ~current[31:0] & reg_mask(reg_kind(target));
            if (reg_kind(target) == REG_AGING) begin
              value = current[23:0] == 24'hAAAAAA ? 32'h555555 : 32'hAAAAAA;
            end
          end
          phase_ns = 0.1 + 0.15 * (scenario % 6);
          immediate = (offset + length) % 2 == 0;
          @(negedge hclk);
          fork
            reg_access(write != 0, target, value, unused, response, 3'd2, 1'b0, 1'b1);
            begin
              wait_hclk(offset);
              #(phase_ns);
              ahb_reset_fall();
              #(2.0 * length);
              hresetn = 1'b1;
            end
          join
          // an access in the first cycle after hresetn rises, or at the
          // first falling edge of hclk after it
          reg_access(1'b0, target, '0, unused, response, 3'd2, 1'b1, immediate);
          @(negedge hclk);
          ahb_monitor_resume();
          reg_check(target);
          reg_write(reg_address(REG_THRESHOLD, (scenario + 3) % SLICES), 8 + scenario % 9);
          reg_check(reg_address(REG_THRESHOLD, (scenario + 3) % SLICES));
          reg_check(reg_address(REG_ENABLE, (scenario + 1) % ENABLE_WORDS));
          scenario++;
        end
      end
    end
    // a write in the first cycle after the reset
    for (int length = 1; length <= 4; length++) begin
      logic [31:0] unused;
      int response;
      @(negedge hclk);
      #0.3;
      ahb_reset_fall();
      #(2.0 * length);
      hresetn = 1'b1;
      reg_access(1'b1, reg_address(REG_THRESHOLD, length), 20 + length, unused, response, 3'd2, 1'b1, 1'b1);
      @(negedge hclk);
      ahb_monitor_resume();
      reg_check(reg_address(REG_THRESHOLD, length));
    end
    // a counter clear in the first cycle after the reset, on a slice with traffic
    for (int length = 1; length <= 4; length++) begin
      logic [31:0] unused;
      int response;
      reg_kind_t kind;
      kind = length == 2 ? REG_RECORDS : length == 3 ? REG_DROPPED : REG_BEATS;
      wait_edges(40);
      @(negedge hclk);
      #0.3;
      ahb_reset_fall();
      #(2.0 * length);
      hresetn = 1'b1;
      reg_access(1'b1, reg_address(kind, length % 2), random32(), unused, response, 3'd2, 1'b0, 1'b1);
      @(negedge hclk);
      ahb_monitor_resume();
      if (response != RESP_OKAY) begin
        fail($sformatf("clear of %s in the first cycle after an AHB reset answered %s", kind.name(),
                       response_name(response)));
      end
      reg_check(reg_address(kind, length % 2));
    end
    for (int k = 0; k < SLICES; k++) begin
      auto_mode[k] = AUTO_NONE;
    end
    wait_drained(400);
    check_settings();
    check_counters();
    set_aging(0);
  endtask

  task automatic test_registers();
    logic [31:0] unused;
    int response;
    logic [11:0] unmapped[12];
    logic [11:0] unaligned[6];
    logic [2:0] sizes[5];

    // reset values
    check_settings();
    check_counters();

    // every RW register, every enable word
    for (int pass = 0; pass < 3; pass++) begin
      logic [31:0] pattern;
      pattern = pass == 0 ? 32'hFFFF_FFFF : pass == 1 ? 32'h0000_0000 : random32();
      reg_write(reg_address(REG_AGING, 0), pass == 2 ? pattern | 32'h0080_0000 : pattern);
      for (int k = 0; k < SLICES; k++) begin
        reg_write(reg_address(REG_THRESHOLD, k), pass == 2 ? random32() : pattern);
      end
      for (int w = 0; w < ENABLE_WORDS; w++) begin
        reg_write(reg_address(REG_ENABLE, w), pass == 2 ? random32() : pattern);
      end
      check_settings();
    end
    reg_write(reg_address(REG_AGING, 0), 0);

    // refused accesses change nothing
    unmapped = '{12'h014, 12'h00C, 12'h01C, 12'h020 + 4 * SLICES, 12'h018, 12'h040 + 4 * ENABLE_WORDS,
                 12'h07C, 12'h080 + 16 * SLICES, 12'h104, 12'h800, 12'hFFC, 12'h010};
    unaligned = '{12'h001, 12'h006, 12'h023, 12'h042, 12'h085, 12'h003};
    sizes = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd7};
    foreach (unmapped[i]) begin
      if (reg_kind(unmapped[i]) == REG_UNMAPPED) begin
        reg_access(1'b1, unmapped[i], random32(), unused, response);
        @(negedge hclk);
        reg_access(1'b0, unmapped[i], '0, unused, response);
        @(negedge hclk);
      end
    end
    foreach (unaligned[i]) begin
      reg_access(1'b1, unaligned[i], random32(), unused, response);
      @(negedge hclk);
      reg_access(1'b0, unaligned[i], '0, unused, response);
      @(negedge hclk);
    end
    foreach (sizes[i]) begin
      reg_access(1'b1, reg_address(REG_THRESHOLD, 2), 32'h15, unused, response, sizes[i]);
      @(negedge hclk);
      reg_access(1'b0, reg_address(REG_THRESHOLD, 2), '0, unused, response, sizes[i]);
      @(negedge hclk);
      reg_access(1'b1, reg_address(REG_ENABLE, 1), 32'h1234_5678, unused, response, sizes[i]);
      @(negedge hclk);
    end
    // read-only registers keep their values
    reg_access(1'b1, reg_address(REG_ID, 0), 32'h0, unused, response);
    if (response != RESP_ERROR) begin
      fail("write to ID not answered ERROR");
    end
    @(negedge hclk);
    reg_access(1'b1, reg_address(REG_REVISION, 0), 32'hFFFF_FFFF, unused, response);
    if (response != RESP_ERROR) begin
      fail("write to REVISION not answered ERROR");
    end
    @(negedge hclk);
    reg_access(1'b0, reg_address(REG_REVISION, 0), '0, unused, response);
    if (response != RESP_OKAY || unused !== REVISION_VALUE) begin
      fail($sformatf("REVISION read %h with response %s, expected %h", unused, response_name(response),
                     REVISION_VALUE));
    end
    check_settings();

    // counter writes clear, whatever their data
    for (int k = 0; k < SLICES; k++) begin
      reg_access(1'b1, reg_address(REG_BEATS, k), 32'h77, unused, response);
      @(negedge hclk);
      reg_access(1'b1, reg_address(REG_DROPPED, k), 32'h77, unused, response);
      @(negedge hclk);
    end

    // idle transfers and an unselected slave change nothing
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b00;
    haddr = reg_address(REG_THRESHOLD, 3);
    hwrite = 1'b1;
    @(negedge hclk);
    hwdata = 32'h1F;
    hsel = 1'b0;
    htrans = 2'b10;
    @(negedge hclk);
    hwdata = 32'h1E;
    hsel = 1'b1;
    htrans = 2'b00;
    hwrite = 1'b0;
    wait_hclk(2);
    check_settings();

    // threshold 0 and every threshold above LINKS
    set_link_state('1);
    set_enables('1);
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < SLICES; k++) begin
        int level;
        if (round == 0) begin
          level = k == 0 ? 0 : LINKS + k;
        end else begin
          level = 1 + ((round - 1) * SLICES + k) % LINKS;
        end
        reg_write(reg_address(REG_THRESHOLD, k), level);
      end
      wait_edges(12);
      for (int k = 0; k < SLICES; k++) begin
        for (int i = 0; i < 12; i++) begin
          push_beat(k, cell_beat(below(LINKS), below(4), random_lane()));
        end
      end
      wait_drained(400);
    end
    if (((1 << THRESH_W) - 1) - LINKS > SLICES - 1) begin
      fail("bench: thresholds above LINKS not all covered");
    end

    // enables and link state against the flags
    for (int round = 0; round < 3; round++) begin
      wide_t mask;
      for (int w = 0; w < ENABLE_WORDS; w++) begin
        mask[32 * w +: 32] = random32();
      end
      set_enables(mask);
      for (int w = 0; w < ENABLE_WORDS; w++) begin
        mask[32 * w +: 32] = random32();
      end
      set_link_state(mask | {ENABLE_WORDS{random32()}});
      set_thresholds(4 + round * 3);
      wait_edges(12);
      for (int k = 0; k < SLICES; k++) begin
        for (int i = 0; i < 16; i++) begin
          push_beat(k, cell_beat(below(LINKS), below(3), random_lane()));
        end
      end
      wait_drained(400);
    end

    // dropped beats among valid ones, and the reserved bit ignored
    for (int k = 0; k < SLICES; k++) begin
      for (int i = 0; i < 24; i++) begin
        beat_t beat;
        beat = cell_beat(i % 3 == 0 && LINKS < 32 ? LINKS + below(32 - LINKS) : below(LINKS), below(GROUPS),
                         random_lane());
        beat[FLAG_BIT] = i % 5 == 0;
        push_beat(k, beat, below(2));
      end
    end
    wait_drained(600);
    check_counters();

    // the clear counter
    for (int k = 0; k < SLICES; k++) begin
      push_cell(k, k, 2 * k);
    end
    set_aging(20);
    wait_edges(400);
    set_aging(0);
    wait_drained(3000);
    check_counters();

    // Counter writes of another size are refused and clear nothing, and a
    // word write clears only its own counter.
    for (int k = 0; k < SLICES; k++) begin
      reg_access(1'b1, reg_address(counter_kind(k), k), random32(), unused, response, sizes[k % 5]);
      if (response != RESP_ERROR) begin
        fail($sformatf("counter write with hsize %0d not answered ERROR", sizes[k % 5]));
      end
      @(negedge hclk);
      clear_counter(counter_kind(k + 1), k);
    end
    check_counters();
  endtask

  task automatic test_random();
    int resets;
    int ahb_resets;
    int stop;
    int levels[SLICES];
    set_link_state('1);
    set_enables('1);
    for (int k = 0; k < SLICES; k++) begin
      levels[k] = 6 + below(14);
      reg_write(reg_address(REG_THRESHOLD, k), levels[k]);
    end
    set_aging(20 + below(180));
    wait_edges(12);
    drop_percent = 3;
    reserved_percent = 10;
    // a few blocks a slice, so that expired blocks do not outrun the clears
    for (int k = 0; k < SLICES; k++) begin
      auto_blocks[k] = '0;
      for (int i = 0; i < 4; i++) begin
        auto_blocks[k][below(BLOCKS)] = 1'b1;
      end
      auto_mode[k] = AUTO_RANDOM;
      valid_percent[k] = 40 + below(61);
      auto_delay_max[k] = below(3);
      withdraw_percent[k] = below(2) * 5;
    end
    resets = 0;
    ahb_resets = 0;
    stop = edge_count + 5500;
    fork
      begin
        // record side
        while (edge_count < stop) begin
          for (int k = 0; k < SLICES; k++) begin
            case (below(5))
              0: ready_mode[k] = READY_STALL;
              1, 2: begin
                ready_mode[k] = READY_RANDOM;
                ready_percent[k] = 50 + below(50);
              end
              default: ready_mode[k] = READY_ALWAYS;
            endcase
          end
          wait_edges(100 + below(300));
        end
      end
      begin
        while (edge_count < stop) begin
          logic [31:0] unused;
          int pick;
          pick = below(100);
          if (pick < 30) begin
            wide_t state;
            state = link_state;
            for (int i = 0; i < 1 + below(3); i++) begin
              state[below(CHIP_LINKS)] ^= 1'b1;
            end
            set_link_state(state);
          end else if (pick < 45) begin
            reg_write(reg_address(REG_THRESHOLD, below(SLICES)), below(1 << THRESH_W));
          end else if (pick < 55) begin
            reg_write(reg_address(REG_ENABLE, below(ENABLE_WORDS)), random32() | random32());
          end else if (pick < 64) begin
            reg_read(12'h080 + 4 * below(4 * SLICES), unused);
          end else if (pick < 70) begin
            int counter;
            counter = below(4 * SLICES);
            reg_write(12'h080 + 12'(4 * counter), random32());
            reg_read(12'h080 + 12'(4 * counter), unused);
          end else if (pick < 80) begin
            check_settings();
          end else if (pick < 85) begin
            set_aging(0);
            wait_edges(below(40));
            set_aging(20 + below(180));
          end else if (pick < 88 && resets < 2) begin
            resets++;
            core_reset_pulse(below(2) == 0 ? 0.25 : real'(1 + below(20)) * period_ns);
            wait_up(300);
            set_enables('1);
            for (int k = 0; k < SLICES; k++) begin
              reg_write(reg_address(REG_THRESHOLD, k), levels[k]);
            end
            set_aging(20 + below(180));
          end else if (pick < 92 && ahb_resets < 2) begin
            int response;
            logic [11:0] target;
            ahb_resets++;
            target = reg_address(REG_THRESHOLD, below(SLICES));
            @(negedge hclk);
            fork
              reg_access(1'b1, target, below(1 << THRESH_W), unused, response, 3'd2, 1'b0, 1'b1);
              begin
                wait_hclk(below(8));
                #(0.1 + 0.1 * below(9));
                ahb_reset_fall();
                #(2.0 * (1 + below(4)));
                hresetn = 1'b1;
              end
            join
            reg_access(1'b0, target, '0, unused, response, 3'd2, 1'b1, 1'b1);
            @(negedge hclk);
            ahb_monitor_resume();
            reg_check(target);
          end
          wait_edges(5 + below(80));
        end
      end
    join
    for (int k = 0; k < SLICES; k++) begin
      auto_mode[k] = AUTO_NONE;
      ready_mode[k] = READY_ALWAYS;
    end
    set_aging(0);
    wait_drained(4000);
    check_settings();
    check_counters();
  endtask

  // main sequence

  // random numbers as drawn for a seed and the test's name
  function automatic void seed_random(int seed);
    longint unsigned mix;
    mix = 64'(seed) * 64'hD1B5_4A32_D192_ED03;
    for (int i = 0; i < test_name.len(); i++) begin
      mix = mix ^ (64'(test_name.getc(i)) << (8 * (i % 8)));
    end
    rtd_tb_random::restart(mix);
  endfunction

  int watchdog_ns = 20000;
  int aging_period_arg = 40;

  initial begin
    #1.0;
    #(watchdog_ns - 1.0);
    fail($sformatf("watchdog: %s still running after %0d ns", test_name, watchdog_ns));
    finish_bench();
  end

  initial begin
    int seed;
    int rounds;
    model = new();
    traffic_defaults();
    clear_slices(0);
    for (int k = 0; k < SLICES; k++) begin
      main_last_accept[k] = 0;
      chain_count[k] = 0;
      chain_queued[k] = -1;
      chain_ahead[k] = 0;
      chain_late[k] = 0;
      for (int c = 0; c < CHAINS; c++) begin
        chain_link[k][c] = 0;
        chain_block[k][c] = 0;
        chain_shift[k][c] = 0;
        chain_before[k][c] = -1;
        chain_last[k][c] = -1;
        chain_armed[k][c] = 1'b0;
      end
      last_accept[k] = -10;
      last_valid_accept[k] = -10;
      rec_ready_low[k] = 0;
      offering[k] = 1'b0;
      records_done[k] = 0;
      clear_records[k] = 0;
      unused_holes[k] = 0;
      holes_exact[k] = 0;
      offer_main[k] = 1'b0;
      offer_beat[k] = '0;
      skip_slot[k] = 1'b0;
      skipped[k].delete();
      ready_now[k] = 1'b0;
      open_clear[k] = 1'b0;
      open_beat[k] = 0;
      open_first[k] = '0;
      open_earliest[k] = 0;
      open_known[k] = 0;
      open_accepted[k] = 0;
      open_last_of_sequence[k] = 1'b0;
      open_arrival_exact[k] = -1;
      seq_link[k] = 0;
      seq_block[k] = 0;
      seq_index[k] = 0;
      seq_m_lo[k] = 0;
      seq_m_hi[k] = 0;
      seq_exact[k] = 1'b0;
      for (int i = 0; i < HISTORY; i++) begin
        ready_history[k][i] = 1'b0;
        credit_history[k][i] = 0;
        accept_history[k][i] = 1'b0;
        up_history[k][i] = 1'b0;
        exact_history[k][i] = 1'b0;
      end
      for (int i = 0; i < MARKS; i++) begin
        accept_mark[k][i] = -1;
      end
      possible_count[k][0] = 0;
      certain_count[k][0] = 0;
      timer_estimate[k][0] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      hole_distance[i] = 0;
    end
    link_state_next = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 1;
    end
    rtd_tb_report::test = test_name;
    seed_random(seed);
    watchdog_ns = test_name == "random" ? 30000 * rounds : test_name == "ahb_reset" ? 30000
                  : test_name == "second_entry" ? 30000 : 20000;
    void'($value$plusargs("aging_period=%d", aging_period_arg));
    if (test_name == "aging_exact") begin
      watchdog_ns += 16 * aging_period_arg;
    end
    rtd_tb_report::test = test_name;
    $display("bench: test %s, seed %0d, core clock %0.3f ns", test_name, seed, period_ns);
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "hole_race": test_hole_race();
      "second_entry": test_second_entry();
      "burst_group": test_burst_group();
      "aging_race": test_aging_race();
      "aging_silent": test_aging_silent();
      "aging_exact": test_aging_exact();
      "counters": test_counters();
      "links": test_links();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "registers": test_registers();
      "random": begin
        // +rounds=N runs the test again with each of the next seeds
        for (int round = 0; round < rounds; round++) begin
          if (round > 0) begin
            $display("bench: round %0d, seed %0d", round + 1, seed + round);
            seed_random(seed + round);
          end
          test_random();
        end
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    final_checks();
    finish_bench();
  end

endmodule
