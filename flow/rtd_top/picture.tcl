# rtd_top layout picture after placement: cell density over the outline, with the slices,
# stations and bands
set build $::env(BLOCK_BUILD)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $build/place/rtd_top.def

# Only the viewer draws the density map, so it runs here, offscreen.
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution 0.75 $::env(BLOCK_BUILD)/place/rtd_top.png
} false
