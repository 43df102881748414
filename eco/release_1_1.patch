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
