name,figure,value
trk_part,cell_area_um2,2493.79
trk_part,core_area_um2,10314.2
trk_part,die_area_um2,10537
trk_part,excepted_endpoints,8
trk_part,exceptions,6
trk_part,hold_slack_ns,0.000872
trk_part,max_delays_ns,10
trk_part,period_ns,0.943
trk_part,power_mw,43.1929
trk_part,setup_slack_ns,0.049582
trk_part,synth_cells,13072
trk_part,timed_endpoints,18915
trk_part,wire_length_um,142341
trk_top,bench_block_cycles,16896
trk_top,cell_area_um2,4803.89
trk_top,core_area_um2,57983.8
trk_top,die_area_um2,60147.3
trk_top,excepted_endpoints,21746
trk_top,exceptions,24
trk_top,hold_slack_ns,0.006002
trk_top,max_delays_ns,23.162
trk_top,period_ns,0.943
trk_top,power_mw,206.601
trk_top,setup_slack_ns,0.072907
trk_top,synth_cells,21905
trk_top,timed_endpoints,29969
trk_top,wire_length_um,406461
