# rtd_slice: the slice with its spare cells highlighted
set build $::env(BLOCK_BUILD)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $build/final/rtd_slice.def

# Wires and fill are left out, so that the clusters show against the released cells.
gui::show {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  select -type Inst -name {spare_*} -highlight 0
  gui::clear_selections
  save_image -resolution 0.2 $build/final/spares.png
} false
