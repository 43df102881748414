# rtd_top, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk hclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs inside the slices have a typical view only, so their arcs get twice the cell derate.
# They are seen only when the slices are timed flat with the top.
set sram_cells [get_lib_cells -quiet */fakeram7_64x256]
if {[llength $sram_cells]} {
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
}

# Shift is off in this mode: the clock gates and the SRAM enables see scan_en low.
set_case_analysis 0 [get_ports scan_en]

# port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# north edge: cells and link state
set core_outside [at_mean_arrival core_clk]
set cell_inputs [get_ports {cell_valid[*] cell_data[*]}]
set_input_delay {*}$core_outside -max 470 $cell_inputs
set_input_delay {*}$core_outside -min 0 $cell_inputs
set_output_delay {*}$core_outside -max 470 [get_ports cell_ready[*]]
set_output_delay {*}$core_outside -min 0 [get_ports cell_ready[*]]
set_input_delay {*}$core_outside -max 420 [get_ports link_state[*]]
set_input_delay {*}$core_outside -min 0 [get_ports link_state[*]]

# south edge: records
set_input_delay {*}$core_outside -max 380 [get_ports rec_ready[*]]
set_input_delay {*}$core_outside -min 0 [get_ports rec_ready[*]]
set record_outputs [get_ports {rec_valid[*] rec_data[*]}]
set_output_delay {*}$core_outside -max 380 $record_outputs
set_output_delay {*}$core_outside -min 0 $record_outputs

# west edge: AHB-Lite
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$ahb_outside -max 800 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_output_delay {*}$ahb_outside -max 800 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Clock domain crossings. The AHB slave and the register block exchange a four-phase request and
# acknowledge through rtd_sync, and the access and read word wait in hold registers that do not
# change while the other side samples them. Each crossing gets a bound of one core period in place
# of a timed path, and no hold check, since the other clock has no fixed phase to it.
set request_sync [get_pins u_regs.u_request_sync.stage1*/D]
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to $request_sync
set_false_path -hold -from [get_clocks hclk] -to $request_sync

# The acknowledge and the running flag cross back into hclk the same way.
set status_sync [get_pins u_ahb.u_core_sync.stage1*/D]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to $status_sync
set_false_path -hold -from [get_clocks core_clk] -to $status_sync

# The held access is loaded with the request and read two or more core edges after it is synchronized.
set held_access [get_cells u_ahb.u_held.value*]
set access_copy [get_pins u_regs.u_access.value*/D]
set_max_delay 941 -ignore_clock_latency -from $held_access -to $access_copy
set_false_path -hold -from $held_access -to $access_copy

# The read word is loaded with the acknowledge and read two or more hclk edges after it is synchronized.
set read_word [get_cells u_regs.u_read.value*]
set read_copy [get_pins u_ahb.u_read.value*/D]
set_max_delay 941 -ignore_clock_latency -from $read_word -to $read_copy
set_false_path -hold -from $read_word -to $read_copy

# The reset pins are asynchronous and reach only the clear pins of the reset synchronizers, which
# release on their own clock. The bound keeps each pin's wire within one period of its clock.
set_max_delay 941 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# A zero outside delay gives the reset pins a clock for the timer, and the bounds above time them.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ahb_outside 0 [get_ports hresetn]

# scan
# The tester never shifts at the core rate, but timing the scan ports keeps every scan flop
# constrained, and their hold is the one that the shift mode needs too. The outside gets 30% of
# the period, as the tester does in the shift mode. The last chain runs through the hclk
# registers and the others through core_clk registers.
set chains [llength [get_ports scan_in[*]]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set outside [expr {$chain == $chains - 1 ? $ahb_outside : $core_outside}]
  set period [expr {$chain == $chains - 1 ? 2000 : 941}]
  set_input_delay {*}$outside -max [expr {0.3 * $period}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max [expr {0.3 * $period}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
