create_clock -name clk -period 943 [get_ports clk]
create_clock -name clk_adc -period 12219 [get_ports clk_adc]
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

# functional mode holds the scan muxes, the clock gates' test enables and the partitions' reset
# bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# the tester holds scan_in low outside shift, and it reaches only scan inputs that scan_en
# turns away
set_case_analysis 0 [get_ports scan_in*]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# core clock, south and east edges
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 420 [get_ports {epoch_strobe obs_ready}]
set_input_delay {*}$outside -min 0 [get_ports {epoch_strobe obs_ready}]
set_output_delay {*}$outside -max 380 [get_ports {obs_valid obs_data*}]
set_output_delay {*}$outside -min 0 [get_ports {obs_valid obs_data*}]

# samples, west edge
set outside [at_mean_arrival clk_adc]
set_input_delay {*}$outside -max 5500 [get_ports adc_*]
set_input_delay {*}$outside -min 0 [get_ports adc_*]

# register port, north edge
set outside [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -max 5000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 5000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata*}]

# reset pins
# each reset pin is asynchronous and is sampled only by the two-flop synchronizer of its own
# domain, so it is bounded by that domain's period and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 12219 -ignore_clock_latency -from [get_ports rst_adc_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports {rst_n rst_adc_n rst_reg_n}]

# sample crossing
# the toggle and the adc reset state enter two-flop synchronizers, and the held word is
# stable for eight clk_adc cycles and is taken two core cycles after its toggle. one core
# period bounds all three, and hold does not apply between the unrelated clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk]

# register bridge crossing
# the request level, the core's done level and reset mark, and the register side's return of the
# mark enter two-flop synchronizers. the request fields are held while the request level is set.
# the read data are held from the done that they come with until the register side has loaded
# them, because the core starts no access before the request level falls, nor after a core reset
# before the return of its mark is withdrawn. one core period bounds every path in both
# directions.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]

# scan outputs
# nobody reads scan_out outside shift, so it takes no clock here. it is bounded by the 10 ns
# shift period, the only rate at which it carries data.
set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
