name,figure,value
spg_lane,bench_latency,17
spg_lane,bench_samples_per_cycle,256
spg_lane,cell_area_um2,5888.96
spg_lane,core_area_um2,10918.5
spg_lane,die_area_um2,11175.7
spg_lane,excepted_endpoints,40
spg_lane,exceptions,3
spg_lane,hold_slack_ns,0.006257
spg_lane,max_delays_ns,0.888889
spg_lane,period_ns,0.888889
spg_lane,power_mw,16.6873
spg_lane,setup_slack_ns,0.02653
spg_lane,synth_cells,39905
spg_lane,timed_endpoints,28160
spg_lane,wire_length_um,186260
spg_top,bench_latency,17
spg_top,bench_samples_per_cycle,256
spg_top,cell_area_um2,5154.98
spg_top,core_area_um2,118024
spg_top,die_area_um2,120013
spg_top,excepted_endpoints,560
spg_top,exceptions,11
spg_top,hold_slack_ns,0.003086
spg_top,max_delays_ns,0.888889
spg_top,period_ns,0.888889
spg_top,power_mw,199.186
spg_top,setup_slack_ns,-0.032228
spg_top,synth_cells,28100
spg_top,timed_endpoints,40527
spg_top,wire_length_um,474507
