diff --git a/model/rtd_ref.sv b/model/rtd_ref.sv
index 92640ab..e97a1bf 100644
--- a/model/rtd_ref.sv
+++ b/model/rtd_ref.sv
@@ -7,6 +7,7 @@ package rtd_ref_pkg;
   localparam int NEVER = 32'h3fff_ffff;
 
   localparam logic [31:0] ID_VALUE = {16'h5254, 8'(SLICES), 8'(LINKS)};
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;
   localparam logic [31:0] THRESHOLD_RESET = 32'd1;
 
   typedef logic [LANE_W-1:0] lane_t;
@@ -19,6 +20,7 @@ package rtd_ref_pkg;
     REG_UNMAPPED,
     REG_ID,
     REG_AGING,
+    REG_REVISION,
     REG_THRESHOLD,
     REG_ENABLE,
     REG_BEATS,
@@ -39,6 +41,9 @@ package rtd_ref_pkg;
     if (word == 12'h004) begin
       return REG_AGING;
     end
+    if (word == 12'h008) begin
+      return REG_REVISION;
+    end
     if (word >= 12'h020 && word < 12'h020 + 4 * SLICES) begin
       return REG_THRESHOLD;
     end
@@ -69,6 +74,7 @@ package rtd_ref_pkg;
     case (kind)
       REG_ID: return 12'h000;
       REG_AGING: return 12'h004;
+      REG_REVISION: return 12'h008;
       REG_THRESHOLD: return 12'(12'h020 + 4 * index);
       REG_ENABLE: return 12'(12'h040 + 4 * index);
       REG_BEATS: return 12'(12'h080 + 16 * index);
@@ -91,14 +97,19 @@ package rtd_ref_pkg;
     return kind == REG_AGING || kind == REG_THRESHOLD || kind == REG_ENABLE;
   endfunction
 
-  // Word accesses to mapped addresses only, and no writes to read-only registers
+  function automatic bit reg_counter(reg_kind_t kind);
+    return kind == REG_BEATS || kind == REG_RECORDS || kind == REG_CLEARS || kind == REG_DROPPED;
+  endfunction
+
+  // Word accesses to mapped addresses only, and no writes to read-only
+  // registers. A write to a counter clears it.
   function automatic bit access_allowed(bit write, logic [11:0] address, logic [2:0] size);
     reg_kind_t kind;
     kind = reg_kind(address);
     if (size != 3'd2 || kind == REG_UNMAPPED) begin
       return 1'b0;
     end
-    return !write || reg_writable(kind);
+    return !write || reg_writable(kind) || reg_counter(kind);
   endfunction
 
   // Value history of one setting. A change takes effect at some edge in
@@ -228,13 +239,23 @@ package rtd_ref_pkg;
     endfunction
   endclass
 
-  // One counter event: it is counted at some edge in [early, late]
+  // One counter event, by the edge at which the ports accepted its cause
   typedef struct {
     int epoch;
-    int early;
-    int late;
+    int accepted;
   } event_t;
 
+  // A counter clear over the edges [first, last] of its AHB transfer, or the
+  // wrap bench's preset, which starts the counter at value instead of 0. A
+  // clear that a reset cut short may or may not have been made.
+  typedef struct {
+    int epoch;
+    int first;
+    int last;
+    bit maybe;
+    logic [31:0] value;
+  } zeroing_t;
+
   class rtd_ref;
     lane_t lanes[SLICES][LINKS][GROUPS];
 
@@ -253,13 +274,14 @@ package rtd_ref_pkg;
     int last_beat[SLICES][LINKS][BLOCKS];
     bit cleared[SLICES][LINKS][BLOCKS];
 
-    // counter events by slice
-    event_t beats[SLICES][$];
-    event_t records[SLICES][$];
-    event_t clears[SLICES][$];
-    event_t dropped[SLICES][$];
+    // counter events and clears by kind and slice
+    event_t events[4][SLICES][$];
+    zeroing_t zeroings[4][SLICES][$];
     int epoch;
 
+    // the ranges that the last counter_fits() allowed
+    string allowed;
+
     function new();
       aging = new('0);
       foreach (threshold[k]) begin
@@ -484,41 +506,95 @@ package rtd_ref_pkg;
     endfunction
 
     // counters
-    function void count(reg_kind_t kind, int slice, int early, int late);
-      event_t item;
-      item.epoch = epoch;
-      item.early = early;
-      item.late = late;
+    function int kind_slot(reg_kind_t kind);
       case (kind)
-        REG_BEATS: beats[slice].push_back(item);
-        REG_RECORDS: records[slice].push_back(item);
-        REG_CLEARS: clears[slice].push_back(item);
-        default: dropped[slice].push_back(item);
+        REG_BEATS: return 0;
+        REG_RECORDS: return 1;
+        REG_CLEARS: return 2;
+        default: return 3;
       endcase
     endfunction
 
-    function void counter_bounds(reg_kind_t kind, int slice, int read_epoch, int from, int to,
-                                 output longint low, output longint high);
-      event_t items[$];
-      case (kind)
-        REG_BEATS: items = beats[slice];
-        REG_RECORDS: items = records[slice];
-        REG_CLEARS: items = clears[slice];
-        default: items = dropped[slice];
-      endcase
+    function void count(reg_kind_t kind, int slice, int accepted);
+      event_t item;
+      item.epoch = epoch;
+      item.accepted = accepted;
+      events[kind_slot(kind)][slice].push_back(item);
+    endfunction
+
+    function void clear_counter(reg_kind_t kind, int slice, int first, int last, bit maybe,
+                                logic [31:0] value = '0);
+      zeroing_t item;
+      item.epoch = epoch;
+      item.first = first;
+      item.last = last;
+      item.maybe = maybe;
+      item.value = value;
+      zeroings[kind_slot(kind)][slice].push_back(item);
+    endfunction
+
+    // events of an epoch that surely (after last, up to from) or possibly
+    // (after first - 2, up to to) fall between a clear and a read
+    function void window_counts(int slot, int slice, int read_epoch, int first, int last, int from, int to,
+                                output longint low, output longint high);
       low = 0;
       high = 0;
-      foreach (items[i]) begin
-        if (items[i].epoch == read_epoch) begin
-          if (items[i].late <= from) begin
+      for (int i = 0; i < events[slot][slice].size(); i++) begin
+        if (events[slot][slice][i].epoch == read_epoch) begin
+          if (events[slot][slice][i].accepted > last && events[slot][slice][i].accepted <= from) begin
             low++;
           end
-          if (items[i].early <= to) begin
+          if (events[slot][slice][i].accepted > first - 2 && events[slot][slice][i].accepted <= to) begin
             high++;
           end
         end
       end
     endfunction
+
+    // A read over the edges [first, last] of its transfer. Events accepted
+    // before its address phase are in the snapshot and those accepted after
+    // its last edge are not, and likewise for a clear. The read is checked
+    // against the last sure clear of the epoch, or the epoch's start, and
+    // against each clear after it that may have been made.
+    function bit counter_fits(reg_kind_t kind, int slice, int read_epoch, int first, int last,
+                              logic [31:0] observed);
+      int slot;
+      int sure;
+      bit fits;
+      slot = kind_slot(kind);
+      sure = -1;
+      for (int i = 0; i < zeroings[slot][slice].size(); i++) begin
+        if (zeroings[slot][slice][i].epoch == read_epoch && zeroings[slot][slice][i].first < first
+            && !zeroings[slot][slice][i].maybe) begin
+          sure = i;
+        end
+      end
+      fits = 1'b0;
+      allowed = "";
+      for (int i = sure; i < zeroings[slot][slice].size(); i++) begin
+        zeroing_t origin;
+        longint low;
+        longint high;
+        logic [31:0] delta;
+        if (i < 0) begin
+          origin.first = -1;
+          origin.last = -1;
+          origin.value = '0;
+        end else if (i == sure
+                     || zeroings[slot][slice][i].epoch == read_epoch && zeroings[slot][slice][i].first < first) begin
+          origin = zeroings[slot][slice][i];
+        end else begin
+          continue;
+        end
+        window_counts(slot, slice, read_epoch, origin.first, origin.last, first - 2, last, low, high);
+        delta = observed - origin.value;
+        if (longint'(delta) >= low && longint'(delta) <= high) begin
+          fits = 1'b1;
+        end
+        allowed = {allowed, $sformatf(" %h + %0d to %0d", origin.value, low, high)};
+      end
+      return fits;
+    endfunction
   endclass
 
 endpackage
diff --git a/rtl/rtd_ahb_slave.sv b/rtl/rtd_ahb_slave.sv
index 50b4bd4..72e4bd6 100644
--- a/rtl/rtd_ahb_slave.sv
+++ b/rtl/rtd_ahb_slave.sv
@@ -67,8 +67,9 @@ module rtd_ahb_slave
   assign in_range = (haddr[11:INDEX_W+2] == '0) & (haddr[1:0] == 2'b00);
   assign writable = (index == AGING_INDEX)
                   | ((index >= THRESHOLD_INDEX) & (index < THRESHOLD_INDEX + INDEX_W'(SLICES)))
-                  | ((index >= ENABLE_INDEX) & (index < ENABLE_INDEX + INDEX_W'(ENABLE_WORDS)));
-  assign mapped = writable | (index == ID_INDEX) | (index >= COUNTER_INDEX);
+                  | ((index >= ENABLE_INDEX) & (index < ENABLE_INDEX + INDEX_W'(ENABLE_WORDS)))
+                  | (index >= COUNTER_INDEX);
+  assign mapped = writable | (index == ID_INDEX) | (index == REVISION_INDEX);
   assign refused = (hsize != WORD_SIZE) | ~in_range | ~mapped | (hwrite & ~writable);
 
   // address phase
diff --git a/rtl/rtd_counter.sv b/rtl/rtd_counter.sv
index b53580c..807ff9e 100644
--- a/rtl/rtd_counter.sv
+++ b/rtl/rtd_counter.sv
@@ -1,9 +1,10 @@
-// 32-bit event counter
+// 32-bit event counter with a clear. An event on the clear's edge is counted.
 module rtd_counter (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
   input  logic        event_in,
+  input  logic        clear,
   output logic [31:0] count
 );
 
@@ -11,7 +12,7 @@ module rtd_counter (
 
   rtd_clock_gate u_gate (
     .clk       (clk),
-    .enable    (event_in),
+    .enable    (event_in | clear),
     .in_reset  (~rst_n),
     .scan_en   (scan_en),
     .gated_clk (gated_clk)
@@ -20,6 +21,8 @@ module rtd_counter (
   always_ff @(posedge gated_clk) begin
     if (!rst_n) begin
       count <= '0;
+    end else if (clear) begin
+      count <= 32'(event_in);
     end else begin
       count <= count + 32'd1;
     end
diff --git a/rtl/rtd_map_pkg.sv b/rtl/rtd_map_pkg.sv
index 14f73c0..bb9e56f 100644
--- a/rtl/rtd_map_pkg.sv
+++ b/rtl/rtd_map_pkg.sv
@@ -7,6 +7,7 @@ package rtd_map_pkg;
 
   parameter logic [INDEX_W-1:0] ID_INDEX = 6'd0;
   parameter logic [INDEX_W-1:0] AGING_INDEX = 6'd1;
+  parameter logic [INDEX_W-1:0] REVISION_INDEX = 6'd2;
   parameter logic [INDEX_W-1:0] THRESHOLD_INDEX = 6'd8;
   parameter logic [INDEX_W-1:0] ENABLE_INDEX = 6'd16;
   parameter logic [INDEX_W-1:0] COUNTER_INDEX = 6'd32;
@@ -22,4 +23,7 @@ package rtd_map_pkg;
 
   parameter logic [31:0] ID_VALUE = {16'h5254, 8'(SLICES), 8'(LINKS)};
 
+  // release 1.1
+  parameter logic [31:0] REVISION_VALUE = 32'h0000_0101;
+
 endpackage
diff --git a/rtl/rtd_regs.sv b/rtl/rtd_regs.sv
index 4c3e28c..b07c587 100644
--- a/rtl/rtd_regs.sv
+++ b/rtl/rtd_regs.sv
@@ -189,6 +189,7 @@ module rtd_regs
       .rst_n    (rst_n),
       .scan_en  (scan_en),
       .event_in (counter_event[i]),
+      .clear    (write_strobe & (access_index == COUNTER_INDEX + INDEX_W'(i))),
       .count    (count[i])
     );
   end
@@ -205,6 +206,9 @@ module rtd_regs
     if (access_index == AGING_INDEX) begin
       read_value = 32'(aging_period);
     end
+    if (access_index == REVISION_INDEX) begin
+      read_value = REVISION_VALUE;
+    end
     for (int k = 0; k < SLICES; k++) begin
       if (access_index == THRESHOLD_INDEX + INDEX_W'(k)) begin
         read_value = 32'(threshold[k]);
diff --git a/tb/rtd_tb.sv b/tb/rtd_tb.sv
index 896743e..858bead 100644
--- a/tb/rtd_tb.sv
+++ b/tb/rtd_tb.sv
@@ -308,7 +308,6 @@ module rtd_tb;
   int open_earliest[SLICES];
   int open_known[SLICES];
   int open_accepted[SLICES];
-  int open_clear_event[SLICES];
   bit open_last_of_sequence[SLICES];
   int open_arrival_exact[SLICES];
   bit prev_valid[SLICES];
@@ -381,9 +380,12 @@ module rtd_tb;
 
   // The counters' wrap run (tests/counter_wrap_tb.sv) presets every counter
   // while counter_preload is high and gives its value in counter_base. Reads
-  // are judged by what was counted since then.
+  // are judged by what was counted since then. While counter_clear_full is
+  // high, it also sets each counter that a write clears to FFFFFFFF just
+  // ahead of the clear.
   bit counter_preload = 1'b0;
   logic [31:0] counter_base = '0;
+  bit counter_clear_full = 1'b0;
 
   // AHB master state
   int ahb_cuts = 0;
@@ -640,14 +642,14 @@ module rtd_tb;
     slots[k].push_back(at);
     link = beat_link(beat);
     if (link >= LINKS) begin
-      model.count(REG_DROPPED, k, at, at + 4);
+      model.count(REG_DROPPED, k, at);
     end else begin
       pending_t item;
       last_valid_accept[k] = at;
       item.beat = beat;
       item.accepted = at;
       pending[k].push_back(item);
-      model.count(REG_BEATS, k, at, at + 4);
+      model.count(REG_BEATS, k, at);
     end
   endfunction
 
@@ -863,8 +865,6 @@ module rtd_tb;
     open_earliest[k] = seq_m_lo[k] + 2 * j + 9;
     open_known[k] = seq_m_hi[k] + 2 * j + 9;
     open_arrival_exact[k] = seq_exact[k] ? seq_m_hi[k] + 2 * j + 9 : -1;
-    open_clear_event[k] = model.clears[k].size();
-    model.count(REG_CLEARS, k, seq_m_lo[k] + 2 * j + 2, NEVER);
     if (seq_exact[k]) begin
       slots[k].push_back(seq_m_hi[k] + 2 * j);
     end
@@ -885,9 +885,9 @@ module rtd_tb;
 
   function automatic void complete_record(int k, int at);
     records_done[k]++;
-    model.count(REG_RECORDS, k, at, at + 4);
+    model.count(REG_RECORDS, k, at);
     if (open_clear[k]) begin
-      model.clears[k][open_clear_event[k]].late = at + 4;
+      model.count(REG_CLEARS, k, at);
       if (open_last_of_sequence[k]) begin
         sequences[k][sequences[k].size() - 1].finish = at + 4;
       end
@@ -1395,6 +1395,16 @@ module rtd_tb;
         setting.drop_open(wide_t'(value));
       end
     end
+    // A counter clear answered OKAY was made, and one cut short or answered
+    // ERROR right after an AHB reset may have been. The acknowledge of a cut
+    // request can still arrive a few edges after the cut.
+    if (write && reg_counter(kind)) begin
+      if (response == RESP_OKAY) begin
+        model.clear_counter(kind, reg_index(address), first, last, 1'b0);
+      end else if (response == RESP_CUT || either) begin
+        model.clear_counter(kind, reg_index(address), first, max_of(last, edge_count) + 16, 1'b1);
+      end
+    end
     if (!write && response == RESP_OKAY) begin
       case (kind)
         REG_ID: begin
@@ -1402,6 +1412,11 @@ module rtd_tb;
             fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
           end
         end
+        REG_REVISION: begin
+          if (data !== REVISION_VALUE) begin
+            fail($sformatf("REVISION reads %h, expected %h", data, REVISION_VALUE));
+          end
+        end
         REG_AGING, REG_THRESHOLD, REG_ENABLE: begin
           if (!setting.possible(wide_t'(data), first - 2, last)) begin
             wide_t shown;
@@ -1419,7 +1434,7 @@ module rtd_tb;
             read.epoch = model.epoch;
             read.first = first;
             read.last = last;
-            read.value = data - counter_base;
+            read.value = data;
             counter_reads.push_back(read);
           end
         end
@@ -1499,6 +1514,7 @@ module rtd_tb;
 
   task automatic check_settings();
     reg_check(reg_address(REG_ID, 0));
+    reg_check(reg_address(REG_REVISION, 0));
     reg_check(reg_address(REG_AGING, 0));
     for (int k = 0; k < SLICES; k++) begin
       reg_check(reg_address(REG_THRESHOLD, k));
@@ -1517,6 +1533,32 @@ module rtd_tb;
     end
   endtask
 
+  function automatic reg_kind_t counter_kind(int index);
+    case (index % 4)
+      0: return REG_BEATS;
+      1: return REG_RECORDS;
+      2: return REG_CLEARS;
+      default: return REG_DROPPED;
+    endcase
+  endfunction
+
+  function automatic string response_name(int response);
+    case (response)
+      RESP_OKAY: return "OKAY";
+      RESP_ERROR: return "ERROR";
+      default: return "nothing, cut short";
+    endcase
+  endfunction
+
+  task automatic clear_counter(reg_kind_t kind, int slice);
+    logic [31:0] unused;
+    int response;
+    reg_access(1'b1, reg_address(kind, slice), random32(), unused, response);
+    if (response != RESP_OKAY) begin
+      fail($sformatf("clear of %s of slice %0d answered %s", kind.name(), slice, response_name(response)));
+    end
+  endtask
+
   // test helpers
 
   task automatic wait_edges(int count);
@@ -1719,14 +1761,11 @@ module rtd_tb;
       end
     end
     foreach (counter_reads[i]) begin
-      longint low;
-      longint high;
-      model.counter_bounds(counter_reads[i].kind, counter_reads[i].slice, counter_reads[i].epoch,
-                           counter_reads[i].first - 2, counter_reads[i].last, low, high);
-      if (counter_reads[i].value < low || counter_reads[i].value > high) begin
-        fail($sformatf("counter %s of slice %0d read %0d between edges %0d and %0d, expected %0d to %0d",
+      if (!model.counter_fits(counter_reads[i].kind, counter_reads[i].slice, counter_reads[i].epoch,
+                              counter_reads[i].first, counter_reads[i].last, counter_reads[i].value)) begin
+        fail($sformatf("counter %s of slice %0d read %h between edges %0d and %0d, expected%s",
                        counter_reads[i].kind.name(), counter_reads[i].slice, counter_reads[i].value,
-                       counter_reads[i].first, counter_reads[i].last, low, high));
+                       counter_reads[i].first, counter_reads[i].last, model.allowed));
       end
     end
     foreach (accesses[i]) begin
@@ -2491,6 +2530,11 @@ module rtd_tb;
     wait_edges(4);
     counter_preload = 1'b0;
     $display("bench: counters counted from %h", counter_base);
+    if (counter_base != '0) begin
+      for (int i = 0; i < 4 * SLICES; i++) begin
+        model.clear_counter(counter_kind(i), i / 4, edge_count, edge_count, 1'b0, counter_base);
+      end
+    end
 
     // two beats and two dropped beats a slice, twice, all in block 2 of link 5
     for (int pass = 0; pass < 2; pass++) begin
@@ -2522,6 +2566,111 @@ module rtd_tb;
     set_aging(0);
     wait_drained(300);
     expect_counters(4, 8, 4, 2 * dropped);
+    counter_clear_full = 1'b1;
+
+    // With nothing in flight, a cleared counter reads 0 and every other one
+    // keeps its value. Each round clears one kind of each slice.
+    for (int round = 0; round < 4; round++) begin
+      for (int k = 0; k < SLICES; k++) begin
+        clear_counter(counter_kind(k + round), k);
+      end
+      check_counters();
+    end
+
+    test_counters_traffic(dropped);
+    test_counters_stream(dropped);
+    check_counters();
+
+    // every counter, at some hundreds, cleared with nothing in flight
+    for (int i = 0; i < 4 * SLICES; i++) begin
+      clear_counter(counter_kind(i), i / 4);
+    end
+    counter_clear_full = 1'b0;
+    check_counters();
+  endtask
+
+  // Every counter of every slice cleared in mid-traffic, with aging clears,
+  // dropped beats and record stalls. Half of the clears come between two
+  // reads of the same counter, back to back.
+  task automatic test_counters_traffic(int dropped);
+    int earlier[SLICES];
+    for (int k = 0; k < SLICES; k++) begin
+      earlier[k] = clear_records[k];
+    end
+    set_aging(24);
+    drop_percent = dropped > 0 ? 10 : 0;
+    for (int k = 0; k < SLICES; k++) begin
+      auto_blocks[k] = '0;
+      for (int i = 0; i < 3; i++) begin
+        auto_blocks[k][(5 * k + 3 * i) % BLOCKS] = 1'b1;
+      end
+      auto_mode[k] = AUTO_RANDOM;
+      valid_percent[k] = 60 + 5 * k;
+      if (k % 3 == 2) begin
+        ready_mode[k] = READY_RANDOM;
+        ready_percent[k] = 75;
+      end
+    end
+    wait_edges(500);
+    for (int round = 0; round < 4; round++) begin
+      for (int k = 0; k < SLICES; k++) begin
+        logic [11:0] address;
+        address = reg_address(counter_kind(k + round), k);
+        if ((k + round) % 2 == 0) begin
+          reg_check(address);
+          clear_counter(counter_kind(k + round), k);
+          reg_check(address);
+        end else begin
+          clear_counter(counter_kind(k + round), k);
+          wait_edges(below(24));
+          reg_check(address);
+        end
+      end
+    end
+    for (int k = 0; k < SLICES; k++) begin
+      auto_mode[k] = AUTO_NONE;
+      ready_mode[k] = READY_ALWAYS;
+      auto_blocks[k] = '1;
+    end
+    drop_percent = 0;
+    set_aging(0);
+    wait_drained(4000);
+    for (int k = 0; k < SLICES; k++) begin
+      if (clear_records[k] == earlier[k]) begin
+        fail($sformatf("slice %0d: no aging clear while its counters were cleared in traffic", k));
+      end
+    end
+  endtask
+
+  // Beats at full rate on every slice, so that events come on every other
+  // edge just before, during and just after each clear. Even slices send
+  // valid beats, which make beats and records, and odd slices beats that are
+  // dropped.
+  task automatic test_counters_stream(int dropped);
+    for (int k = 0; k < SLICES; k++) begin
+      for (int i = 0; i < 360; i++) begin
+        int link;
+        link = k % 2 == 0 || dropped == 0 ? below(LINKS) : LINKS + below(32 - LINKS);
+        push_beat(k, cell_beat(link, below(GROUPS), random_lane()));
+      end
+    end
+    // the first records leave 11 edges after their beats
+    wait_edges(30);
+    for (int k = 0; k < SLICES; k++) begin
+      reg_kind_t kind;
+      kind = k % 2 == 0 || dropped == 0 ? REG_BEATS : REG_DROPPED;
+      clear_counter(kind, k);
+      reg_check(reg_address(kind, k));
+      if (k % 2 == 0) begin
+        clear_counter(REG_RECORDS, k);
+        reg_check(reg_address(REG_RECORDS, k));
+      end
+    end
+    if (all_sent) begin
+      fail("the beat streams ended before the last clear");
+    end
+    wait_sent(2000);
+    wait_drained(400);
   endtask
 
   // The bench at another LINKS value: the ID, each of the LINKS/4 enable words
@@ -2638,18 +2787,33 @@ module rtd_tb;
       // the first cycle after the pin rises: the core side is clearing
       reg_access(1'b0, reg_address(REG_ID, 0), '0, unused, response, 3'd2, 1'b0, 1'b1);
       @(negedge hclk);
+      reg_access(1'b1, reg_address(counter_kind(i), i), random32(), unused, response);
+      if (response != RESP_ERROR) begin
+        fail("counter clear during the table clear after a core reset not answered ERROR");
+      end
       reg_access(1'b1, reg_address(REG_THRESHOLD, 0), 7, unused, response);
-      for (int tries = 0; tries < 80; tries++) begin
-        @(negedge hclk);
-        reg_access(1'b0, reg_address(REG_ID, 0), '0, unused, response);
-        if (response == RESP_OKAY) begin
-          break;
+      if (i % 2 == 0) begin
+        for (int tries = 0; tries < 80; tries++) begin
+          @(negedge hclk);
+          reg_access(1'b0, reg_address(REG_ID, 0), '0, unused, response);
+          if (response == RESP_OKAY) begin
+            break;
+          end
         end
+        if (response != RESP_OKAY) begin
+          fail("no OKAY after a core reset");
+        end
+        wait_up(200);
+      end else begin
+        // The first access once the reset and the table clear have ended is a
+        // counter clear, after some traffic.
+        reg_kind_t kind;
+        kind = i == 3 ? REG_DROPPED : i == 5 ? REG_RECORDS : REG_BEATS;
+        wait_up(200);
+        wait_edges(30 + below(30));
+        clear_counter(kind, i);
+        reg_check(reg_address(kind, i));
       end
-      if (response != RESP_OKAY) begin
-        fail("no OKAY after a core reset");
-      end
-      wait_up(200);
       check_settings();
       set_enables('1);
       set_thresholds(11 + i);
@@ -2668,6 +2832,7 @@ module rtd_tb;
     auto_mode[1] = AUTO_RANDOM;
     valid_percent[0] = 50;
     valid_percent[1] = 50;
+    drop_percent = 10;
     scenario = 0;
     for (int write = 1; write >= 0; write--) begin
       for (int offset = 0; offset < 10; offset++) begin
@@ -2733,6 +2898,27 @@ module rtd_tb;
       ahb_monitor_resume();
       reg_check(reg_address(REG_THRESHOLD, length));
     end
+    // a counter clear in the first cycle after the reset, on a slice with traffic
+    for (int length = 1; length <= 4; length++) begin
+      logic [31:0] unused;
+      int response;
+      reg_kind_t kind;
+      kind = length == 2 ? REG_RECORDS : length == 3 ? REG_DROPPED : REG_BEATS;
+      wait_edges(40);
+      @(negedge hclk);
+      #0.3;
+      ahb_reset_fall();
+      #(2.0 * length);
+      hresetn = 1'b1;
+      reg_access(1'b1, reg_address(kind, length % 2), random32(), unused, response, 3'd2, 1'b0, 1'b1);
+      @(negedge hclk);
+      ahb_monitor_resume();
+      if (response != RESP_OKAY) begin
+        fail($sformatf("clear of %s in the first cycle after an AHB reset answered %s", kind.name(),
+                       response_name(response)));
+      end
+      reg_check(reg_address(kind, length % 2));
+    end
     for (int k = 0; k < SLICES; k++) begin
       auto_mode[k] = AUTO_NONE;
     end
@@ -2769,7 +2955,7 @@ module rtd_tb;
     reg_write(reg_address(REG_AGING, 0), 0);
 
     // refused accesses change nothing
-    unmapped = '{12'h008, 12'h00C, 12'h01C, 12'h020 + 4 * SLICES, 12'h018, 12'h040 + 4 * ENABLE_WORDS,
+    unmapped = '{12'h014, 12'h00C, 12'h01C, 12'h020 + 4 * SLICES, 12'h018, 12'h040 + 4 * ENABLE_WORDS,
                  12'h07C, 12'h080 + 16 * SLICES, 12'h104, 12'h800, 12'hFFC, 12'h010};
     unaligned = '{12'h001, 12'h006, 12'h023, 12'h042, 12'h085, 12'h003};
     sizes = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd7};
@@ -2795,8 +2981,25 @@ module rtd_tb;
       reg_access(1'b1, reg_address(REG_ENABLE, 1), 32'h1234_5678, unused, response, sizes[i]);
       @(negedge hclk);
     end
+    // read-only registers keep their values
     reg_access(1'b1, reg_address(REG_ID, 0), 32'h0, unused, response);
+    if (response != RESP_ERROR) begin
+      fail("write to ID not answered ERROR");
+    end
     @(negedge hclk);
+    reg_access(1'b1, reg_address(REG_REVISION, 0), 32'hFFFF_FFFF, unused, response);
+    if (response != RESP_ERROR) begin
+      fail("write to REVISION not answered ERROR");
+    end
+    @(negedge hclk);
+    reg_access(1'b0, reg_address(REG_REVISION, 0), '0, unused, response);
+    if (response != RESP_OKAY || unused !== REVISION_VALUE) begin
+      fail($sformatf("REVISION read %h with response %s, expected %h", unused, response_name(response),
+                     REVISION_VALUE));
+    end
+    check_settings();
+
+    // counter writes clear, whatever their data
     for (int k = 0; k < SLICES; k++) begin
       reg_access(1'b1, reg_address(REG_BEATS, k), 32'h77, unused, response);
       @(negedge hclk);
@@ -2890,6 +3093,18 @@ module rtd_tb;
     set_aging(0);
     wait_drained(3000);
     check_counters();
+
+    // Counter writes of another size are refused and clear nothing, and a
+    // word write clears only its own counter.
+    for (int k = 0; k < SLICES; k++) begin
+      reg_access(1'b1, reg_address(counter_kind(k), k), random32(), unused, response, sizes[k % 5]);
+      if (response != RESP_ERROR) begin
+        fail($sformatf("counter write with hsize %0d not answered ERROR", sizes[k % 5]));
+      end
+      @(negedge hclk);
+      clear_counter(counter_kind(k + 1), k);
+    end
+    check_counters();
   endtask
 
   task automatic test_random();
@@ -2954,8 +3169,13 @@ module rtd_tb;
             reg_write(reg_address(REG_THRESHOLD, below(SLICES)), below(1 << THRESH_W));
           end else if (pick < 55) begin
             reg_write(reg_address(REG_ENABLE, below(ENABLE_WORDS)), random32() | random32());
-          end else if (pick < 70) begin
+          end else if (pick < 64) begin
             reg_read(12'h080 + 4 * below(4 * SLICES), unused);
+          end else if (pick < 70) begin
+            int counter;
+            counter = below(4 * SLICES);
+            reg_write(12'h080 + 12'(4 * counter), random32());
+            reg_read(12'h080 + 12'(4 * counter), unused);
           end else if (pick < 80) begin
             check_settings();
           end else if (pick < 85) begin
@@ -3042,7 +3262,6 @@ module rtd_tb;
       open_earliest[k] = 0;
       open_known[k] = 0;
       open_accepted[k] = 0;
-      open_clear_event[k] = 0;
       open_last_of_sequence[k] = 1'b0;
       open_arrival_exact[k] = -1;
       seq_link[k] = 0;
diff --git a/tests/counter_wrap_tb.sv b/tests/counter_wrap_tb.sv
index 2b4f526..7fdeaeb 100644
--- a/tests/counter_wrap_tb.sv
+++ b/tests/counter_wrap_tb.sv
@@ -1,8 +1,10 @@
 `timescale 1ns/1ps
-// The register counters through their wrap at 2^32, around the bench's counters run
+// The register counters through their wrap at 2^32, and clears of full counters, around the bench's counters run
 module counter_wrap_tb;
 
   import rtd_map_pkg::COUNTERS;
+  import rtd_map_pkg::COUNTER_INDEX;
+  import rtd_map_pkg::INDEX_W;
 
   // Three events short of the wrap: the counters read FFFFFFFF after two
   // beats, records or dropped beats, and 1 after four, or after one clear
@@ -30,4 +32,39 @@ module counter_wrap_tb;
     bench.counter_base = PRESET;
   end
 
+  // Clears that land on a full counter. The counter is set to FFFFFFFF in
+  // the cycle in which the register block serves the clear, where a clear
+  // that is not made would leave FFFFFFFF, or 0 after an event on the same
+  // edge. A clear leaves 0, or 1 with an event on its edge.
+  int landed[2] = '{0, 0};
+
+  for (genvar i = 0; i < COUNTERS; i++) begin : g_full
+    always @(negedge bench.core_clk) begin
+      logic counted;
+      if (bench.counter_clear_full && bench.dut.u_regs.write_strobe === 1'b1
+          && bench.dut.u_regs.access_index === COUNTER_INDEX + INDEX_W'(i)) begin
+        counted = bench.dut.u_regs.counter_event[i];
+        force bench.dut.u_regs.g_counter[i].u_counter.count = 32'hFFFF_FFFF;
+        #0.1;
+        release bench.dut.u_regs.g_counter[i].u_counter.count;
+        @(negedge bench.core_clk);
+        if (bench.dut.u_regs.g_counter[i].u_counter.count !== 32'(counted)) begin
+          rtd_tb_report::fail($sformatf("counter %0d at FFFFFFFF reads %h after its clear, with %0d event on that edge",
+                                        i, bench.dut.u_regs.g_counter[i].u_counter.count, counted));
+        end
+        landed[counted]++;
+      end
+    end
+  end
+
+  initial begin
+    wait (bench.counter_clear_full === 1'b1);
+    wait (bench.counter_clear_full === 1'b0);
+    $display("wrap: %0d clears on a counter at FFFFFFFF, %0d of them with an event on their edge",
+             landed[0] + landed[1], landed[1]);
+    if (landed[0] == 0 || landed[1] == 0) begin
+      rtd_tb_report::fail("the clears at FFFFFFFF did not come both with and without an event on their edge");
+    end
+  end
+
 endmodule
