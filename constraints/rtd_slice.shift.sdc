# rtd_slice, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its arcs get twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The tester gets 30% of the period at the top's pins, and the slice's scan ports are wired
# straight to them across the top, which adds up to 2 ns: 5 ns outside on every port.
set outside [at_mean_arrival core_clk]
set slice_inputs [get_ports {core_rst_n in_valid in_data[*] out_credit link_usable[*] threshold[*] aging_tick scan_in[*]}]
set_input_delay {*}$outside -max 5000 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs

set slice_outputs [get_ports {in_credit in_pause in_entry[*] out_valid out_data[*] scan_out[*]}]
set_output_delay {*}$outside -max 5000 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs
