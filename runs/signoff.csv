name,figure,value
lrn_tile-func,bench_latency_cycles,5
lrn_tile-func,bench_wavefront_rate_pct,100
lrn_tile-func,cell_area_um2,3035.95
lrn_tile-func,core_area_um2,4806.62
lrn_tile-func,die_area_um2,5119.1
lrn_tile-func,excepted_endpoints,12
lrn_tile-func,exceptions,10
lrn_tile-func,hold_slack_ns,0.004939
lrn_tile-func,max_delays_ns,1
lrn_tile-func,period_ns,1
lrn_tile-func,power_mw,8.98959
lrn_tile-func,setup_slack_ns,0.027955
lrn_tile-func,synth_cells,13630
lrn_tile-func,timed_endpoints,31430
lrn_tile-func,wire_length_um,125128
lrn_tile-shift,bench_latency_cycles,5
lrn_tile-shift,bench_wavefront_rate_pct,100
lrn_tile-shift,cell_area_um2,3035.95
lrn_tile-shift,core_area_um2,4806.62
lrn_tile-shift,die_area_um2,5119.1
lrn_tile-shift,excepted_endpoints,12
lrn_tile-shift,exceptions,10
lrn_tile-shift,hold_slack_ns,0.004939
lrn_tile-shift,max_delays_ns,1
lrn_tile-shift,period_ns,1
lrn_tile-shift,power_mw,1.65716
lrn_tile-shift,setup_slack_ns,0.027955
lrn_tile-shift,synth_cells,13630
lrn_tile-shift,timed_endpoints,31430
lrn_tile-shift,wire_length_um,125128
lrn_top-func,bench_latency_cycles,5
lrn_top-func,bench_wavefront_rate_pct,100
lrn_top-func,cell_area_um2,5604.33
lrn_top-func,core_area_um2,78073
lrn_top-func,die_area_um2,78310.3
lrn_top-func,excepted_endpoints,3959
lrn_top-func,exceptions,22
lrn_top-func,hold_slack_ns,0.006772
lrn_top-func,max_delays_ns,6
lrn_top-func,period_ns,1
lrn_top-func,power_mw,94.847
lrn_top-func,setup_slack_ns,0.039657
lrn_top-func,synth_cells,27501
lrn_top-func,timed_endpoints,61772
lrn_top-func,wire_length_um,850810
lrn_top-shift,bench_latency_cycles,5
lrn_top-shift,bench_wavefront_rate_pct,100
lrn_top-shift,cell_area_um2,5604.33
lrn_top-shift,core_area_um2,78073
lrn_top-shift,die_area_um2,78310.3
lrn_top-shift,excepted_endpoints,3959
lrn_top-shift,exceptions,22
lrn_top-shift,hold_slack_ns,0.006772
lrn_top-shift,max_delays_ns,6
lrn_top-shift,period_ns,1
lrn_top-shift,power_mw,17.1995
lrn_top-shift,setup_slack_ns,0.039657
lrn_top-shift,synth_cells,27501
lrn_top-shift,timed_endpoints,61772
lrn_top-shift,wire_length_um,850810
