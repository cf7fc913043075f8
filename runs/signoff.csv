name,figure,value
lpm_pipe,bench_latency_cycles,12
lpm_pipe,bench_lookups_per_kcycle,3968.75
lpm_pipe,bench_short_route_0_us,470.9
lpm_pipe,bench_workload_from_ns,40303
lpm_pipe,bench_workload_to_ns,75275.7
lpm_pipe,cell_area_um2,1530.1
lpm_pipe,core_area_um2,14835.1
lpm_pipe,die_area_um2,15104.6
lpm_pipe,excepted_endpoints,24
lpm_pipe,exceptions,11
lpm_pipe,hold_slack_ns,0.009386
lpm_pipe,period_ns,0.833
lpm_pipe,power_mw,56.4425
lpm_pipe,setup_slack_ns,0.003944
lpm_pipe,synth_cells,8026
lpm_pipe,timed_endpoints,19576
lpm_pipe,wire_length_um,85752.1
setebos_lpm,bench_latency_cycles,12
setebos_lpm,bench_lookups_per_kcycle,3968.75
setebos_lpm,bench_short_route_0_us,470.9
setebos_lpm,bench_workload_from_ns,40303
setebos_lpm,bench_workload_to_ns,75275.7
setebos_lpm,cell_area_um2,5152.97
setebos_lpm,core_area_um2,92446.3
setebos_lpm,die_area_um2,94000.5
setebos_lpm,excepted_endpoints,2365
setebos_lpm,exceptions,49
setebos_lpm,hold_slack_ns,0.00358
setebos_lpm,max_delays_ns,0.833
setebos_lpm,period_ns,0.833
setebos_lpm,power_mw,248.42
setebos_lpm,setup_slack_ns,0.005287
setebos_lpm,synth_cells,32991
setebos_lpm,timed_endpoints,62210
setebos_lpm,wire_length_um,276556
