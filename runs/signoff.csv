name,figure,value
kamenz_port,bench_issue_per_kcycle,1000
kamenz_port,bench_line_latency_cycles,7
kamenz_port,bench_lines_per_kcycle,998
kamenz_port,bench_req_latency_cycles,7
kamenz_port,cell_area_um2,5108.03
kamenz_port,core_area_um2,9579.41
kamenz_port,die_area_um2,10021.7
kamenz_port,excepted_endpoints,732
kamenz_port,exceptions,15
kamenz_port,hold_slack_ns,0.006075
kamenz_port,max_delays_ns,1.176
kamenz_port,period_ns,1.176
kamenz_port,power_mw,31.2567
kamenz_port,setup_slack_ns,0.003383
kamenz_port,synth_cells,28032
kamenz_port,timed_endpoints,31379
kamenz_port,wire_length_um,244818
kamenz_sched,bench_issue_per_kcycle,1000
kamenz_sched,bench_line_latency_cycles,7
kamenz_sched,bench_lines_per_kcycle,998
kamenz_sched,bench_req_latency_cycles,7
kamenz_sched,cell_area_um2,13014.6
kamenz_sched,core_area_um2,129234
kamenz_sched,die_area_um2,130815
kamenz_sched,excepted_endpoints,5956
kamenz_sched,exceptions,17
kamenz_sched,hold_slack_ns,-0.007674
kamenz_sched,max_delays_ns,1.176
kamenz_sched,period_ns,1.176
kamenz_sched,power_mw,213.885
kamenz_sched,setup_slack_ns,0.007734
kamenz_sched,synth_cells,59550
kamenz_sched,timed_endpoints,98669
kamenz_sched,wire_length_um,1.56549e+06
