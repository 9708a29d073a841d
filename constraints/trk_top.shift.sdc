create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_adc -period 10000 [get_ports clk_adc]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the measurement and observation srams have typical views only, so their delays take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# test mode: scan_mode passes each partition's rst_n past the partition's own reset register for
# the whole test, and scan_en toggles between shift (scan inputs selected, every clock gate open) and capture, both at the test
# clock. scan_en is timed as an input rather than held at 1: a constant 1 on the clock gates'
# test enable leaves the timer only the gates' fall-only conditional arc, so the flops behind
# them would see no rising clock edge and get no check in this mode.
set_case_analysis 1 [get_ports scan_mode]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# core clock
# scan_en reaches the registers of all three clocks, so it is timed against each
# chains 0 to 15 run through the partitions and then through segments of the top's core
# registers, and 16 and 17 through the rest of them
set outside [at_mean_arrival clk]
set core_inputs [get_ports {epoch_strobe obs_ready scan_en}]
set core_outputs [get_ports {obs_valid obs_data*}]
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# sample clock
set outside [at_mean_arrival clk_adc]
set sample_inputs [get_ports {adc_* scan_in[18]}]
set_input_delay {*}$outside -max 3000 $sample_inputs
set_input_delay {*}$outside -min 0 $sample_inputs
set_input_delay {*}$outside -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[18]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[18]}]

# register clock
set outside [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[19]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[19]}]
set_input_delay {*}$outside -max 3000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_input_delay {*}$outside -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$outside -max 3000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# reset pins
# each reset pin is asynchronous and reaches only the first flop of its domain's synchronizer.
# the tester holds it while shifting and capturing, so one shift period bounds it and it has no
# hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n rst_adc_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_adc_n rst_reg_n}]

# crossings
# every register takes its scan input while shifting, so the functional crossings carry
# nothing here. they are still bounded by one shift period, and hold does not apply across
# the separate clock pins.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
