source $::env(FLOW_DIR)/common.tcl
source $flow_dir/routed_rules.tcl

set ::clock_tree_built 1
open_stage cts {ss ff}
read_flow_constraints

# the router's own options, where the tools give a hook
if {[env_list ROUTE_HOOK] ne ""} {
  source $::env(ROUTE_HOOK)
}

# global route
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
set out [open $reports/route_global.rpt w]
puts $out [format "before repair  setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# repair on the global routes, which foretell the extracted wires, so that detailed routing
# starts from met timing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
puts $out [format "after repair   setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $out
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/route_global_paths.rpt

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers($level) -] 0] \
  -top_routing_layer [lindex [split $signal_layers($level) -] 1] -verbose 1
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
}

# fill after routing: filler cells have rails alone, so no wire is disturbed
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/route_legality.rpt

# the database and the DEF are written before extraction, which drops the router's patches
save_stage routed
report_routed route
