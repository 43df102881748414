# rtd_slice: names, outline and paths shared by its stages
set flow_root [file dirname [file dirname [file normalize [info script]]]]
source $flow_root/lib/kit.tcl
source $flow_root/lib/scan.tcl

set design rtd_slice
set build $::env(BLOCK_BUILD)
set_thread_count $::env(THREADS)

# SRAM and standard-cell grid
set sram fakeram7_64x256
set sram_width 33.25
set sram_height 46.8
set site_width 0.054
set row_height 0.27

# Outline: three SRAM rows flush with the north and south edges, 25.92 um apart, so that
# every SRAM pin sits on an M4 track (y on 0.048 um) and the core is a whole number of rows.
set core_height 192.24
set row_gap 25.92

# The die is a whole number of sites wide, and the east SRAMs are flush with its edge.
set core_width [expr {2351 * $site_width}]

# bank channel between the facing SRAMs of a pair
set channel_width 30.0

# Keep-out around each SRAM for taps and pin access
set sram_halo 2.0
