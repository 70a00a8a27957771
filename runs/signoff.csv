name,figure,value
cpr_tile,bench_latency_max_cycles,28
cpr_tile,bench_latency_min_cycles,28
cpr_tile,bench_symbols_per_cycle,8
cpr_tile,cell_area_um2,2637.92
cpr_tile,core_area_um2,4151.67
cpr_tile,die_area_um2,4453.32
cpr_tile,excepted_endpoints,0
cpr_tile,exceptions,2
cpr_tile,hold_slack_ns,0.016181
cpr_tile,period_ns,0.888
cpr_tile,power_mw,8.77333
cpr_tile,setup_slack_ns,0.026885
cpr_tile,synth_cells,18293
cpr_tile,timed_endpoints,5940
cpr_tile,wire_length_um,66187.1
