name,figure,value
tpp,bench_cycles_per_event,3
tpp,bench_latency_cycles,17.68
tpp,cell_area_um2,737394
tpp,core_area_um2,2.71091e+06
tpp,die_area_um2,2.78493e+06
tpp,excepted_endpoints,4866
tpp,exceptions,22
tpp,hold_slack_ns,0.052255
tpp,max_delays_ns,9
tpp,period_ns,8.3167
tpp,power_mw,73.2174
tpp,setup_slack_ns,0.870629
tpp,synth_cells,22469
tpp,timed_endpoints,36222
tpp,wire_length_um,2.50694e+06
