create_clock -name clk -period 10000 [get_ports clk]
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

# test mode: scan_mode passes rst_n past its register for the whole test, and scan_en toggles
# between shift (scan inputs selected, every clock gate open) and capture, both at the test
# clock. scan_en is timed as an input rather than held at 1: a constant 1 on the clock gates'
# test enable leaves the timer only the gates' fall-only conditional arc, so the flops behind
# them would see no rising clock edge and get no check in this mode.
set_case_analysis 1 [get_ports scan_mode]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# spine ports
set spine_inputs [get_ports {rst_n smp_valid smp_data* smp_epoch cfg_valid cfg_write cfg_addr* cfg_wdata* dump_ready}]
set spine_outputs [get_ports {cfg_ready cfg_rvalid cfg_rdata* dump_valid dump_last dump_chan* dump_data*}]
set_input_delay {*}$outside -max 3000 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 3000 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# scan pins
# the chains and scan_en run from the top's south pins to this partition without a register, so
# 500 ps of top wiring is added to the 3 ns that the tester takes at those pins.
set_input_delay {*}$outside -max 3500 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 3500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
