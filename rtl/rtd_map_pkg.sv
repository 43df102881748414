// Register map, as word indices (byte address / 4)
package rtd_map_pkg;

  import rtd_pkg::*;

  parameter int INDEX_W = 6;

  parameter logic [INDEX_W-1:0] ID_INDEX = 6'd0;
  parameter logic [INDEX_W-1:0] AGING_INDEX = 6'd1;
  parameter logic [INDEX_W-1:0] REVISION_INDEX = 6'd2;
  parameter logic [INDEX_W-1:0] THRESHOLD_INDEX = 6'd8;
  parameter logic [INDEX_W-1:0] ENABLE_INDEX = 6'd16;
  parameter logic [INDEX_W-1:0] COUNTER_INDEX = 6'd32;

  // counters at COUNTER_INDEX + 4 x slice + kind
  parameter int BEATS_KIND = 0;
  parameter int RECORDS_KIND = 1;
  parameter int CLEARS_KIND = 2;
  parameter int DROPPED_KIND = 3;
  parameter int COUNTERS = 4 * SLICES;

  parameter int PERIOD_W = 24;

  parameter logic [31:0] ID_VALUE = {16'h5254, 8'(SLICES), 8'(LINKS)};

  // release 1.1
  parameter logic [31:0] REVISION_VALUE = 32'h0000_0103;

endpackage
