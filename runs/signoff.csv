name,figure,value
gdc,bench_cycles,26206
gdc,bench_idle_end_ns,18459
gdc,bench_idle_start_ns,15959
gdc,bench_load_end_ns,24188
gdc,bench_load_start_ns,1003
gdc,bench_throughput_mpix_s,4240
gdc,cell_area_um2,13412.4
gdc,core_area_um2,34692.6
gdc,die_area_um2,36334.4
gdc,excepted_endpoints,9334
gdc,exceptions,23
gdc,hold_slack_ns,0.006754
gdc,max_delays_ns,6.085
gdc,period_ns,10
gdc,power_mw,87.7175
gdc,setup_slack_ns,0.050586
gdc,synth_cells,75361
gdc,timed_endpoints,76776
gdc,wire_length_um,657541
gdc_1200,bench_cycles,26421
gdc_1200,bench_idle_end_ns,17481
gdc_1200,bench_idle_start_ns,14981
gdc_1200,bench_load_end_ns,21412
gdc_1200,bench_load_start_ns,932
gdc_1200,bench_throughput_mpix_s,4800
gdc_1200,cell_area_um2,13536.7
gdc_1200,core_area_um2,34692.6
gdc_1200,die_area_um2,36334.4
gdc_1200,excepted_endpoints,9346
gdc_1200,exceptions,23
gdc_1200,hold_slack_ns,0.006633
gdc_1200,max_delays_ns,5.755
gdc_1200,period_ns,10
gdc_1200,power_mw,98.2251
gdc_1200,setup_slack_ns,0.034641
gdc_1200,synth_cells,76747
gdc_1200,timed_endpoints,76788
gdc_1200,wire_length_um,647569
gdc_compact,bench_cycles,26206
gdc_compact,bench_idle_end_ns,18459
gdc_compact,bench_idle_start_ns,15959
gdc_compact,bench_load_end_ns,24188
gdc_compact,bench_load_start_ns,1003
gdc_compact,bench_throughput_mpix_s,4240
gdc_compact,cell_area_um2,13306.5
gdc_compact,core_area_um2,29948.5
gdc_compact,die_area_um2,31476
gdc_compact,excepted_endpoints,9346
gdc_compact,exceptions,23
gdc_compact,hold_slack_ns,0.00729
gdc_compact,max_delays_ns,6.085
gdc_compact,period_ns,10
gdc_compact,power_mw,88.107
gdc_compact,setup_slack_ns,0.039633
gdc_compact,synth_cells,75251
gdc_compact,timed_endpoints,76788
gdc_compact,wire_length_um,617092
gdc_eco1,bench_cycles,26206
gdc_eco1,bench_idle_end_ns,18459
gdc_eco1,bench_idle_start_ns,15959
gdc_eco1,bench_load_end_ns,24188
gdc_eco1,bench_load_start_ns,1003
gdc_eco1,bench_throughput_mpix_s,4240
gdc_eco1,cell_area_um2,13412.4
gdc_eco1,core_area_um2,34692.6
gdc_eco1,die_area_um2,36334.4
gdc_eco1,excepted_endpoints,9346
gdc_eco1,exceptions,23
gdc_eco1,hold_slack_ns,0.006788
gdc_eco1,max_delays_ns,6.085
gdc_eco1,period_ns,10
gdc_eco1,power_mw,87.725
gdc_eco1,setup_slack_ns,0.050592
gdc_eco1,synth_cells,75251
gdc_eco1,timed_endpoints,76782
gdc_eco1,wire_length_um,657967
