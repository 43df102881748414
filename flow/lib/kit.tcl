# ASAP7 views and stage files shared by every block

proc read_kit_views {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef

  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
  }
  read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
}

# Repairs keep to the synthesis cell set: no DFFHQx4, which has no scan twin, and none of the
# fractional drives, which the platform bars.
proc set_kit_dont_use {} {
  set_dont_use {*DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7*}
}

proc set_kit_wires {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {folder name} {
  file mkdir $folder
  write_db $folder/$name.odb
  write_def $folder/$name.def
  write_verilog $folder/$name.v
}
