# read by the layout flow alone, after the functional constraints once the tree is built.
# the shift paths are timed beside the functional ones so that hold repair covers them: scan_en
# is left free, and scan_en and the scan inputs take the early budget of the shift mode. scan_en
# reaches every scan flop's SE pin and the test enables of the clock gates, so its own paths
# get hold repair too. it has no late budget here: it switches at the 10 ns test clock, which
# the test mode's constraints time.
unset_case_analysis [get_ports {scan_en scan_in*}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_en scan_in*}]
