source $::env(FLOW_DIR)/common.tcl

# one corner a session, so that each view keeps its own clock-to-output
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
read_db $level_dir/final.odb
read_timing [list $corner]
read_constraints

# the kit has one set of extraction rules, so the parasitics of every corner are the same
extract_parasitics -ext_model_file [kit_file rcx_patterns.rules]
write_spef $level_dir/abstract/${level}_$corner.spef
read_spef -corner $corner $level_dir/abstract/${level}_$corner.spef

write_timing_model -corner $corner -library_name ${level}_$corner -cell_name $level \
  $level_dir/abstract/${level}_$corner.lib
report_clock_latency > $reports/views_${corner}_clock.rpt
report_checks -path_delay min_max -format full_clock_expanded > $reports/views_${corner}_paths.rpt
