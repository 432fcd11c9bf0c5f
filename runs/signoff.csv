name,figure,value
queue_manager,bench_egress_cells_per_cycle,1
queue_manager,bench_ingress_cells_per_cycle,1
queue_manager,bench_verdict_cycles,2
queue_manager,bench_walk_cycles_per_hop,2
queue_manager,cell_area_um2,14755.2
queue_manager,core_area_um2,89447.7
queue_manager,die_area_um2,92105
queue_manager,excepted_endpoints,18038
queue_manager,exceptions,11
queue_manager,hold_slack_ns,0.009457
queue_manager,max_delays_ns,26.25
queue_manager,period_ns,1.25
queue_manager,power_mw,127.185
queue_manager,setup_slack_ns,0.011208
queue_manager,synth_cells,99918
queue_manager,timed_endpoints,74028
queue_manager,wire_length_um,1.48688e+06
