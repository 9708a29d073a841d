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

# a placement shows the grid over the cells, a routed level its signal layers as well. the
# M8 and M9 mesh covers the whole top die, so it is left out
set hidden {M3 M4 M8 M9}
if {$stage ne "place"} {
  set hidden {M8 M9}
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
# a smaller copy for the run records goes where PICTURE_FILE says
set resolution 0.05
set picture $level_dir/$stage.png
if {[info exists ::env(PICTURE_FILE)]} {
  set resolution $::env(PICTURE_RESOLUTION)
  set picture $::env(PICTURE_FILE)
}
save_image -resolution $resolution {*}$options $picture
