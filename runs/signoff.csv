name,figure,value
trk_part,cell_area_um2,2473.77
trk_part,core_area_um2,10315.6
trk_part,die_area_um2,10536.7
trk_part,excepted_endpoints,8
trk_part,exceptions,7
trk_part,hold_slack_ns,0.009711
trk_part,max_delays_ns,10
trk_part,period_ns,0.943
trk_part,power_mw,43.1515
trk_part,setup_slack_ns,0.055707
trk_part,synth_cells,13097
trk_part,timed_endpoints,15548
trk_part,wire_length_um,135141
trk_top,bench_block_cycles,16896
trk_top,cell_area_um2,3960.39
trk_top,core_area_um2,57135.5
trk_top,die_area_um2,59249.3
trk_top,excepted_endpoints,780
trk_top,exceptions,25
trk_top,hold_slack_ns,0.008947
trk_top,max_delays_ns,23.162
trk_top,period_ns,0.943
trk_top,power_mw,205.212
trk_top,setup_slack_ns,0.059813
trk_top,synth_cells,18124
trk_top,timed_endpoints,22184
trk_top,wire_length_um,332993
