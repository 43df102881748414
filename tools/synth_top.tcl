# Synthesis of rtd_top at the ASAP7 slow corner, run by gatesyn from top.mk. The slices stay
# instances, timed by the slice's own view.
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# slow-corner cells, then the slice's view, since the first library sets the units
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Before the slice has its views, as in CI, it stays a black box with the ports of its RTL, and
# the paths to and from it are only estimated. The layout stages need the views.
set sources $::env(SYNTH_FILES)
set boxes {}
if {[file exists $::env(SLICE_LIB)] && [file exists $::env(SLICE_LEF)]} {
  read_liberty $::env(SLICE_LIB)
  read_lef $::env(SLICE_LEF)
} else {
  puts "synthesis: no slice views at $::env(SLICE_LIB), so rtd_slice stays a black box"
  lappend sources {*}$::env(SYNTH_SLICE_RTL)
  set boxes [list -blackbox rtd_slice]
}

# The two reset synchronizers need the clear flop DFFASRHQNx1, so unlike the slice the top keeps
# it; every other flop is swapped for a scan flop after the floorplan.
set_dont_use {*DFFHQx4* *DFFL* *DHL* *DLL* *SDF* *ICGx[2-8]* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers keep their names and polarity, so the netlist pairs with the RTL for the proof.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top rtd_top {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
report_estimate > $out/estimate.txt
write_netlist $out/rtd_top.v
