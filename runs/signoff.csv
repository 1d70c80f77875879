name,figure,value
acq_port,bench_acq_period,800
acq_port,bench_seed_latency,752
acq_port,cell_area_um2,6856.57
acq_port,core_area_um2,10047.8
acq_port,die_area_um2,10229.2
acq_port,excepted_endpoints,2888
acq_port,exceptions,34
acq_port,hold_slack_ns,0.007499
acq_port,max_delays_ns,0.94118
acq_port,period_ns,0.94118
acq_port,power_mw,18.383
acq_port,setup_slack_ns,0.010923
acq_port,synth_cells,38206
acq_port,timed_endpoints,38781
acq_port,wire_length_um,330972
aladfar_acq,bench_acq_period,800
aladfar_acq,bench_seed_latency,752
aladfar_acq,cell_area_um2,4727.17
aladfar_acq,core_area_um2,144446
aladfar_acq,die_area_um2,147420
aladfar_acq,excepted_endpoints,104
aladfar_acq,exceptions,16
aladfar_acq,hold_slack_ns,0.009619
aladfar_acq,max_delays_ns,2.82353
aladfar_acq,period_ns,0.94118
aladfar_acq,power_mw,186.48
aladfar_acq,setup_slack_ns,0.036498
aladfar_acq,synth_cells,19428
aladfar_acq,timed_endpoints,55786
aladfar_acq,wire_length_um,685301
aladfar_acq_eco1,bench_acq_period,800
aladfar_acq_eco1,bench_seed_latency,752
aladfar_acq_eco1,cell_area_um2,4835.7
aladfar_acq_eco1,core_area_um2,144446
aladfar_acq_eco1,die_area_um2,147420
aladfar_acq_eco1,excepted_endpoints,104
aladfar_acq_eco1,exceptions,16
aladfar_acq_eco1,hold_slack_ns,0.009826
aladfar_acq_eco1,max_delays_ns,2.82353
aladfar_acq_eco1,period_ns,0.94118
aladfar_acq_eco1,power_mw,186.769
aladfar_acq_eco1,setup_slack_ns,0.026657
aladfar_acq_eco1,synth_cells,20434
aladfar_acq_eco1,timed_endpoints,56134
aladfar_acq_eco1,wire_length_um,693829
aladfar_acq_eco2,bench_acq_period,800
aladfar_acq_eco2,bench_seed_latency,752
aladfar_acq_eco2,cell_area_um2,4834.83
aladfar_acq_eco2,core_area_um2,144446
aladfar_acq_eco2,die_area_um2,147420
aladfar_acq_eco2,excepted_endpoints,104
aladfar_acq_eco2,exceptions,16
aladfar_acq_eco2,hold_slack_ns,0.009826
aladfar_acq_eco2,max_delays_ns,2.82353
aladfar_acq_eco2,period_ns,0.94118
aladfar_acq_eco2,power_mw,186.768
aladfar_acq_eco2,setup_slack_ns,0.026634
aladfar_acq_eco2,synth_cells,20765
aladfar_acq_eco2,timed_endpoints,56134
aladfar_acq_eco2,wire_length_um,693722
