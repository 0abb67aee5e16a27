name,figure,value
heq,bench_latency_cycles,23
heq,bench_samples_per_cycle,4
heq,cell_area_um2,10052.4
heq,core_area_um2,26254.9
heq,die_area_um2,27997.5
heq,excepted_endpoints,24
heq,exceptions,7
heq,hold_slack_ns,0.004536
heq,max_delays_ns,0.889
heq,period_ns,0.889
heq,power_mw,72.7604
heq,setup_slack_ns,0.011306
heq,synth_cells,61008
heq,timed_endpoints,47551
heq,wire_length_um,349199
