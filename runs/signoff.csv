name,figure,value
acq_port,bench_acq_period,800
acq_port,bench_seed_latency,752
acq_port,cell_area_um2,6931.61
acq_port,core_area_um2,10130.5
acq_port,die_area_um2,10312.4
acq_port,excepted_endpoints,2888
acq_port,exceptions,34
acq_port,hold_slack_ns,0.01151
acq_port,max_delays_ns,0.94118
acq_port,period_ns,0.94118
acq_port,power_mw,18.0405
acq_port,setup_slack_ns,0.006156
acq_port,synth_cells,39028
acq_port,timed_endpoints,38466
acq_port,wire_length_um,327319
