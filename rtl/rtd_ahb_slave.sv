// AHB-Lite slave in the hclk domain. Every access is held in registers without
// reset and passed to the core side by a four-phase request and acknowledge,
// and the bus waits with HREADYOUT low until the acknowledge comes back. We
// raise a request only while the synchronized acknowledge is low and, after an
// AHB reset, only once the settle count has let any acknowledge from before the
// reset pass, so an old acknowledge is never taken for a new request.
module rtd_ahb_slave
  import rtd_pkg::*;
  import rtd_map_pkg::*;
(
  input  logic                hclk,
  input  logic                rst_n,
  input  logic                clear_n,
  input  logic                scan_en,

  // AHB-Lite
  input  logic                hsel,
  input  logic [11:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic [31:0]         hwdata,
  input  logic                hready,
  output logic                hreadyout,
  output logic [31:0]         hrdata,
  output logic                hresp,

  // handshake with the core side
  output logic                request,
  output logic [INDEX_W-1:0]  held_index,
  output logic                held_write,
  output logic [31:0]         held_data,
  input  logic                acknowledge,
  input  logic [31:0]         read_data,
  input  logic                running
);

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] WORD_SIZE = 3'd2;

  // The core side may acknowledge a request cut short by our reset until about
  // five core cycles after it fell, and that acknowledge needs up to three more
  // hclk edges to pass our synchronizer. Two reset edges and five settle
  // cycles (14 ns) cover this at the functional clock periods.
  localparam logic [2:0] SETTLE_CYCLES = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    CAPTURED,
    WAITING,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;

  // address decode
  logic               address_phase;
  logic [INDEX_W-1:0] index;
  logic               in_range;
  logic               writable;
  logic               mapped;
  logic               refused;

  assign address_phase = hsel & hready & ((htrans == NONSEQ) | (htrans == SEQ));
  assign index = haddr[INDEX_W+1:2];
  assign in_range = (haddr[11:INDEX_W+2] == '0) & (haddr[1:0] == 2'b00);
  assign writable = (index == AGING_INDEX)
                  | ((index >= THRESHOLD_INDEX) & (index < THRESHOLD_INDEX + INDEX_W'(SLICES)))
                  | ((index >= ENABLE_INDEX) & (index < ENABLE_INDEX + INDEX_W'(ENABLE_WORDS)))
                  | (index >= COUNTER_INDEX);
  assign mapped = writable | (index == ID_INDEX) | (index == REVISION_INDEX);
  assign refused = (hsize != WORD_SIZE) | ~in_range | ~mapped | (hwrite & ~writable);

  // address phase
  // These registers load on every address phase, also while our reset is still
  // being released, so an access made in the first cycle after hresetn rises
  // is held rather than lost.
  logic [INDEX_W-1:0] phase_index;
  logic               phase_write;
  logic               phase_refused;

  rtd_hold_register #(
    .WIDTH (INDEX_W + 2)
  ) u_phase (
    .clk     (hclk),
    .scan_en (scan_en),
    .load    (address_phase),
    .data    ({refused, hwrite, index}),
    .value   ({phase_refused, phase_write, phase_index})
  );

  // core side status
  logic ack_synced;
  logic running_synced;

  rtd_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk      (hclk),
    .async_in ({acknowledge, running}),
    .sync_out ({ack_synced, running_synced})
  );

  // settle count
  logic [2:0] settle_left;
  logic       settled;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      settle_left <= SETTLE_CYCLES;
    end else if (!settled) begin
      settle_left <= settle_left - 3'd1;
    end
  end

  assign settled = settle_left == 3'd0;

  // transfer
  logic [1:0] early;
  logic start;
  logic finish;

  assign start = (state == CAPTURED) & ~phase_refused & running_synced & settled & ~ack_synced;
  assign finish = (state == WAITING) & ack_synced;

  // early marks an access captured during this reset. One that was waiting
  // when the reset came belongs to a master that has been reset too, so it is
  // dropped. A capture is kept for at most two more reset edges, which covers
  // the synchronizer's release and one cycle of metastability. A longer hold
  // would let a captured state from power-up survive a reset of any length and
  // be served as an access after it.
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      request <= 1'b0;
      hresp <= 1'b0;
      if (address_phase) begin
        state <= CAPTURED;
        hreadyout <= 1'b0;
        early <= 2'b11;
      end else if (early != 2'b00 && state == CAPTURED) begin
        state <= CAPTURED;
        hreadyout <= 1'b0;
        early <= {early[0], 1'b0};
      end else begin
        state <= IDLE;
        hreadyout <= 1'b1;
        early <= 2'b00;
      end
    end else begin
      early <= 2'b00;
      case (state)
        IDLE, ERROR_SECOND: begin
          hresp <= 1'b0;
          if (address_phase) begin
            state <= CAPTURED;
            hreadyout <= 1'b0;
          end else begin
            state <= IDLE;
            hreadyout <= 1'b1;
          end
        end
        CAPTURED: begin
          if (phase_refused || !running_synced) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (start) begin
            state <= WAITING;
            request <= 1'b1;
          end
        end
        WAITING: begin
          if (finish) begin
            state <= IDLE;
            request <= 1'b0;
            hreadyout <= 1'b1;
          end else if (!running_synced) begin
            state <= ERROR_FIRST;
            request <= 1'b0;
            hresp <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          hreadyout <= 1'b1;
        end
        default: begin
          state <= IDLE;
          hreadyout <= 1'b1;
          hresp <= 1'b0;
        end
      endcase
    end
    // A clock that starts during a reset gives one edge from the power-up state
    // before the reset register is cleared, so the request also drops with the
    // synchronizer's cleared stage.
    if (!clear_n) begin
      request <= 1'b0;
    end
  end

  // held access
  rtd_hold_register #(
    .WIDTH (INDEX_W + 33)
  ) u_held (
    .clk     (hclk),
    .scan_en (scan_en),
    .load    (start),
    .data    ({phase_write, phase_index, hwdata}),
    .value   ({held_write, held_index, held_data})
  );

  // read data
  rtd_hold_register #(
    .WIDTH (32)
  ) u_read (
    .clk     (hclk),
    .scan_en (scan_en),
    .load    (finish & ~held_write),
    .data    (read_data),
    .value   (hrdata)
  );

endmodule
