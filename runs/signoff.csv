name,figure,value
wcu,bench_bank_requests_per_cycle,3.136
wcu,bench_workload_end_ns,10373.8
wcu,bench_workload_start_ns,4113.8
wcu,cell_area_um2,10909.5
wcu,core_area_um2,51017.5
wcu,die_area_um2,51236.5
wcu,excepted_endpoints,12
wcu,exceptions,10
wcu,hold_slack_ns,0.001704
wcu,max_delays_ns,13.75
wcu,period_ns,1.25
wcu,power_mw,103.691
wcu,setup_slack_ns,0.049151
wcu,synth_cells,55892
wcu,timed_endpoints,57108
wcu,wire_length_um,794400
