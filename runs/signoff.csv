name,figure,value
trk_part,cell_area_um2,2442.32
trk_part,core_area_um2,10314.2
trk_part,die_area_um2,10537
trk_part,excepted_endpoints,8
trk_part,exceptions,6
trk_part,hold_slack_ns,0.00699
trk_part,max_delays_ns,10
trk_part,period_ns,0.943
trk_part,power_mw,43.0978
trk_part,setup_slack_ns,0.066214
trk_part,synth_cells,13097
trk_part,timed_endpoints,18915
trk_part,wire_length_um,140757
trk_top,bench_block_cycles,16896
trk_top,cell_area_um2,4717.45
trk_top,core_area_um2,57983.8
trk_top,die_area_um2,60147.3
trk_top,excepted_endpoints,21732
trk_top,exceptions,24
trk_top,hold_slack_ns,0.009285
trk_top,max_delays_ns,23.162
trk_top,period_ns,0.943
trk_top,power_mw,206.028
trk_top,setup_slack_ns,0.076952
trk_top,synth_cells,21747
trk_top,timed_endpoints,29954
trk_top,wire_length_um,407714
