# rtd_top, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# both clocks at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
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

# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The tester gets 30% of the shift period at every port, and the functional ports, which hold
# still while the chains shift, get the same.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {cell_valid[*] cell_data[*] link_state[*] rec_ready[*]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {cell_ready[*] rec_valid[*] rec_data[*]}]
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$ahb_outside -max 3000 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_output_delay {*}$ahb_outside -max 3000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# The last chain runs through the hclk registers and the others through core_clk registers.
set chains [llength [get_ports scan_in[*]]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set outside [expr {$chain == $chains - 1 ? $ahb_outside : $core_outside}]
  set_input_delay {*}$outside -max 3000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 3000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Clock domain crossings. No chain crosses between the clocks, but the handshake between the AHB
# slave and the register block still joins them in this mode, through rtd_sync and hold registers
# that do not change while the other side samples them. Each crossing keeps the functional bound
# of one core period in place of a timed path, and no hold check.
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
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# A zero outside delay gives the reset pins a clock for the timer, and the bound above times them.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ahb_outside 0 [get_ports hresetn]
