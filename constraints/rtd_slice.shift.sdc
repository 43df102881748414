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

# The chains run through the spine's stations like the functional ports, but the tester's clock is
# slow, so the scan ports get a fifth of its period each way.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 2000 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 2000 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# The functional ports hold still while the chains shift, and get the same fifth.
set held_inputs [get_ports {core_rst_n in_valid in_data[*] out_credit link_usable[*] threshold[*] aging_tick}]
set_input_delay {*}$outside -max 2000 $held_inputs
set_input_delay {*}$outside -min 0 $held_inputs
set held_outputs [get_ports {in_credit in_pause out_valid out_data[*]}]
set_output_delay {*}$outside -max 2000 $held_outputs
set_output_delay {*}$outside -min 0 $held_outputs
