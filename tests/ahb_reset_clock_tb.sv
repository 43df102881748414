`timescale 1ns/1ps
// AHB-Lite clock started while the AHB reset is held, from power-up state in the slave
module ahb_reset_clock_tb;

  import rtd_pkg::*;
  import rtd_map_pkg::*;

  localparam real CORE_NS = 0.941;
  localparam real AHB_HALF_NS = 1.0;
  localparam int TRIALS = 48;

  // The first hclk edge runs from the power-up state, and a capture from
  // power-up may be held for the two reset edges after it, so the slave's
  // outputs are idle from the third edge on.
  localparam int AHB_ENTER = 3;

  // an ordinary access, well past the synchronizer's release and the settle count
  localparam int ORDINARY_CYCLES = 12;

  // cell_ready rises 72 edges after the first edge that sees core_rst_n high
  // (Trapani-RTD integration notes, section Resets)
  localparam int CORE_UP_EDGES = 72;

  localparam logic [1:0] IDLE_TRANS = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_BAD = 2;

  typedef enum int {
    ALL_ONES,
    STATE_ONE,
    WRITE_READY,
    RANDOM
  } pattern_t;

  // clocks
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  bit hclk_on = 1'b0;

  always #(CORE_NS / 2) core_clk = ~core_clk;

  // hclk stays low while hclk_on is clear, and its first edge rises as soon as it is set
  initial begin
    forever begin
      wait (hclk_on);
      hclk = 1'b1;
      #(AHB_HALF_NS);
      hclk = 1'b0;
      #(AHB_HALF_NS);
    end
  end

  int core_edges = 0;
  int ahb_edges = 0;

  always @(posedge core_clk) begin
    core_edges++;
  end

  always @(posedge hclk) begin
    ahb_edges++;
  end

  // design
  logic core_rst_n;
  logic hresetn;
  logic [SLICES-1:0] cell_valid = '0;
  logic [SLICES-1:0] cell_ready;
  logic [SLICES*BEAT_W-1:0] cell_data = '0;
  logic [SLICES-1:0] rec_valid;
  logic [SLICES*BEAT_W-1:0] rec_data;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = IDLE_TRANS;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic [TOP_CHAINS-1:0] scan_out;

  assign hready = hreadyout;

  rtd_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cell_valid (cell_valid),
    .cell_ready (cell_ready),
    .cell_data  (cell_data),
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
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // verdict
  int trial = -1;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL trial %0d (%0.3f ns): %s", trial, $realtime, message);
    end
  endfunction

  // run options
  bit core_held = 1'b0;
  int seed = 1;

  // registers as the core side must hold them
  logic [THRESH_W-1:0] threshold_expected [SLICES];
  logic [31:0] enable_expected [ENABLE_WORDS];
  logic [PERIOD_W-1:0] aging_expected;
  int dropped_expected [SLICES];

  function automatic void core_reset_values();
    for (int k = 0; k < SLICES; k++) begin
      threshold_expected[k] = THRESH_W'(1);
      dropped_expected[k] = 0;
    end
    for (int w = 0; w < ENABLE_WORDS; w++) begin
      enable_expected[w] = '0;
    end
    aging_expected = '0;
  endfunction

  function automatic logic [11:0] address_of(logic [INDEX_W-1:0] index);
    return {index, 2'b00};
  endfunction

  // bus idle and no access served behind the bus
  bit access_open = 1'b0;
  bit idle_check = 1'b0;

  always @(negedge hclk) begin
    #0.05;
    if (idle_check && !access_open && ahb_edges >= AHB_ENTER) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("hreadyout %b hresp %b at hclk edge %0d with no transfer in its data phase",
                       hreadyout, hresp, ahb_edges));
      end
    end
  end

  always @(posedge core_clk) begin
    if (dut.u_regs.serving === 1'b1 && !access_open) begin
      fail($sformatf("the core side served an access to index %0d that the bus did not make",
                     dut.u_regs.access_index));
    end
  end

  // no credit while the core side is in reset
  bit core_in_reset = 1'b0;
  int core_fall_edge = 0;

  always @(negedge core_clk) begin
    if (core_in_reset && core_edges >= core_fall_edge + 6 && cell_ready !== '0) begin
      fail($sformatf("cell_ready %b while core_rst_n is low", cell_ready));
    end
  end

  // one single transfer, with its address phase driven now, anywhere in an
  // hclk cycle but its last 0.1 ns
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output int response, output logic [31:0] read_data, output int waits,
                          output int error_waits);
    int cycles;
    bit error_first;
    bit taken;
    access_open = 1'b1;
    response = RESP_BAD;
    read_data = 'x;
    waits = 0;
    error_waits = 0;
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = address;
    hwrite = write;
    cycles = 0;
    taken = 1'b0;
    while (!taken) begin
      taken = hreadyout === 1'b1;
      @(posedge hclk);
      cycles++;
      if (cycles == 100) begin
        fail($sformatf("address phase of %h not taken in 100 cycles", address));
        hsel = 1'b0;
        htrans = IDLE_TRANS;
        access_open = 1'b0;
        return;
      end
    end

    // data phase, sampled at each falling edge
    @(negedge hclk);
    hsel = 1'b0;
    htrans = IDLE_TRANS;
    hwdata = data;
    error_first = 1'b0;
    forever begin
      #0.05;
      if (hreadyout !== 1'b0 && hreadyout !== 1'b1 || hresp !== 1'b0 && hresp !== 1'b1) begin
        fail($sformatf("response to %h unknown (hreadyout %b hresp %b)", address, hreadyout, hresp));
        break;
      end
      if (hreadyout) begin
        if (hresp && !error_first) begin
          fail($sformatf("ERROR response to %h without its first cycle", address));
        end else if (!hresp && error_first) begin
          fail($sformatf("ERROR response to %h without its second cycle", address));
        end else begin
          response = hresp ? RESP_ERROR : RESP_OKAY;
        end
        read_data = hrdata;
        break;
      end
      if (error_first && !hresp) begin
        fail($sformatf("ERROR response to %h withdrawn after its first cycle", address));
      end
      if (hresp) begin
        error_first = 1'b1;
      end else begin
        error_waits++;
      end
      waits++;
      if (waits == 100) begin
        fail($sformatf("access to %h not answered in 100 cycles", address));
        break;
      end
      @(negedge hclk);
    end
    @(posedge hclk);
    access_open = 1'b0;
  endtask

  task automatic expect_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                               input int expected, output logic [31:0] read_data, output int waits,
                               output int error_waits);
    int response;
    transfer(write, address, data, response, read_data, waits, error_waits);
    if (response != expected) begin
      fail($sformatf("%s of %h answered %s, expected %s", write ? "write" : "read", address,
                     response == RESP_OKAY ? "OKAY" : response == RESP_ERROR ? "ERROR" : "badly",
                     expected == RESP_OKAY ? "OKAY" : "ERROR"));
    end
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    int waits;
    int error_waits;
    @(negedge hclk);
    expect_access(1'b0, address, '0, RESP_OKAY, value, waits, error_waits);
    if (value !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
    end
  endtask

  // every register that a stray write could have changed, and the counters
  task automatic check_registers();
    read_check(address_of(ID_INDEX), ID_VALUE, "ID");
    read_check(address_of(AGING_INDEX), 32'(aging_expected), "AGING_PERIOD");
    for (int k = 0; k < SLICES; k++) begin
      read_check(address_of(THRESHOLD_INDEX + INDEX_W'(k)), 32'(threshold_expected[k]),
                 $sformatf("THRESHOLD[%0d]", k));
    end
    for (int w = 0; w < ENABLE_WORDS; w++) begin
      read_check(address_of(ENABLE_INDEX + INDEX_W'(w)), enable_expected[w], $sformatf("LINK_ENABLE[%0d]", w));
    end
    for (int i = 0; i < COUNTERS; i++) begin
      logic [31:0] expected;
      expected = i % 4 == DROPPED_KIND ? 32'(dropped_expected[i / 4]) : '0;
      read_check(address_of(COUNTER_INDEX + INDEX_W'(i)), expected, $sformatf("counter %0d", i));
    end
  endtask

  // a write that changes its register
  function automatic logic [INDEX_W-1:0] pick_index(int choice);
    int k;
    k = $urandom_range(SLICES - 1);
    case (choice % 4)
      0: return THRESHOLD_INDEX + INDEX_W'(k);
      1: return ENABLE_INDEX + INDEX_W'($urandom_range(ENABLE_WORDS - 1));
      2: return AGING_INDEX;
      default: return COUNTER_INDEX + INDEX_W'(4 * k + DROPPED_KIND);
    endcase
  endfunction

  function automatic logic [31:0] changed_value(logic [INDEX_W-1:0] index);
    logic [31:0] data;
    data = $urandom;
    if (index == AGING_INDEX) begin
      data[PERIOD_W-1:0] = aging_expected ^ PERIOD_W'(24'h35_0000 + $urandom_range(255));
    end else if (index >= THRESHOLD_INDEX && index < THRESHOLD_INDEX + INDEX_W'(SLICES)) begin
      data[THRESH_W-1:0] = threshold_expected[index - THRESHOLD_INDEX] ^ THRESH_W'(1 + $urandom_range(6));
    end else if (index >= ENABLE_INDEX && index < ENABLE_INDEX + INDEX_W'(ENABLE_WORDS)) begin
      data = ~enable_expected[index - ENABLE_INDEX];
    end
    return data;
  endfunction

  function automatic void note_write(logic [INDEX_W-1:0] index, logic [31:0] data);
    if (index == AGING_INDEX) begin
      aging_expected = data[PERIOD_W-1:0];
    end else if (index >= THRESHOLD_INDEX && index < THRESHOLD_INDEX + INDEX_W'(SLICES)) begin
      threshold_expected[index - THRESHOLD_INDEX] = data[THRESH_W-1:0];
    end else if (index >= ENABLE_INDEX && index < ENABLE_INDEX + INDEX_W'(ENABLE_WORDS)) begin
      enable_expected[index - ENABLE_INDEX] = data;
    end else if (index >= COUNTER_INDEX && (index - COUNTER_INDEX) % 4 == DROPPED_KIND) begin
      dropped_expected[(index - COUNTER_INDEX) / 4] = 0;
    end
  endfunction

  // beats with a link field of LINKS or more, each counted in DROPPED[k]
  int beats_sent = 0;

  task automatic send_dropped();
    int left[SLICES];
    int waited;
    bit busy;
    for (int k = 0; k < SLICES; k++) begin
      left[k] = LINKS < 32 ? 1 + $urandom_range(2) : 0;
    end
    waited = 0;
    busy = 1'b1;
    while (busy) begin
      @(negedge core_clk);
      busy = 1'b0;
      for (int k = 0; k < SLICES; k++) begin
        cell_valid[k] = left[k] > 0;
        cell_data[k * BEAT_W +: BEAT_W] = {1'b0, LINK_W'(LINKS + $urandom_range(31 - LINKS)), 6'($urandom), {$urandom, $urandom}};
        if (left[k] > 0 && cell_ready[k] === 1'b1) begin
          left[k]--;
          dropped_expected[k]++;
          beats_sent++;
        end
        busy |= left[k] > 0;
      end
      waited++;
      if (waited == 200) begin
        fail("dropped beats not accepted in 200 edges");
        break;
      end
    end
    @(negedge core_clk);
    cell_valid = '0;
    wait_core(2);
  endtask

  task automatic wait_core(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_core_up();
    int waited;
    waited = 0;
    while (cell_ready !== '1) begin
      @(negedge core_clk);
      waited++;
      if (waited == CORE_UP_EDGES + 40) begin
        fail($sformatf("cell_ready %b %0d edges after core_rst_n rose", cell_ready, waited));
        return;
      end
    end
  endtask

  // power-up values of the slave's registers, and of the register that takes its reset
  int patterns_seen[4] = '{0, 0, 0, 0};

  // A force is a continuous assignment, so its values come from static
  // variables. Each register keeps its forced value after the release, until
  // its next clock edge.
  logic [2:0] state;
  logic request;
  logic hresp_value;
  logic hreadyout_value;
  logic [1:0] early;
  logic [2:0] settle;
  logic [INDEX_W+1:0] phase;
  logic [1:0] stage1;
  logic [1:0] stage2;
  logic [INDEX_W+32:0] held;
  logic [31:0] read;
  logic reset_register;

  task automatic deposit(pattern_t pattern, bit with_request, logic [INDEX_W-1:0] target);
    state = 3'($urandom);
    request = 1'($urandom);
    hresp_value = 1'($urandom);
    hreadyout_value = 1'($urandom);
    early = 2'($urandom);
    settle = 3'($urandom);
    phase = (INDEX_W + 2)'($urandom);
    stage1 = 2'($urandom);
    stage2 = 2'($urandom);
    held = {$urandom, $urandom};
    read = $urandom;
    reset_register = 1'($urandom);
    case (pattern)
      ALL_ONES: begin
        state = '1;
        request = 1'b1;
        hresp_value = 1'b1;
        hreadyout_value = 1'b1;
        early = '1;
        settle = '1;
        phase = '1;
        stage1 = '1;
        stage2 = '1;
        held = '1;
        read = '1;
        reset_register = 1'b1;
      end
      STATE_ONE: begin
        state = 3'd1;
        request = 1'b1;
      end
      WRITE_READY: begin
        // captured and settled with the core side running and no acknowledge,
        // so the first edge starts a write to target
        state = 3'd1;
        request = 1'b0;
        hreadyout_value = 1'b0;
        hresp_value = 1'b0;
        early = '0;
        settle = '0;
        phase = {1'b0, 1'b1, target};
        stage1 = 2'b01;
        stage2 = 2'b01;
        reset_register = 1'b1;
      end
      default: begin
      end
    endcase
    patterns_seen[pattern]++;
    force dut.u_ahb.state = type(dut.u_ahb.state)'(state);
    force dut.u_ahb.hresp = hresp_value;
    force dut.u_ahb.hreadyout = hreadyout_value;
    force dut.u_ahb.early = early;
    force dut.u_ahb.settle_left = settle;
    force dut.u_ahb.u_phase.value = phase;
    force dut.u_ahb.u_core_sync.stage1 = stage1;
    force dut.u_ahb.u_core_sync.stage2 = stage2;
    force dut.u_ahb.u_held.value = held;
    force dut.u_ahb.u_read.value = read;
    force dut.u_ahb_reset_sync.rst_n = reset_register;
    // The core side sees the request. Outside a power-up of both sides it
    // keeps the value that it had, since a change here would be a request.
    if (with_request) begin
      force dut.u_ahb.request = request;
    end
    #0.001;
    release dut.u_ahb.state;
    release dut.u_ahb.hresp;
    release dut.u_ahb.hreadyout;
    release dut.u_ahb.early;
    release dut.u_ahb.settle_left;
    release dut.u_ahb.u_phase.value;
    release dut.u_ahb.u_core_sync.stage1;
    release dut.u_ahb.u_core_sync.stage2;
    release dut.u_ahb.u_held.value;
    release dut.u_ahb.u_read.value;
    release dut.u_ahb_reset_sync.rst_n;
    if (with_request) begin
      release dut.u_ahb.request;
    end
  endtask

  // trial figures
  int first_edge_starts = 0;
  int first_cycle_accesses = 0;
  int ordinary_accesses = 0;
  int both_trials = 0;

  // One trial: hclk stopped, the AHB reset asserted (and the core reset with
  // it in a power-up of both sides), the slave's registers from power-up, hclk
  // started with the reset held, and the reset released some cycles later.
  task automatic run_trial(bit power_up);
    pattern_t pattern;
    bit both;
    bit first_cycle;
    int hold_edges;
    logic [INDEX_W-1:0] target;
    logic [INDEX_W-1:0] index;
    logic [31:0] data;
    logic [31:0] read_data;
    int waits;
    int error_waits;

    pattern = pattern_t'(trial % 4);
    both = power_up || core_held || (trial / 4) % 2 == 0;
    first_cycle = (trial / 2) % 2 == 1;
    hold_edges = 1 + $urandom_range(5);
    target = pick_index(trial / 4);
    if (both) begin
      both_trials++;
    end

    // stop hclk in its low half
    if (!power_up) begin
      @(negedge hclk);
      hclk_on = 1'b0;
      #(0.2 + 0.001 * $urandom_range(600));
    end
    idle_check = 1'b0;

    // Resets, asserted with hclk still. In a power-up of both sides the core
    // logic is in reset before the slave's registers take their values, since
    // the core side would otherwise serve a request that rises here.
    if (both) begin
      core_rst_n = 1'b0;
      core_in_reset = 1'b1;
      core_fall_edge = core_edges;
    end
    hresetn = 1'b0;
    if (both && !power_up) begin
      wait_core(8);
    end
    #0.01;
    deposit(pattern, both, target);

    if (both && !core_held) begin
      wait_core(12);
      #0.1;
      core_rst_n = 1'b1;
      core_in_reset = 1'b0;
      core_reset_values();
      wait_core(2);
      wait_core_up();
    end
    if (!core_held) begin
      send_dropped();
    end else begin
      wait_core(20);
    end

    // A write started by the first edge would carry hwdata, and it must not reach the target.
    hwdata = changed_value(target);

    // hclk starts during the reset, at any phase of core_clk
    #(0.001 * $urandom_range(940));
    ahb_edges = 0;
    idle_check = 1'b1;
    if (dut.u_ahb.start === 1'b1) begin
      first_edge_starts++;
    end
    hclk_on = 1'b1;
    repeat (hold_edges) @(posedge hclk);
    if (!core_held && (trial % 3) == 0) begin
      // traffic goes on while the slave is in reset
      fork
        send_dropped();
        repeat (2) @(posedge hclk);
      join
    end
    #(0.1 + 0.001 * $urandom_range(1500));
    hresetn = 1'b1;

    // first access, in the first cycle after the pin rises or after the settle count
    index = pick_index(trial + 1);
    data = changed_value(index);
    if (!first_cycle) begin
      repeat (ORDINARY_CYCLES) @(posedge hclk);
      @(negedge hclk);
    end
    if (core_held) begin
      expect_access(1'b1, address_of(index), data, RESP_ERROR, read_data, waits, error_waits);
      if (!first_cycle && error_waits != 1) begin
        fail($sformatf("ERROR with the core side in reset after %0d wait states, expected one", error_waits));
      end
    end else begin
      expect_access(1'b1, address_of(index), data, RESP_OKAY, read_data, waits, error_waits);
      note_write(index, data);
    end
    if (first_cycle) begin
      first_cycle_accesses++;
    end else begin
      ordinary_accesses++;
    end

    // the core side leaves its reset
    if (core_held) begin
      @(negedge hclk);
      expect_access(1'b0, address_of(ID_INDEX), '0, RESP_ERROR, read_data, waits, error_waits);
      if (error_waits != 1) begin
        fail($sformatf("ERROR with the core side in reset after %0d wait states, expected one", error_waits));
      end
      @(negedge core_clk);
      #0.1;
      core_rst_n = 1'b1;
      core_in_reset = 1'b0;
      core_reset_values();
      wait_core(2);
      wait_core_up();
      @(posedge hclk);
      send_dropped();
    end

    // nothing else was written, and an ordinary write and read work
    check_registers();
    index = pick_index(trial + 2);
    data = changed_value(index);
    @(negedge hclk);
    expect_access(1'b1, address_of(index), data, RESP_OKAY, read_data, waits, error_waits);
    note_write(index, data);
    check_registers();
    ordinary_accesses++;
  endtask

  // main sequence
  initial begin
    string mode;
    core_rst_n = 1'bx;
    hresetn = 1'bx;
    if (!$value$plusargs("core=%s", mode)) begin
      mode = "running";
    end
    if (mode == "reset") begin
      core_held = 1'b1;
    end else if (mode != "running") begin
      fail($sformatf("unknown +core=%s", mode));
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    core_reset_values();
    $display("bench: hclk started during an AHB reset, core side %s, seed %0d", core_held ? "in reset" : "running", seed);

    // Both pins fall one picosecond after time zero, so that the
    // synchronizers' asynchronous clear sees the edge.
    #0.001;
    for (trial = 0; trial < TRIALS; trial++) begin
      run_trial(trial == 0);
    end
    $display("bench: %0d trials, %0d with both sides from power-up, patterns all ones %0d, state one %0d, write ready %0d, random %0d",
             TRIALS, both_trials, patterns_seen[ALL_ONES], patterns_seen[STATE_ONE], patterns_seen[WRITE_READY],
             patterns_seen[RANDOM]);
    $display("bench: %0d accesses in the first cycle after hresetn rose, %0d ordinary, %0d dropped beats counted",
             first_cycle_accesses, ordinary_accesses, beats_sent);
    $display("bench: %0d trials in which the first hclk edge, from the power-up state, starts a transfer",
             first_edge_starts);
    if (first_edge_starts == 0) begin
      fail("no trial started a transfer at the first hclk edge, so the request's drop was not tried");
    end
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #400000;
    fail("watchdog: still running after 400 us");
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
