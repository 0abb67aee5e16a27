name,figure,value
heq,bench_latency_cycles,23
heq,bench_samples_per_cycle,4
heq,cell_area_um2,9925.89
heq,core_area_um2,26254.9
heq,die_area_um2,27997.5
heq,excepted_endpoints,24
heq,exceptions,7
heq,hold_slack_ns,0.011829
heq,max_delays_ns,0.889
heq,period_ns,0.889
heq,power_mw,70.0344
heq,setup_slack_ns,0.019522
heq,synth_cells,62679
heq,timed_endpoints,48234
heq,wire_length_um,374451
heq_eco1,bench_latency_cycles,23
heq_eco1,bench_samples_per_cycle,4
heq_eco1,cell_area_um2,9661.2
heq_eco1,core_area_um2,26254.9
heq_eco1,die_area_um2,27997.5
heq_eco1,excepted_endpoints,24
heq_eco1,exceptions,7
heq_eco1,hold_slack_ns,0.009855
heq_eco1,max_delays_ns,0.889
heq_eco1,period_ns,0.889
heq_eco1,power_mw,69.1603
heq_eco1,setup_slack_ns,0.015476
heq_eco1,synth_cells,60671
heq_eco1,timed_endpoints,47391
heq_eco1,wire_length_um,368469
heq_sg2,bench_latency_cycles,23
heq_sg2,bench_samples_per_cycle,4
heq_sg2,cell_area_um2,9970.24
heq_sg2,core_area_um2,26254.9
heq_sg2,die_area_um2,27997.5
heq_sg2,excepted_endpoints,24
heq_sg2,exceptions,7
heq_sg2,hold_slack_ns,0.011884
heq_sg2,max_delays_ns,0.8
heq_sg2,period_ns,0.8
heq_sg2,power_mw,75.0967
heq_sg2,setup_slack_ns,0.001218
heq_sg2,synth_cells,62808
heq_sg2,timed_endpoints,48295
heq_sg2,wire_length_um,370963
