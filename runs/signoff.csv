name,figure,value
cdu,bench_branch_miss_end_ns,28037.5
cdu,bench_branch_miss_start_ns,23018.8
cdu,bench_hit_latency_cycles,5
cdu,bench_lines_per_100_cycles,83.33
cdu,bench_miss_latency_cycles,10
cdu,cell_area_um2,1.21476e+06
cdu,core_area_um2,4.08289e+06
cdu,die_area_um2,4.11381e+06
cdu,excepted_endpoints,0
cdu,exceptions,1
cdu,hold_slack_ns,0.063969
cdu,period_ns,6.25
cdu,power_mw,91.9431
cdu,setup_slack_ns,0.058719
cdu,synth_cells,54191
cdu,timed_endpoints,55040
cdu,wire_length_um,5.6808e+06
