# ASAP7 views and stage files shared by every block

proc read_kit_lefs {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
}

# Cell libraries of one corner (SS, TT or FF), by the platform's release of each group. The
# SRAM has a typical view only, which serves every corner.
proc kit_libraries {corner} {
  set folder $::env(PLATFORM_DIR)/lib/NLDM
  set files {}
  foreach vt {L R SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $folder/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib.gz
    }
    lappend files $folder/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  lappend files $folder/fakeram7_64x256.lib
  return $files
}

proc read_kit_views {{corner SS}} {
  read_kit_lefs
  foreach file [kit_libraries $corner] {
    read_liberty $file
  }
}

# Setup at SS and hold at SS and FF in one session, for the repairs after the clock tree.
proc read_kit_corners {} {
  define_corners slow fast
  read_kit_lefs
  foreach corner {slow fast} kit_corner {SS FF} {
    foreach file [kit_libraries $kit_corner] {
      read_liberty -corner $corner $file
    }
  }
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

# Violations in a detailed router's report
proc route_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}
