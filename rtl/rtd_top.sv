// Trapani-RTD subsystem: the spine and eight slices. Every beat crosses the
// north band, an input station, the slice, an output station and the south
// band, one register each, so every slice has the same latency. Each slice's
// part of the spine is built in g_spine, and the slices are named u_slice_0 to
// u_slice_7 as the floorplan places them.
module rtd_top
  import rtd_pkg::*;
  import rtd_map_pkg::*;
(
  // clock and reset
  input  logic                     core_clk,
  input  logic                     core_rst_n,

  // cells
  input  logic [SLICES-1:0]        cell_valid,
  output logic [SLICES-1:0]        cell_ready,
  input  logic [SLICES*BEAT_W-1:0] cell_data,

  // records
  output logic [SLICES-1:0]        rec_valid,
  input  logic [SLICES-1:0]        rec_ready,
  output logic [SLICES*BEAT_W-1:0] rec_data,

  // link state
  input  logic [CHIP_LINKS-1:0]    link_state,

  // AHB-Lite
  input  logic                     hclk,
  input  logic                     hresetn,
  input  logic                     hsel,
  input  logic [11:0]              haddr,
  input  logic [1:0]               htrans,
  input  logic                     hwrite,
  input  logic [2:0]               hsize,
  input  logic [31:0]              hwdata,
  input  logic                     hready,
  output logic                     hreadyout,
  output logic [31:0]              hrdata,
  output logic                     hresp,

  // scan
  input  logic                     scan_en,
  input  logic [TOP_CHAINS-1:0]    scan_in,
  output logic [TOP_CHAINS-1:0]    scan_out
);

  // resets
  // Every core register, in the spine and in the slices, takes its reset from
  // the second register after the synchronizer's output register, so all enter
  // and leave reset on the same edge.
  logic core_reset_synced_n;
  logic ahb_clear_n;
  logic ahb_rst_n;
  logic regs_rst_n;

  rtd_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .pin_rst_n (core_rst_n),
    .clear_n   (),
    .rst_n     (core_reset_synced_n)
  );

  // The slave's registers are the first stage after this synchronizer, so it has one
  // clearing stage fewer and releases on the same edge as the core side's pipelines.
  rtd_reset_sync #(
    .STAGES (2)
  ) u_ahb_reset_sync (
    .clk       (hclk),
    .pin_rst_n (hresetn),
    .clear_n   (ahb_clear_n),
    .rst_n     (ahb_rst_n)
  );

  rtd_pipe #(
    .DEPTH (2)
  ) u_regs_reset (
    .clk      (core_clk),
    .data_in  (core_reset_synced_n),
    .data_out (regs_rst_n)
  );

  // registers
  logic                  request;
  logic [INDEX_W-1:0]     held_index;
  logic                  held_write;
  logic [31:0]           held_data;
  logic                  acknowledge;
  logic [31:0]           read_data;
  logic                  running;
  logic                  aging_off;
  logic [PERIOD_W-1:0]   aging_last;
  logic [THRESH_W-1:0]   threshold_config [SLICES];
  logic [CHIP_LINKS-1:0] link_enable;
  logic [SLICES-1:0]     beat_event;
  logic [SLICES-1:0]     drop_event;
  logic [SLICES-1:0]     record_event;
  logic [SLICES-1:0]     clear_event;

  rtd_ahb_slave u_ahb (
    .hclk        (hclk),
    .rst_n       (ahb_rst_n),
    .clear_n     (ahb_clear_n),
    .scan_en     (scan_en),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .request     (request),
    .held_index   (held_index),
    .held_write  (held_write),
    .held_data   (held_data),
    .acknowledge (acknowledge),
    .read_data   (read_data),
    .running     (running)
  );

  rtd_regs u_regs (
    .clk          (core_clk),
    .rst_n        (regs_rst_n),
    .scan_en      (scan_en),
    .request      (request),
    .held_index    (held_index),
    .held_write   (held_write),
    .held_data    (held_data),
    .acknowledge  (acknowledge),
    .read_data    (read_data),
    .running      (running),
    .aging_off    (aging_off),
    .aging_last   (aging_last),
    .threshold    (threshold_config),
    .link_enable  (link_enable),
    .beat_event   (beat_event),
    .record_event (record_event),
    .clear_event  (clear_event),
    .drop_event   (drop_event)
  );

  // slice ports
  logic                slice_rst_n [SLICES];
  logic                in_valid [SLICES];
  logic [BEAT_W-1:0]   in_data [SLICES];
  logic                in_credit [SLICES];
  logic                in_pause [SLICES];
  logic [ENTRY_W-1:0]  in_entry [SLICES];
  logic                out_valid [SLICES];
  logic [BEAT_W-1:0]   out_data [SLICES];
  logic                out_credit [SLICES];
  logic [LINKS-1:0]    link_usable [SLICES];
  logic [THRESH_W-1:0] threshold [SLICES];
  logic                aging_tick [SLICES];

  // spine of each slice
  for (genvar k = 0; k < SLICES; k++) begin : g_spine
    logic                north_rst_n;
    logic                south_rst_n;
    logic                port_valid;
    logic [BEAT_W-1:0]   port_data;
    logic                tick;
    logic [THRESH_W-1:0] north_threshold;
    logic [LINKS-1:0]    north_usable;
    logic                north_credit;
    logic                north_pause;
    logic [ENTRY_W-1:0]  north_entry;
    logic                south_valid;
    logic [BEAT_W-1:0]   south_data;
    logic                south_credit;
    logic                south_record;
    logic                south_clear;

    rtd_pipe #(
      .DEPTH (2)
    ) u_north_reset (
      .clk      (core_clk),
      .data_in  (core_reset_synced_n),
      .data_out (north_rst_n)
    );

    rtd_pipe #(
      .DEPTH (2)
    ) u_south_reset (
      .clk      (core_clk),
      .data_in  (core_reset_synced_n),
      .data_out (south_rst_n)
    );

    rtd_north_port u_north (
      .clk           (core_clk),
      .rst_n         (north_rst_n),
      .scan_en       (scan_en),
      .cell_valid    (cell_valid[k]),
      .cell_ready    (cell_ready[k]),
      .cell_data     (cell_data[BEAT_W*k +: BEAT_W]),
      .port_valid    (port_valid),
      .port_data     (port_data),
      .tick          (tick),
      .threshold_in  (threshold_config[k]),
      .threshold_out (north_threshold),
      .credit_in     (north_credit),
      .pause_in      (north_pause),
      .entry_in      (north_entry),
      .aging_off     (aging_off),
      .aging_last    (aging_last),
      .drop_event    (drop_event[k])
    );

    assign beat_event[k] = port_valid;

    rtd_link_mask u_link_mask (
      .clk         (core_clk),
      .link_state  (link_state[LINKS*k +: LINKS]),
      .link_enable (link_enable[LINKS*k +: LINKS]),
      .link_usable (north_usable)
    );

    rtd_in_station u_in_station (
      .clk          (core_clk),
      .port_valid   (port_valid),
      .port_data    (port_data),
      .usable_in    (north_usable),
      .threshold_in (north_threshold),
      .tick_in      (tick),
      .reset_in_n   (core_reset_synced_n),
      .in_valid     (in_valid[k]),
      .in_data      (in_data[k]),
      .link_usable  (link_usable[k]),
      .threshold    (threshold[k]),
      .aging_tick   (aging_tick[k]),
      .slice_rst_n  (slice_rst_n[k]),
      .slice_credit (in_credit[k]),
      .slice_pause  (in_pause[k]),
      .slice_entry  (in_entry[k]),
      .credit_out   (north_credit),
      .pause_out    (north_pause),
      .entry_out    (north_entry)
    );

    rtd_out_station u_out_station (
      .clk         (core_clk),
      .slice_valid (out_valid[k]),
      .slice_data  (out_data[k]),
      .out_valid   (south_valid),
      .out_data    (south_data),
      .credit_in   (south_credit),
      .out_credit  (out_credit[k])
    );

    rtd_south_port u_south (
      .clk          (core_clk),
      .rst_n        (south_rst_n),
      .scan_en      (scan_en),
      .in_valid     (south_valid),
      .in_data      (south_data),
      .credit       (south_credit),
      .rec_valid    (rec_valid[k]),
      .rec_ready    (rec_ready[k]),
      .rec_data     (rec_data[BEAT_W*k +: BEAT_W]),
      .record_event (south_record),
      .clear_event  (south_clear)
    );

    // The record and clear counters are in the north band with the others, so
    // their events pass two registers on the way up the spine.
    rtd_pipe #(
      .WIDTH (2),
      .DEPTH (2)
    ) u_event_pipe (
      .clk      (core_clk),
      .data_in  ({south_record, south_clear}),
      .data_out ({record_event[k], clear_event[k]})
    );
  end

  // slices
  rtd_slice u_slice_0 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_rst_n[0]),
    .in_valid    (in_valid[0]),
    .in_data     (in_data[0]),
    .in_credit   (in_credit[0]),
    .in_pause    (in_pause[0]),
    .in_entry    (in_entry[0]),
    .out_valid   (out_valid[0]),
    .out_data    (out_data[0]),
    .out_credit  (out_credit[0]),
    .link_usable (link_usable[0]),
    .threshold   (threshold[0]),
    .aging_tick  (aging_tick[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  rtd_slice u_slice_1 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_rst_n[1]),
    .in_valid    (in_valid[1]),
    .in_data     (in_data[1]),
    .in_credit   (in_credit[1]),
    .in_pause    (in_pause[1]),
    .in_entry    (in_entry[1]),
    .out_valid   (out_valid[1]),
    .out_data    (out_data[1]),
    .out_credit  (out_credit[1]),
    .link_usable (link_usable[1]),
    .threshold   (threshold[1]),
    .aging_tick  (aging_tick[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  rtd_slice u_slice_2 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_rst_n[2]),
    .in_valid    (in_valid[2]),
    .in_data     (in_data[2]),
    .in_credit   (in_credit[2]),
    .in_pause    (in_pause[2]),
    .in_entry    (in_entry[2]),
    .out_valid   (out_valid[2]),
    .out_data    (out_data[2]),
    .out_credit  (out_credit[2]),
    .link_usable (link_usable[2]),
    .threshold   (threshold[2]),
    .aging_tick  (aging_tick[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  rtd_slice u_slice_3 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_rst_n[3]),
    .in_valid    (in_valid[3]),
    .in_data     (in_data[3]),
    .in_credit   (in_credit[3]),
    .in_pause    (in_pause[3]),
    .in_entry    (in_entry[3]),
    .out_valid   (out_valid[3]),
    .out_data    (out_data[3]),
    .out_credit  (out_credit[3]),
    .link_usable (link_usable[3]),
    .threshold   (threshold[3]),
    .aging_tick  (aging_tick[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  rtd_slice u_slice_4 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_rst_n[4]),
    .in_valid    (in_valid[4]),
    .in_data     (in_data[4]),
    .in_credit   (in_credit[4]),
    .in_pause    (in_pause[4]),
    .in_entry    (in_entry[4]),
    .out_valid   (out_valid[4]),
    .out_data    (out_data[4]),
    .out_credit  (out_credit[4]),
    .link_usable (link_usable[4]),
    .threshold   (threshold[4]),
    .aging_tick  (aging_tick[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8])
  );

  rtd_slice u_slice_5 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_rst_n[5]),
    .in_valid    (in_valid[5]),
    .in_data     (in_data[5]),
    .in_credit   (in_credit[5]),
    .in_pause    (in_pause[5]),
    .in_entry    (in_entry[5]),
    .out_valid   (out_valid[5]),
    .out_data    (out_data[5]),
    .out_credit  (out_credit[5]),
    .link_usable (link_usable[5]),
    .threshold   (threshold[5]),
    .aging_tick  (aging_tick[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10])
  );

  rtd_slice u_slice_6 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_rst_n[6]),
    .in_valid    (in_valid[6]),
    .in_data     (in_data[6]),
    .in_credit   (in_credit[6]),
    .in_pause    (in_pause[6]),
    .in_entry    (in_entry[6]),
    .out_valid   (out_valid[6]),
    .out_data    (out_data[6]),
    .out_credit  (out_credit[6]),
    .link_usable (link_usable[6]),
    .threshold   (threshold[6]),
    .aging_tick  (aging_tick[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13:12]),
    .scan_out    (scan_out[13:12])
  );

  rtd_slice u_slice_7 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_rst_n[7]),
    .in_valid    (in_valid[7]),
    .in_data     (in_data[7]),
    .in_credit   (in_credit[7]),
    .in_pause    (in_pause[7]),
    .in_entry    (in_entry[7]),
    .out_valid   (out_valid[7]),
    .out_data    (out_data[7]),
    .out_credit  (out_credit[7]),
    .link_usable (link_usable[7]),
    .threshold   (threshold[7]),
    .aging_tick  (aging_tick[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:14]),
    .scan_out    (scan_out[15:14])
  );

  // The spine's own chains are stitched in layout.
  assign scan_out[TOP_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

endmodule
