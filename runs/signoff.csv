name,figure,value
wcu,bench_bank_requests_per_cycle,3.136
wcu,bench_workload_end_ns,10373.8
wcu,bench_workload_start_ns,4113.8
wcu,cell_area_um2,10745.4
wcu,core_area_um2,49228.9
wcu,die_area_um2,49443.8
wcu,excepted_endpoints,12
wcu,exceptions,10
wcu,hold_slack_ns,0.004012
wcu,max_delays_ns,13.75
wcu,period_ns,1.25
wcu,power_mw,103.66
wcu,setup_slack_ns,0.013668
wcu,synth_cells,55566
wcu,timed_endpoints,54854
wcu,wire_length_um,835321
