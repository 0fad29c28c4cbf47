name,figure,value
cdu,bench_branch_miss_end_ns,28037.5
cdu,bench_branch_miss_start_ns,23018.8
cdu,bench_hit_latency_cycles,5
cdu,bench_hit_loop_end_ns,32984.4
cdu,bench_hit_loop_start_ns,28959.4
cdu,bench_lines_per_100_cycles,83.33
cdu,bench_miss_latency_cycles,10
cdu,bench_quiet_end_ns,36778.1
cdu,bench_quiet_start_ns,33028.1
cdu,bench_stream_end_ns,22528.1
cdu,bench_stream_start_ns,14728.1
cdu,cell_area_um2,1.24455e+06
cdu,core_area_um2,4.12751e+06
cdu,die_area_um2,4.1586e+06
cdu,excepted_endpoints,0
cdu,exceptions,1
cdu,hold_slack_ns,0.081696
cdu,period_ns,6.25
cdu,power_mw,44.7269
cdu,setup_slack_ns,0.365136
cdu,synth_cells,54092
cdu,timed_endpoints,55839
cdu,wire_length_um,5.67952e+06
