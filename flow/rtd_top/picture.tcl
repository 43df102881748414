# rtd_top layout picture: cell density after placement, or the routed wires of the final layout,
# over the outline with the slices, stations and bands
set build $::env(BLOCK_BUILD)
set platform $::env(PLATFORM_DIR)
set stage $::env(PICTURE_STAGE)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $build/$stage/rtd_top.def

# Only the viewer draws the layout, so it runs here, offscreen. The routed picture leaves out
# the grid on M8 and M9, which would cover everything below it.
gui::show {
  gui::set_display_controls "Instances/Physical/*" visible false
  if {$stage eq "place"} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  } else {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Layers/M8" visible false
    gui::set_display_controls "Layers/M9" visible false
    gui::set_display_controls "Layers/V8" visible false
  }
  save_image -resolution 0.75 $build/$stage/rtd_top.png
} false
