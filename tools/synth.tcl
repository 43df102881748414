# Synthesis of one block for the ASAP7 slow corner, run by gatesyn from tools.mk
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# slow-corner libraries, SRAM last since the first sets the units
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# wires from the technology
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef

# DFFHQx4 has no scan twin, the other flops and latches are not in the scan plan, and scan flops
# are swapped in after the floorplan. Clock gates come only from the wrapper's ICGx1, and the
# fractional drives are barred as in the platform.
set_dont_use {*DFFHQx4* *DFFL* *DFFASRHQN* *DHL* *DLL* *SDF* *ICGx2* *ICGx3* *ICGx4* *ICGx5* *ICGx6* *ICGx8* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers keep their names, so that the netlist pairs with the RTL, and their polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SLVT is held to a quarter of the cells by its leakage price, which is a setting of its own.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
report_estimate > $out/estimate.txt
write_netlist $out/$top.v
