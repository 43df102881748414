// Configuration registers and counters, in the core clock domain. We act on a
// request edge from the AHB slave once it has passed our synchronizer, copy the
// slave's held access into our own registers, and write or read in the next
// cycle, when the acknowledge is raised. A request that arrives while the table
// is being cleared after a core reset is never acknowledged, and the slave
// answers it with ERROR because it sees running low.
module rtd_regs
  import rtd_pkg::*;
  import rtd_map_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // handshake with the AHB slave
  input  logic                  request,
  input  logic [INDEX_W-1:0]    held_index,
  input  logic                  held_write,
  input  logic [31:0]           held_data,
  output logic                  acknowledge,
  output logic [31:0]           read_data,
  output logic                  running,

  // configuration
  output logic                  aging_off,
  output logic [PERIOD_W-1:0]   aging_last,
  output logic [THRESH_W-1:0]   threshold [SLICES],
  output logic [CHIP_LINKS-1:0] link_enable,

  // counter events
  input  logic [SLICES-1:0]     beat_event,
  input  logic [SLICES-1:0]     record_event,
  input  logic [SLICES-1:0]     clear_event,
  input  logic [SLICES-1:0]     drop_event
);

  // table clear window
  localparam int CLEAR_W = $clog2(GROUPS);

  logic [CLEAR_W-1:0] clear_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_left <= CLEAR_W'(GROUPS - 1);
      running <= 1'b0;
    end else if (!running) begin
      clear_left <= clear_left - 1'b1;
      running <= clear_left == '0;
    end
  end

  // request edge
  logic request_synced;
  logic request_seen;
  logic start;
  logic serving;

  rtd_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_synced)
  );

  // request_seen comes out of reset set, so that a request still high from
  // before our reset is not taken as new.
  assign start = request_synced & ~request_seen & running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b1;
      serving <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_synced;
      serving <= start;
      acknowledge <= request_synced & (acknowledge | serving);
    end
  end

  // access copy
  logic [INDEX_W-1:0] access_index;
  logic               access_write;
  logic [31:0]        access_data;
  logic               write_strobe;

  rtd_hold_register #(
    .WIDTH (INDEX_W + 33)
  ) u_access (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (start),
    .data    ({held_write, held_index, held_data}),
    .value   ({access_write, access_index, access_data})
  );

  assign write_strobe = serving & access_write;

  // aging period
  logic                aging_clk;
  logic [PERIOD_W-1:0] aging_period;

  rtd_clock_gate u_aging_gate (
    .clk       (clk),
    .enable    (write_strobe & (access_index == AGING_INDEX)),
    .in_reset  (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (aging_clk)
  );

  always_ff @(posedge aging_clk) begin
    if (!rst_n) begin
      aging_period <= '0;
    end else begin
      aging_period <= access_data[PERIOD_W-1:0];
    end
  end

  // The timers get the period already decoded, to keep their compare short.
  always_ff @(posedge clk) begin
    aging_off <= aging_period == '0;
    aging_last <= aging_period - 1'b1;
  end

  // thresholds
  for (genvar k = 0; k < SLICES; k++) begin : g_threshold
    logic                threshold_clk;
    logic [THRESH_W-1:0] value;

    rtd_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_strobe & (access_index == THRESHOLD_INDEX + INDEX_W'(k))),
      .in_reset  (~rst_n),
      .scan_en   (scan_en),
      .gated_clk (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      if (!rst_n) begin
        value <= THRESH_W'(1);
      end else begin
        value <= access_data[THRESH_W-1:0];
      end
    end

    assign threshold[k] = value;
  end

  // link enables
  logic [31:0] enable_word [ENABLE_WORDS];

  for (genvar w = 0; w < ENABLE_WORDS; w++) begin : g_enable
    logic        enable_clk;
    logic [31:0] value;

    rtd_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_strobe & (access_index == ENABLE_INDEX + INDEX_W'(w))),
      .in_reset  (~rst_n),
      .scan_en   (scan_en),
      .gated_clk (enable_clk)
    );

    always_ff @(posedge enable_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= access_data;
      end
    end

    assign enable_word[w] = value;
    assign link_enable[32*w +: 32] = value;
  end

  // counters
  logic [COUNTERS-1:0] counter_event;
  logic [31:0]         count [COUNTERS];

  for (genvar k = 0; k < SLICES; k++) begin : g_events
    assign counter_event[4*k + BEATS_KIND] = beat_event[k];
    assign counter_event[4*k + RECORDS_KIND] = record_event[k];
    assign counter_event[4*k + CLEARS_KIND] = clear_event[k];
    assign counter_event[4*k + DROPPED_KIND] = drop_event[k];
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    rtd_counter u_counter (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .event_in (counter_event[i]),
      .clear    (write_strobe & (access_index == COUNTER_INDEX + INDEX_W'(i))),
      .count    (count[i])
    );
  end

  // read
  // The slave has already refused unmapped indices, so the gaps here read 0.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (access_index == ID_INDEX) begin
      read_value = ID_VALUE;
    end
    if (access_index == AGING_INDEX) begin
      read_value = 32'(aging_period);
    end
    if (access_index == REVISION_INDEX) begin
      read_value = REVISION_VALUE;
    end
    for (int k = 0; k < SLICES; k++) begin
      if (access_index == THRESHOLD_INDEX + INDEX_W'(k)) begin
        read_value = 32'(threshold[k]);
      end
    end
    for (int w = 0; w < ENABLE_WORDS; w++) begin
      if (access_index == ENABLE_INDEX + INDEX_W'(w)) begin
        read_value = enable_word[w];
      end
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (access_index == COUNTER_INDEX + INDEX_W'(i)) begin
        read_value = count[i];
      end
    end
  end

  rtd_hold_register #(
    .WIDTH (32)
  ) u_read (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (serving & ~access_write),
    .data    (read_value),
    .value   (read_data)
  );

endmodule
