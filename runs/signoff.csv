name,figure,value
cpr_tile,bench_latency_max_cycles,28
cpr_tile,bench_latency_min_cycles,28
cpr_tile,bench_symbols_per_cycle,8
cpr_tile,cell_area_um2,2615.8
cpr_tile,core_area_um2,4550.21
cpr_tile,die_area_um2,4847.53
cpr_tile,excepted_endpoints,0
cpr_tile,exceptions,2
cpr_tile,hold_slack_ns,0.015825
cpr_tile,period_ns,0.888
cpr_tile,power_mw,8.49551
cpr_tile,setup_slack_ns,0.007442
cpr_tile,synth_cells,18293
cpr_tile,timed_endpoints,5940
cpr_tile,wire_length_um,65819.4
cpr_top,bench_latency_max_cycles,28
cpr_top,bench_latency_min_cycles,28
cpr_top,bench_symbols_per_cycle,8
cpr_top,cell_area_um2,3243.92
cpr_top,core_area_um2,61599.9
cpr_top,die_area_um2,62743
cpr_top,excepted_endpoints,556
cpr_top,exceptions,10
cpr_top,hold_slack_ns,0.00913
cpr_top,max_delays_ns,0.888
cpr_top,period_ns,0.888
cpr_top,power_mw,108.163
cpr_top,setup_slack_ns,0.013238
cpr_top,synth_cells,21274
cpr_top,timed_endpoints,11072
cpr_top,wire_length_um,188140
