name,figure,value
gwf_slice,bench_bist_cycles,2568
gwf_slice,bench_idle_latency_cycles,12
gwf_slice,bench_port_throughput_permille,1000
gwf_slice,bench_workload_end_ns,17797
gwf_slice,bench_workload_start_ns,14629
gwf_slice,cell_area_um2,3000.01
gwf_slice,core_area_um2,7188.29
gwf_slice,die_area_um2,7569.47
gwf_slice,excepted_endpoints,0
gwf_slice,exceptions,0
gwf_slice,hold_slack_ns,0.004158
gwf_slice,period_ns,0.96
gwf_slice,power_mw,47.6211
gwf_slice,setup_slack_ns,0.000157
gwf_slice,synth_cells,18339
gwf_slice,timed_endpoints,33204
gwf_slice,wire_length_um,145685
gwf_top,bench_bist_cycles,2568
gwf_top,bench_idle_latency_cycles,12
gwf_top,bench_port_throughput_permille,1000
gwf_top,bench_workload_end_ns,17797
gwf_top,bench_workload_start_ns,14629
gwf_top,cell_area_um2,5535.79
gwf_top,core_area_um2,99475.3
gwf_top,die_area_um2,100926
gwf_top,die_aspect,2
gwf_top,excepted_endpoints,416
gwf_top,exceptions,14
gwf_top,hold_slack_ns,-0.000679
gwf_top,max_delays_ns,0.96
gwf_top,period_ns,0.96
gwf_top,power_mw,304.114
gwf_top,setup_slack_ns,-0.007461
gwf_top,synth_cells,28102
gwf_top,timed_endpoints,44175
gwf_top,wire_length_um,1.72299e+06
