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
aladfar_acq,bench_acq_period,800
aladfar_acq,bench_seed_latency,752
aladfar_acq,cell_area_um2,5505.77
aladfar_acq,core_area_um2,145271
aladfar_acq,die_area_um2,148248
aladfar_acq,excepted_endpoints,104
aladfar_acq,exceptions,16
aladfar_acq,hold_slack_ns,0.0084
aladfar_acq,max_delays_ns,2.82353
aladfar_acq,period_ns,0.94118
aladfar_acq,power_mw,184.553
aladfar_acq,setup_slack_ns,0.01809
aladfar_acq,synth_cells,19415
aladfar_acq,timed_endpoints,55786
aladfar_acq,wire_length_um,692273
