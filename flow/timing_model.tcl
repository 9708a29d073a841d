source $::env(FLOW_DIR)/common.tcl

# one corner a session, so that each view keeps its own clock-to-output
set corner $::env(VIEW_CORNER)
read_db $level_dir/place.odb
read_timing [list $corner]
read_constraints
estimate_parasitics -placement
write_timing_model -corner $corner -library_name ${level}_$corner -cell_name $level \
  $level_dir/abstract/${level}_$corner.lib
