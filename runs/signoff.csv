name,figure,value
dmr,bench_idle_bypass_end_ns,279361
dmr,bench_idle_bypass_start_ns,1160.1
dmr,bench_idle_end_ns,697088
dmr,bench_idle_hold_start_ns,280214
dmr,bench_latency_clocks,22
dmr,bench_sustained_msps,147.7
dmr,bench_workload_end_ns,418034
dmr,bench_workload_start_ns,1160.1
dmr,cell_area_um2,454307
dmr,core_area_um2,3.33572e+06
dmr,die_area_um2,3.41503e+06
dmr,excepted_endpoints,12
dmr,exceptions,6
dmr,hold_slack_ns,0.096989
dmr,max_delays_ns,4.4
dmr,period_ns,13.333
dmr,power_mw,79.7154
dmr,setup_slack_ns,2.48969
dmr,synth_cells,26090
dmr,timed_endpoints,37940
dmr,wire_length_um,2.17526e+06
dmr-90,bench_idle_bypass_end_ns,232808
dmr-90,bench_idle_bypass_start_ns,966.7
dmr-90,bench_idle_end_ns,580924
dmr-90,bench_idle_hold_start_ns,233519
dmr-90,bench_latency_clocks,22
dmr-90,bench_sustained_msps,177.2
dmr-90,bench_workload_end_ns,348372
dmr-90,bench_workload_start_ns,966.7
dmr-90,cell_area_um2,454307
dmr-90,core_area_um2,3.33572e+06
dmr-90,die_area_um2,3.41503e+06
dmr-90,excepted_endpoints,12
dmr-90,exceptions,6
dmr-90,hold_slack_ns,0.096989
dmr-90,max_delays_ns,3.7
dmr-90,period_ns,11.111
dmr-90,power_mw,95.6272
dmr-90,setup_slack_ns,0.412342
dmr-90,synth_cells,26090
dmr-90,timed_endpoints,37940
dmr-90,wire_length_um,2.17526e+06
dmr-eco,bench_idle_bypass_end_ns,279334
dmr-eco,bench_idle_bypass_start_ns,1133.4
dmr-eco,bench_idle_end_ns,697062
dmr-eco,bench_idle_hold_start_ns,280187
dmr-eco,bench_latency_clocks,22
dmr-eco,bench_sustained_msps,147.7
dmr-eco,bench_workload_end_ns,418008
dmr-eco,bench_workload_start_ns,1133.4
dmr-eco,cell_area_um2,488328
dmr-eco,core_area_um2,3.33572e+06
dmr-eco,die_area_um2,3.41503e+06
dmr-eco,excepted_endpoints,12
dmr-eco,exceptions,6
dmr-eco,hold_slack_ns,0.082895
dmr-eco,max_delays_ns,4.4
dmr-eco,period_ns,13.333
dmr-eco,power_mw,79.7628
dmr-eco,setup_slack_ns,0.654316
dmr-eco,synth_cells,24512
dmr-eco,timed_endpoints,42254
dmr-eco,wire_length_um,2.07605e+06
