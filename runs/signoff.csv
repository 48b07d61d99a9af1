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
tpp_eco1,bench_cycles_per_event,3
tpp_eco1,bench_latency_cycles,17.68
tpp_eco1,cell_area_um2,741939
tpp_eco1,core_area_um2,2.71091e+06
tpp_eco1,die_area_um2,2.78493e+06
tpp_eco1,excepted_endpoints,4890
tpp_eco1,exceptions,22
tpp_eco1,hold_slack_ns,0.059718
tpp_eco1,max_delays_ns,9
tpp_eco1,period_ns,8.3167
tpp_eco1,power_mw,73.5365
tpp_eco1,setup_slack_ns,0.415611
tpp_eco1,synth_cells,22656
tpp_eco1,timed_endpoints,36390
tpp_eco1,wire_length_um,2.59524e+06
tpp_lp,bench_cycles_per_event,3
tpp_lp,bench_latency_cycles,17.68
tpp_lp,cell_area_um2,743429
tpp_lp,core_area_um2,2.71091e+06
tpp_lp,die_area_um2,2.78493e+06
tpp_lp,excepted_endpoints,4996
tpp_lp,exceptions,24
tpp_lp,hold_slack_ns,0.069104
tpp_lp,max_delays_ns,9
tpp_lp,period_ns,8.3167
tpp_lp,power_mw,71.7666
tpp_lp,setup_slack_ns,1.00897
tpp_lp,synth_cells,23349
tpp_lp,timed_endpoints,37224
tpp_lp,wire_length_um,2.48311e+06
