# laypnr routes short trunk nets on the lower layers unless each is given its layers
set_net_routing -layers $clock_trunk_layers($level) [get_nets [lmap net [clock_trunks] {$net getName}]]
