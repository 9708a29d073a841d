create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the ring and state srams have typical views only, so their delays take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# functional mode holds the scan muxes and the clock gates' test enables off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# the tester holds scan_in low outside shift, and it reaches only scan inputs that scan_en
# turns away
set_case_analysis 0 [get_ports scan_in*]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# spine ports
# every port is registered on both sides. the top's side is about 60 ps of clock to output,
# 150 ps for up to 150 um of buffered wire at the slow corner and 50 ps of skew between the
# levels, so it gets 350 ps each way and the partition keeps 560 ps for its pin stage.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set spine_inputs [get_ports {rst_n smp_valid smp_data* smp_epoch cfg_valid cfg_write cfg_addr* cfg_wdata* dump_ready}]
set spine_outputs [get_ports {cfg_ready cfg_rvalid cfg_rdata* dump_valid dump_last dump_chan* dump_data*}]
set_input_delay {*}$outside -max 350 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 350 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# scan outputs
# nobody reads scan_out outside shift, so it takes no clock here. it is bounded by the 10 ns
# shift period, the only rate at which it carries data.
set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
