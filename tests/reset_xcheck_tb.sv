`timescale 1ns/1ps
// Four-state reset bench: the control outputs must be known once each reset has acted
module reset_xcheck_tb;

  import rtd_pkg::*;

  localparam real CORE_NS = 0.941;
  localparam real AHB_NS = 2.0;

  // A reset has acted once the logic has seen the three reset edges that the
  // synchronizers guarantee. The core logic sees its reset three edges after
  // the pin falls, through the north band, station and slice port registers,
  // and the AHB slave sees its own at once.
  localparam int CORE_ENTER = 6;
  localparam int AHB_ENTER = 3;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'bx;
  logic hresetn = 1'bx;

  logic [SLICES-1:0] cell_ready;
  logic [SLICES-1:0] rec_valid;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic [TOP_CHAINS-1:0] scan_out;
  logic [SLICES*BEAT_W-1:0] rec_data;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;

  assign hready = hreadyout;

  rtd_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cell_valid ('0),
    .cell_ready (cell_ready),
    .cell_data  ('0),
    .rec_valid  (rec_valid),
    .rec_ready  ('1),
    .rec_data   (rec_data),
    .link_state ('0),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (3'd2),
    .hwdata     ('0),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // The slices' own control outputs, gathered by instance name so that the
  // same bench reads the RTL and the netlists.
  wire [SLICES-1:0] in_credit = {dut.u_slice_7.in_credit, dut.u_slice_6.in_credit, dut.u_slice_5.in_credit,
                                 dut.u_slice_4.in_credit, dut.u_slice_3.in_credit, dut.u_slice_2.in_credit,
                                 dut.u_slice_1.in_credit, dut.u_slice_0.in_credit};
  wire [SLICES-1:0] in_pause = {dut.u_slice_7.in_pause, dut.u_slice_6.in_pause, dut.u_slice_5.in_pause,
                                dut.u_slice_4.in_pause, dut.u_slice_3.in_pause, dut.u_slice_2.in_pause,
                                dut.u_slice_1.in_pause, dut.u_slice_0.in_pause};
  wire [SLICES-1:0] out_valid = {dut.u_slice_7.out_valid, dut.u_slice_6.out_valid, dut.u_slice_5.out_valid,
                                 dut.u_slice_4.out_valid, dut.u_slice_3.out_valid, dut.u_slice_2.out_valid,
                                 dut.u_slice_1.out_valid, dut.u_slice_0.out_valid};

  // clocks
  // The AHB clock starts at an odd phase, so its edges fall all over the core period.
  always #(CORE_NS / 2) core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #(AHB_NS / 2) hclk = ~hclk;
  end

  // checks
  int core_edges = -1;
  int ahb_edges = -1;
  int samples = 0;
  int unknown = 0;

  always @(posedge core_clk) begin
    if (core_edges >= 0) begin
      core_edges++;
    end
  end

  always @(posedge hclk) begin
    if (ahb_edges >= 0) begin
      ahb_edges++;
    end
  end

  int unknown_of [string];

  task automatic report_unknown(string name, logic [SLICES-1:0] value);
    unknown++;
    if (!unknown_of.exists(name)) begin
      unknown_of[name] = 0;
      $display("XCHECK first unknown %s = %b at %0.3f ns", name, value, $realtime);
    end
    unknown_of[name]++;
  endtask

  always @(negedge core_clk) begin
    if (core_edges >= CORE_ENTER) begin
      samples++;
      if ($isunknown(cell_ready)) report_unknown("cell_ready", cell_ready);
      if ($isunknown(rec_valid)) report_unknown("rec_valid", rec_valid);
      if ($isunknown(in_credit)) report_unknown("in_credit", in_credit);
      if ($isunknown(in_pause)) report_unknown("in_pause", in_pause);
      if ($isunknown(out_valid)) report_unknown("out_valid", out_valid);
    end
  end

  always @(negedge hclk) begin
    if (ahb_edges >= AHB_ENTER) begin
      samples++;
      if ($isunknown(hreadyout)) report_unknown("hreadyout", hreadyout);
      if ($isunknown(hresp)) report_unknown("hresp", hresp);
    end
  end

  // one read of the ID register, after which the bus idles again
  task automatic read_id(output logic response);
    int waited;
    response = 1'bx;
    @(posedge hclk);
    #0.2;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 12'h000;
    hwrite = 1'b0;
    waited = 0;
    @(posedge hclk);
    while (hready !== 1'b1 && waited < 100) begin
      @(posedge hclk);
      waited++;
    end
    #0.2;
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && waited < 200) begin
      @(posedge hclk);
      waited++;
    end
    if (waited < 200) begin
      response = hresp;
    end
  endtask

  // Both resets fall together from the unknown start, away from the clock
  // edges, and rise again as the pins allow: asynchronously, after the core
  // reset has been held for twelve core cycles.
  initial begin
    logic clearing_response;
    logic ready_response;
    #0.2;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    core_edges = 0;
    ahb_edges = 0;
    #(12 * CORE_NS);
    core_rst_n = 1'b1;
    #0.3;
    hresetn = 1'b1;

    // an access during the table clear, answered with ERROR
    read_id(clearing_response);

    // the table clear takes 64 cycles, then credits are granted
    #(200 * CORE_NS);
    read_id(ready_response);
    #(100 * CORE_NS);
    $display("XCHECK reads during the clear %b and after it %b", clearing_response, ready_response);
    foreach (unknown_of[name]) begin
      $display("XCHECK unknown %s in %0d samples", name, unknown_of[name]);
    end
    $display("XCHECK DONE samples %0d unknown %0d core edges %0d ahb edges %0d",
             samples, unknown, core_edges, ahb_edges);
    $finish;
  end

  initial begin
    #5000;
    $display("XCHECK TIMEOUT at %0.3f ns", $realtime);
    $finish;
  end

endmodule
