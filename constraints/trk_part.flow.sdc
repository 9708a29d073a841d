# read by the layout flow alone, after the functional constraints once the tree is built.
# the shift paths are timed beside the functional ones so that hold repair covers them: scan_en
# is left free, and the scan inputs take the early budget of the shift mode.
unset_case_analysis [get_ports {scan_en scan_in*}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_in*]
