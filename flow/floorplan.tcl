source $::env(FLOW_DIR)/common.tcl

read_physical
read_timing
read_verilog $::env(NETLIST)
link_design $level
read_constraints

source $flow_dir/$level/outline.tcl
source $kit/tracks_$level.tcl
apply_layer_rules

lassign $macro_halo halo_x halo_y
block_halos $halo_x $halo_y
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $halo_x -halo_width_y $halo_y

source $flow_dir/$level/pins.tcl
source $flow_dir/$level/grid.tcl
pdngen -skip_trim -failed_via_report $reports/floorplan_failed_vias.rpt
grid_finish
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/floorplan_grid_$net.rpt
}

report_stage floorplan
save_stage floorplan
