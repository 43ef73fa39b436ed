name,figure,value
rob_slice,bench_cycles,13465
rob_slice,bench_drain_gbps,460.8
rob_slice,bench_head_latency_cycles,13
rob_slice,bench_workload_end_ns,13914
rob_slice,bench_workload_start_ns,2804
rob_slice,cell_area_um2,2592.21
rob_slice,core_area_um2,17374.1
rob_slice,die_area_um2,18000
rob_slice,excepted_endpoints,0
rob_slice,exceptions,2
rob_slice,hold_slack_ns,0.000865
rob_slice,period_ns,1.111
rob_slice,power_mw,43.5322
rob_slice,setup_slack_ns,0.038842
rob_slice,synth_cells,11963
rob_slice,timed_endpoints,15842
rob_slice,wire_length_um,146338
tinsnips_rob,bench_cycles,13465
tinsnips_rob,bench_drain_gbps,460.8
tinsnips_rob,bench_head_latency_cycles,13
tinsnips_rob,bench_workload_end_ns,13914
tinsnips_rob,bench_workload_start_ns,2804
tinsnips_rob,cell_area_um2,11484.9
tinsnips_rob,core_area_um2,166302
tinsnips_rob,die_area_um2,168200
tinsnips_rob,excepted_endpoints,10764
tinsnips_rob,exceptions,20
tinsnips_rob,hold_slack_ns,3.9e-05
tinsnips_rob,max_delays_ns,5.111
tinsnips_rob,period_ns,1.111
tinsnips_rob,power_mw,249.051
tinsnips_rob,setup_slack_ns,-0.059439
tinsnips_rob,timed_endpoints,59630
