# read by the layout flow alone, after the functional constraints once the tree is built.
# scan_en is left free so that it gets a buffer tree and its shift paths get hold repair, and
# each scan input takes the early budget of its chain's clock in shift mode.
unset_case_analysis [get_ports {scan_en scan_in*}]

# scan_en takes the early budget of the test mode against each clock that it reaches, so that
# its own paths get hold repair too. it has no late budget here: it switches at the 10 ns test
# clock, which the test mode's constraints time.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_adc] -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_reg] -min 0 -add_delay [get_ports scan_en]

set core_chains {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_chains [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}[at_mean_arrival clk] -min 0 $core_chains
set_input_delay {*}[at_mean_arrival clk_adc] -min 0 [get_ports {scan_in[18]}]
set_input_delay {*}[at_mean_arrival clk_reg] -min 0 [get_ports {scan_in[19]}]
