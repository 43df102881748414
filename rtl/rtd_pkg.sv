// Trapani-RTD sizes and field positions
package rtd_pkg;

  // links per slice, 16 to 32 in steps of four
  parameter int LINKS = 24;

  parameter int SLICES = 8;
  parameter int BEAT_W = 76;
  parameter int LANE_W = 64;
  parameter int GROUPS = 64;
  parameter int GROUP_W = 6;
  parameter int LINK_W = 5;
  parameter int BLOCKS = 16;
  parameter int ENTRY_W = LINK_W + $clog2(BLOCKS);
  parameter int LINKS_PER_MACRO = 4;
  parameter int MACROS = LINKS / LINKS_PER_MACRO;
  parameter int PAIRS = (MACROS + 1) / 2;
  parameter int WORD_W = LINKS_PER_MACRO * LANE_W;
  parameter int THRESH_W = $clog2(LINKS + 1);
  parameter int CHIP_LINKS = SLICES * LINKS;
  parameter int ENABLE_WORDS = CHIP_LINKS / 32;

  // beat fields
  parameter int LANE_LSB = 0;
  parameter int GROUP_LSB = 64;
  parameter int LINK_LSB = 70;
  parameter int FLAG_BIT = 75;

  // record credits: eight for the north band, four held back for aging clears
  parameter int GRANT_RECORDS = 8;
  parameter int CLEAR_RECORDS = 4;
  parameter int FIFO_RECORDS = GRANT_RECORDS + CLEAR_RECORDS;
  parameter int FIFO_BEATS = 2 * FIFO_RECORDS;

  // scan chains
  parameter int SLICE_CHAINS = 2;
  parameter int SPINE_CORE_CHAINS = 8;
  parameter int SPINE_AHB_CHAINS = 1;
  parameter int TOP_CHAINS = SLICES * SLICE_CHAINS + SPINE_CORE_CHAINS + SPINE_AHB_CHAINS;

endpackage
