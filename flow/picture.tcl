set level_dir $::env(LEVEL_DIR)
set stage $::env(STAGE)
set kit $::env(KIT_DIR)

read_lef $kit/[file tail $::env(TECH_LEF)]
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $kit/[file tail $lef]
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $level_dir/$stage.def

# a placement shows the grid over the cells, a routed level its signal layers as well
gui::set_display_controls "Layers/*" visible false
set layers {M1 M2 M5 M6 M7 M8 M9}
if {$stage ne "place"} {
  set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
}
foreach layer $layers {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/*" visible true
# a smaller copy for the run records goes where PICTURE_FILE says
set resolution 0.05
set picture $level_dir/$stage.png
if {[info exists ::env(PICTURE_FILE)]} {
  set resolution $::env(PICTURE_RESOLUTION)
  set picture $::env(PICTURE_FILE)
}
save_image -resolution $resolution $picture
