name,figure,value
hopea_pwe,bench_core_cycles_per_cell,6.86
hopea_pwe,bench_dequeue_cycles,9
hopea_pwe,bench_line_cycles_per_cell,13.5
hopea_pwe,cell_area_um2,8841.53
hopea_pwe,core_area_um2,159490
hopea_pwe,die_area_um2,161394
hopea_pwe,excepted_endpoints,968
hopea_pwe,exceptions,20
hopea_pwe,hold_slack_ns,0.003251
hopea_pwe,max_delays_ns,2.489
hopea_pwe,multicycles,-1
hopea_pwe,period_ns,0.889
hopea_pwe,power_mw,158.494
hopea_pwe,setup_slack_ns,0.004952
hopea_pwe,synth_cells,41853
hopea_pwe,timed_endpoints,52032
hopea_pwe,wire_length_um,710687
pwe_port,bench_core_cycles_per_cell,6.86
pwe_port,bench_core_cycles_per_cell_out,6.98
pwe_port,bench_dequeue_cycles,9
pwe_port,bench_line_cycles_per_cell,13.5
pwe_port,cell_area_um2,4156.22
pwe_port,core_area_um2,7363.8
pwe_port,die_area_um2,7754.43
pwe_port,excepted_endpoints,1786
pwe_port,exceptions,20
pwe_port,hold_slack_ns,0.006792
pwe_port,max_delays_ns,2.489
pwe_port,multicycles,-1
pwe_port,period_ns,0.889
pwe_port,power_mw,4.84742
pwe_port,setup_slack_ns,0.012516
pwe_port,synth_cells,26063
pwe_port,timed_endpoints,21290
pwe_port,wire_length_um,254488
