`timescale 1ns/1ps
// Shift bench for the scan chains of one level's netlist
module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 25;
`else
  localparam int CHAINS = 2;
`endif
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks share one waveform. No chain crosses a domain, so the phase
  // between them does not matter to a shift, and one stimulus serves all chains.
`ifdef SCAN_TOP
  rtd_top dut (
    .core_clk   (clk),
    .core_rst_n (1'b0),
    .cell_valid ('0),
    .cell_ready (),
    .cell_data  ('0),
    .rec_valid  (),
    .rec_ready  ('0),
    .rec_data   (),
    .link_state ('0),
    .hclk       (clk),
    .hresetn    (1'b0),
    .hsel       (1'b0),
    .haddr      ('0),
    .htrans     ('0),
    .hwrite     (1'b0),
    .hsize      ('0),
    .hwdata     ('0),
    .hready     (1'b0),
    .hreadyout  (),
    .hrdata     (),
    .hresp      (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  rtd_slice dut (
    .core_clk    (clk),
    .core_rst_n  (1'b0),
    .in_valid    (1'b0),
    .in_data     ('0),
    .in_credit   (),
    .in_pause    (),
    .out_valid   (),
    .out_data    (),
    .out_credit  (1'b0),
    .link_usable ('0),
    .threshold   ('0),
    .aging_tick  (1'b0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  always #(PERIOD_NS / 2) clk = ~clk;

  // stimulus
  // Alternating bits fill every chain, zeros flush it, and a single one then
  // walks through. Edge k captures pattern[k], and scan_out is sampled just
  // before edge k, so a chain of L flops shows pattern[k - L] there.
  int longest;
  int fill;
  int one_edge;
  int edges;
  logic pattern [];
  logic seen [CHAINS][];

  initial begin
    if (!$value$plusargs("longest=%d", longest) || longest < 1) begin
      $display("SCAN ERROR no +longest=N");
      $finish;
    end
    fill = longest + 8;
    one_edge = 2 * fill + 1;
    edges = one_edge + fill;
    pattern = new[edges + 1];
    foreach (seen[chain]) begin
      seen[chain] = new[edges + 2];
    end
    for (int k = 0; k <= edges; k++) begin
      pattern[k] = (k <= fill) ? k[0] : (k == one_edge);
    end

    for (int k = 1; k <= edges; k++) begin
      scan_in = {CHAINS{pattern[k]}};
      @(posedge clk);
      #(PERIOD_NS - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][k + 1] = scan_out[chain];
      end
    end
    judge();
    $finish;
  end

  // Polarity comes from the flushed zeros just before the one arrives, and the
  // delay from the one itself. Every sample after the delay must then match.
  task automatic judge();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic invert;
      int delay;
      int mismatches;
      int unknown;
      invert = seen[chain][one_edge];
      delay = -1;
      mismatches = 0;
      unknown = 0;
      if (!$isunknown(invert)) begin
        for (int k = one_edge + 1; k <= edges && delay < 0; k++) begin
          if (seen[chain][k] !== invert) begin
            delay = k - one_edge;
          end
        end
      end
      if (delay > 0) begin
        for (int k = delay + 1; k <= edges; k++) begin
          if ($isunknown(seen[chain][k])) begin
            unknown++;
          end else if (seen[chain][k] !== (pattern[k - delay] ^ invert)) begin
            mismatches++;
          end
        end
      end
      $display("SCAN chain %0d delay %0d invert %0d mismatches %0d unknown %0d",
               chain, delay, $isunknown(invert) ? -1 : int'(invert), mismatches, unknown);
    end
    $display("SCAN DONE edges %0d", edges);
  endtask

endmodule
