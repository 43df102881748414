// Record beats of one slice wait here for the forwarding engine. The output
// register is the first of the FIFO_BEATS places and takes an arriving beat at
// once when the store behind it is empty. The store is a ring of gated entry
// registers with one-hot pointers, read through an AND-OR tree.
module rtd_record_fifo
  import rtd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [BEAT_W-1:0] in_data,

  output logic              out_valid,
  input  logic              out_ready,
  output logic [BEAT_W-1:0] out_data
);

  localparam int STORE = FIFO_BEATS - 1;
  localparam int COUNT_W = $clog2(STORE + 1);

  logic               pop;
  logic               out_free;
  logic               store_empty;
  logic               push;
  logic               pull;
  logic               load_out;
  logic [COUNT_W-1:0] stored;
  logic [STORE-1:0]   write_slot;
  logic [STORE-1:0]   read_slot;
  logic [BEAT_W-1:0]  entry [STORE];
  logic [BEAT_W-1:0]  head;
  logic [BEAT_W-1:0]  next_out;

  assign pop = out_valid & out_ready;
  assign out_free = ~out_valid | pop;
  assign store_empty = stored == '0;
  assign pull = out_free & ~store_empty;
  assign push = in_valid & ~(out_free & store_empty);
  assign load_out = pull | (out_free & in_valid);

  // entries
  // An arriving beat is written at write_slot even when it falls through,
  // which is harmless because that slot is free, and keeps out_ready out of the
  // entry gates.
  for (genvar i = 0; i < STORE; i++) begin : g_entry
    rtd_hold_register #(
      .WIDTH (BEAT_W)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (in_valid & write_slot[i]),
      .data    (in_data),
      .value   (entry[i])
    );
  end

  // head of the store
  always_comb begin
    head = '0;
    for (int i = 0; i < STORE; i++) begin
      head = head | (entry[i] & {BEAT_W{read_slot[i]}});
    end
  end

  assign next_out = store_empty ? in_data : head;

  // output register
  rtd_hold_register #(
    .WIDTH (BEAT_W)
  ) u_out (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load_out),
    .data    (next_out),
    .value   (out_data)
  );

  // pointers and fill
  logic write_clk;
  logic read_clk;

  rtd_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (push),
    .in_reset  (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  rtd_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (pull),
    .in_reset  (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_slot <= STORE'(1);
    end else begin
      write_slot <= {write_slot[STORE-2:0], write_slot[STORE-1]};
    end
  end

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_slot <= STORE'(1);
    end else begin
      read_slot <= {read_slot[STORE-2:0], read_slot[STORE-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
      out_valid <= 1'b0;
    end else begin
      stored <= stored + COUNT_W'(push) - COUNT_W'(pull);
      out_valid <= (out_valid & ~pop) | load_out;
    end
  end

  // assertions wait for a full reset
  logic checks_on;

  rtd_check_enable u_check_enable (
    .clk      (clk),
    .in_reset (~rst_n),
    .enabled  (checks_on)
  );

  // overflow check
  no_overflow: assert property (@(posedge clk) disable iff (checks_on !== 1'b1)
    push && !pull |-> stored < COUNT_W'(STORE));

endmodule
