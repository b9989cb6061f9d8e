name,figure,value
nzc,bench_latency_cycles,16
nzc,bench_throughput_pct,100
nzc,cell_area_um2,3929.92
nzc,core_area_um2,96932.7
nzc,die_area_um2,98259.3
nzc,excepted_endpoints,84
nzc,exceptions,12
nzc,hold_slack_ns,0.008935
nzc,max_delays_ns,1
nzc,period_ns,1
nzc,power_mw,156.561
nzc,setup_slack_ns,0.020064
nzc,synth_cells,21323
nzc,timed_endpoints,19202
nzc,wire_length_um,329358
nzc_eco,bench_latency_cycles,16
nzc_eco,bench_throughput_pct,100
nzc_eco,cell_area_um2,3973.22
nzc_eco,core_area_um2,96932.7
nzc_eco,die_area_um2,98259.3
nzc_eco,excepted_endpoints,84
nzc_eco,exceptions,12
nzc_eco,hold_slack_ns,0.011368
nzc_eco,max_delays_ns,1
nzc_eco,period_ns,1
nzc_eco,power_mw,156.68
nzc_eco,setup_slack_ns,0.002752
nzc_eco,synth_cells,21350
nzc_eco,timed_endpoints,19164
nzc_eco,wire_length_um,329885
nzc_tile,bench_latency_cycles,7
nzc_tile,bench_throughput_pct,100
nzc_tile,cell_area_um2,3458.54
nzc_tile,core_area_um2,5686.78
nzc_tile,die_area_um2,6017.22
nzc_tile,excepted_endpoints,8
nzc_tile,exceptions,4
nzc_tile,hold_slack_ns,0.022526
nzc_tile,period_ns,1
nzc_tile,power_mw,12.736
nzc_tile,setup_slack_ns,0.082295
nzc_tile,synth_cells,24005
nzc_tile,timed_endpoints,9511
nzc_tile,wire_length_um,103647
