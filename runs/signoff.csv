name,figure,value
gdc,bench_cycles,26206
gdc,bench_idle_end_ns,18459
gdc,bench_idle_start_ns,15959
gdc,bench_load_end_ns,24188
gdc,bench_load_start_ns,1003
gdc,bench_throughput_mpix_s,4240
gdc,cell_area_um2,13096.8
gdc,core_area_um2,34692.6
gdc,die_area_um2,36334.4
gdc,excepted_endpoints,9339
gdc,exceptions,23
gdc,hold_slack_ns,0.005825
gdc,max_delays_ns,6.085
gdc,period_ns,10
gdc,power_mw,87.5944
gdc,setup_slack_ns,0.034542
gdc,synth_cells,75068
gdc,timed_endpoints,76764
gdc,wire_length_um,633320
