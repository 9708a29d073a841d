source $::env(FLOW_DIR)/common.tcl

# one corner a session, so that each view keeps its own clock-to-output. the functional mode's
# view is named by level and corner, any other mode's by level, mode and corner.
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set name [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
set ::clock_tree_built 1
read_db $level_dir/final.odb
read_timing [list $corner]
read_constraints

# the kit has one set of extraction rules, so the parasitics of every corner are the same; the
# functional mode's session writes them and any other mode reads them back
if {$mode eq "func"} {
  extract_parasitics -ext_model_file [kit_file rcx_patterns.rules]
  write_spef $level_dir/abstract/${level}_$corner.spef
}
read_spef -corner $corner $level_dir/abstract/${level}_$corner.spef

write_timing_model -corner $corner -library_name $name -cell_name $level $level_dir/abstract/$name.lib
if {$mode eq "func"} {
  report_clock_latency > $reports/views_${corner}_clock.rpt
  report_checks -path_delay min_max -format full_clock_expanded > $reports/views_${corner}_paths.rpt
} else {
  report_clock_latency > $reports/views_${mode}_${corner}_clock.rpt
  report_checks -path_delay min_max -format full_clock_expanded > $reports/views_${mode}_${corner}_paths.rpt
}
