name,figure,value
pwe_port,bench_core_cycles_per_cell,6.86
pwe_port,bench_dequeue_cycles,9
pwe_port,bench_line_cycles_per_cell,13.5
pwe_port,cell_area_um2,4226.84
pwe_port,core_area_um2,7239.19
pwe_port,die_area_um2,7626.43
pwe_port,excepted_endpoints,634
pwe_port,exceptions,20
pwe_port,hold_slack_ns,0.001907
pwe_port,max_delays_ns,2.489
pwe_port,multicycles,-1
pwe_port,period_ns,0.889
pwe_port,power_mw,5.03632
pwe_port,setup_slack_ns,-0.012649
pwe_port,synth_cells,24697
pwe_port,timed_endpoints,20540
pwe_port,wire_length_um,221763
