name,figure,value
gdc,bench_cycles,26206
gdc,bench_idle_end_ns,18457
gdc,bench_idle_start_ns,15957
gdc,bench_load_end_ns,24188
gdc,bench_load_start_ns,1003
gdc,bench_throughput_mpix_s,4240
gdc,cell_area_um2,12915.7
gdc,core_area_um2,34692.6
gdc,die_area_um2,36334.4
gdc,excepted_endpoints,9099
gdc,exceptions,23
gdc,hold_slack_ns,0.005639
gdc,max_delays_ns,6.085
gdc,period_ns,10
gdc,power_mw,87.6321
gdc,setup_slack_ns,0.016812
gdc,synth_cells,73275
gdc,timed_endpoints,76184
gdc,wire_length_um,629001
