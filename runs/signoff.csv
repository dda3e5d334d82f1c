name,figure,value
dfu_bank,bench_hit_queries_per_cycle,1
dfu_bank,bench_window_end_ns,6894
dfu_bank,bench_window_start_ns,3894
dfu_bank,cell_area_um2,959.597
dfu_bank,core_area_um2,12458.4
dfu_bank,die_area_um2,12509.5
dfu_bank,excepted_endpoints,0
dfu_bank,exceptions,2
dfu_bank,hold_slack_ns,0.005068
dfu_bank,period_ns,1
dfu_bank,power_mw,29.8487
dfu_bank,setup_slack_ns,0.067323
dfu_bank,synth_cells,3586
dfu_bank,timed_endpoints,9202
dfu_bank,wire_length_um,112968
dfu_fe,bench_hit_queries_per_cycle,1
dfu_fe,bench_window_end_ns,6894
dfu_fe,bench_window_start_ns,3894
dfu_fe,cell_area_um2,5963.02
dfu_fe,core_area_um2,14037.3
dfu_fe,die_area_um2,14145.3
dfu_fe,excepted_endpoints,0
dfu_fe,exceptions,2
dfu_fe,hold_slack_ns,0.004046
dfu_fe,period_ns,1
dfu_fe,power_mw,78.1086
dfu_fe,setup_slack_ns,0.052082
dfu_fe,synth_cells,29370
dfu_fe,timed_endpoints,35918
dfu_fe,wire_length_um,301000
dfu_top,bench_hit_queries_per_cycle,1
dfu_top,bench_window_end_ns,6894
dfu_top,bench_window_start_ns,3894
dfu_top,cell_area_um2,3238.19
dfu_top,core_area_um2,82103.9
dfu_top,die_area_um2,82217.3
dfu_top,excepted_endpoints,976
dfu_top,exceptions,7
dfu_top,hold_slack_ns,0.012896
dfu_top,max_delays_ns,1
dfu_top,period_ns,1
dfu_top,power_mw,207.076
dfu_top,setup_slack_ns,0.050028
dfu_top,synth_cells,10384
dfu_top,timed_endpoints,25232
dfu_top,wire_length_um,670430
dfu_top-rev2,bench_hit_queries_per_cycle,1
dfu_top-rev2,bench_window_end_ns,6894
dfu_top-rev2,bench_window_start_ns,3894
dfu_top-rev2,cell_area_um2,3305.97
dfu_top-rev2,core_area_um2,82103.9
dfu_top-rev2,die_area_um2,82217.3
dfu_top-rev2,excepted_endpoints,976
dfu_top-rev2,exceptions,7
dfu_top-rev2,hold_slack_ns,0.009536
dfu_top-rev2,max_delays_ns,1
dfu_top-rev2,period_ns,1
dfu_top-rev2,power_mw,207.325
dfu_top-rev2,setup_slack_ns,0.044666
dfu_top-rev2,synth_cells,10327
dfu_top-rev2,timed_endpoints,25222
dfu_top-rev2,wire_length_um,669249
