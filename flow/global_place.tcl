source $::env(FLOW_DIR)/common.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl

open_stage floorplan

scan_swap

# spare groups stand fixed before the first placement, off the scan chains
place_spares $spare_groups $spare_clock

# first placement, by wire length, gives the places that the chains follow
global_placement -density $place_density -skip_io
write_chains [scan_stitch $scan_plan $scan_band $scan_axis $scan_through $scan_reference] \
  $reports/scan_chains.rpt

global_placement -timing_driven -density $place_density -skip_initial_place
detailed_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $reports/global_place_paths.rpt
report_wns > $reports/global_place_wns.rpt
report_tns >> $reports/global_place_wns.rpt
report_stage global_place
save_stage global_place
