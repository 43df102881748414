# rtd_top release 1.1: the west half of the north band, with the cells that the ECO added
set build $::env(BLOCK_BUILD)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $build/final/rtd_top.def

set block [ord::get_db_block]
set top [expr {[[$block getDieArea] yMax] / double([$block getDefUnits])}]
set width [expr {[[$block getDieArea] xMax] / double([$block getDefUnits])}]

# Only the viewer draws the layout, so it runs here, offscreen. Wires are left out, so that the
# added cells show against the released ones.
gui::show {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  select -type Inst -name {eco_*} -highlight 0
  gui::clear_selections
  save_image -area [list 0 [expr {$top - 30}] [expr {$width / 2}] $top] -resolution 0.1 $build/final/north_band.png
} false
