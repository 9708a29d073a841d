name,figure,value
trk_part,cell_area_um2,2442.6
trk_part,core_area_um2,10228.4
trk_part,die_area_um2,10448.4
trk_part,excepted_endpoints,8
trk_part,exceptions,7
trk_part,hold_slack_ns,0.011267
trk_part,max_delays_ns,10
trk_part,period_ns,0.943
trk_part,power_mw,42.9894
trk_part,setup_slack_ns,0.068171
trk_part,synth_cells,12812
trk_part,timed_endpoints,15288
trk_part,wire_length_um,134856
