# rtd_slice, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its arcs get twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# Shift is off in this mode: the SRAM enables and clock gates see scan_en low.
set_case_analysis 0 [get_ports scan_en]

# port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every port meets a station register beside the slice pins, one cycle away. Outside the slice
# are the station's clock-to-output (about 115 ps for SDFHx1 at SS) or its setup (about 45 ps),
# a buffered wire and the skew between the trees, and each side of the hop gets 30% of the period.
set outside [at_mean_arrival core_clk]
set slice_inputs [get_ports {core_rst_n in_valid in_data[*] out_credit link_usable[*] threshold[*] aging_tick}]
set_input_delay {*}$outside -max 282 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs

set slice_outputs [get_ports {in_credit in_pause in_entry[*] out_valid out_data[*]}]
set_output_delay {*}$outside -max 282 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

# The scan ports carry no data with scan_en at 0, but a false path would leave the first flop of
# each chain unconstrained, so they get the same budget as the rest.
set_input_delay {*}$outside -max 282 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 282 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
