# rtd_slice layout picture of one stage
set build $::env(BLOCK_BUILD)
set stage $::env(PICTURE_STAGE)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $build/$stage/rtd_slice.def

# Rows, supply nets and taps are left out, so that the SRAMs and the logic stand out.
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Rows/asap7sc7p5t false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Welltap false} \
  $build/$stage/rtd_slice.png
