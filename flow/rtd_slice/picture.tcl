# rtd_slice layout picture after placement
set build $::env(BLOCK_BUILD)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $build/place/rtd_slice.def

save_image -resolution 0.2 \
  -display_option {Rows/asap7sc7p5t false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Welltap false} \
  $build/place/rtd_slice.png
