`timescale 1ns/1ps
// The register counters through their wrap at 2^32, and clears of full counters, around the bench's counters run
module counter_wrap_tb;

  import rtd_map_pkg::COUNTERS;
  import rtd_map_pkg::COUNTER_INDEX;
  import rtd_map_pkg::INDEX_W;

  // Three events short of the wrap: the counters read FFFFFFFF after two
  // beats, records or dropped beats, and 1 after four, or after one clear
  // sequence.
  localparam logic [31:0] PRESET = 32'hFFFF_FFFD;

  rtd_tb bench ();

  // Counting 2^32 events takes hours of simulation, so each counter is set
  // close to the wrap while the bench holds every slice quiet, and then counts
  // real events from there.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_preset
    initial begin
      wait (bench.counter_preload === 1'b1);
      @(negedge bench.core_clk);
      force bench.dut.u_regs.g_counter[i].u_counter.count = PRESET;
      @(negedge bench.core_clk);
      release bench.dut.u_regs.g_counter[i].u_counter.count;
    end
  end

  initial begin
    wait (bench.counter_preload === 1'b1);
    @(negedge bench.core_clk);
    bench.counter_base = PRESET;
  end

  // Clears that land on a full counter. The counter is set to FFFFFFFF in
  // the cycle in which the register block serves the clear, where a clear
  // that is not made would leave FFFFFFFF, or 0 after an event on the same
  // edge. A clear leaves 0, or 1 with an event on its edge.
  int landed[2] = '{0, 0};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_full
    always @(negedge bench.core_clk) begin
      logic counted;
      if (bench.counter_clear_full && bench.dut.u_regs.write_strobe === 1'b1
          && bench.dut.u_regs.access_index === COUNTER_INDEX + INDEX_W'(i)) begin
        counted = bench.dut.u_regs.counter_event[i];
        force bench.dut.u_regs.g_counter[i].u_counter.count = 32'hFFFF_FFFF;
        #0.1;
        release bench.dut.u_regs.g_counter[i].u_counter.count;
        @(negedge bench.core_clk);
        if (bench.dut.u_regs.g_counter[i].u_counter.count !== 32'(counted)) begin
          rtd_tb_report::fail($sformatf("counter %0d at FFFFFFFF reads %h after its clear, with %0d event on that edge",
                                        i, bench.dut.u_regs.g_counter[i].u_counter.count, counted));
        end
        landed[counted]++;
      end
    end
  end

  initial begin
    wait (bench.counter_clear_full === 1'b1);
    wait (bench.counter_clear_full === 1'b0);
    $display("wrap: %0d clears on a counter at FFFFFFFF, %0d of them with an event on their edge",
             landed[0] + landed[1], landed[1]);
    if (landed[0] == 0 || landed[1] == 0) begin
      rtd_tb_report::fail("the clears at FFFFFFFF did not come both with and without an event on their edge");
    end
  end

endmodule
