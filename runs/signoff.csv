name,figure,value
lpm_pipe,bench_latency_cycles,12
lpm_pipe,bench_lookups_per_kcycle,3968.75
lpm_pipe,bench_short_route_0_us,471
lpm_pipe,bench_workload_from_ns,21004.1
lpm_pipe,bench_workload_to_ns,44034.9
lpm_pipe,cell_area_um2,1484.1
lpm_pipe,core_area_um2,14835.1
lpm_pipe,die_area_um2,15104.6
lpm_pipe,excepted_endpoints,24
lpm_pipe,exceptions,12
lpm_pipe,hold_slack_ns,0.005139
lpm_pipe,period_ns,0.833
lpm_pipe,power_mw,56.249
lpm_pipe,setup_slack_ns,9.1e-05
lpm_pipe,synth_cells,7929
lpm_pipe,timed_endpoints,17462
lpm_pipe,wire_length_um,80932.3
