name,figure,value
pru,bench_burst_latency_cycles,26
pru,bench_gate_rate_pct,100
pru,cell_area_um2,479456
pru,core_area_um2,5.19244e+06
pru,die_area_um2,5.34112e+06
pru,die_aspect,1.49891
pru,excepted_endpoints,2599
pru,exceptions,17
pru,hold_slack_ns,0.015071
pru,max_delays_ns,13.333
pru,period_ns,13.333
pru,power_mw,103.062
pru,setup_slack_ns,0.742626
pru,synth_cells,36383
pru,timed_endpoints,28224
pru,wire_length_um,3.03857e+06
pru_90,bench_burst_latency_cycles,27
pru_90,bench_gate_rate_pct,100
pru_90,cell_area_um2,562024
pru_90,core_area_um2,5.31983e+06
pru_90,die_area_um2,5.47032e+06
pru_90,die_aspect,1.50038
pru_90,excepted_endpoints,2582
pru_90,exceptions,17
pru_90,hold_slack_ns,0.002069
pru_90,max_delays_ns,11.111
pru_90,period_ns,11.111
pru_90,power_mw,124.933
pru_90,setup_slack_ns,0.567275
pru_90,synth_cells,44001
pru_90,timed_endpoints,33327
pru_90,wire_length_um,3.30634e+06
pru_90_eco1,bench_burst_latency_cycles,27
pru_90_eco1,bench_gate_rate_pct,100
pru_90_eco1,cell_area_um2,569022
pru_90_eco1,core_area_um2,5.31983e+06
pru_90_eco1,die_area_um2,5.47032e+06
pru_90_eco1,die_aspect,1.50038
pru_90_eco1,excepted_endpoints,2595
pru_90_eco1,exceptions,17
pru_90_eco1,hold_slack_ns,0.026253
pru_90_eco1,max_delays_ns,11.111
pru_90_eco1,period_ns,11.111
pru_90_eco1,power_mw,149.265
pru_90_eco1,setup_slack_ns,0.701522
pru_90_eco1,synth_cells,43957
pru_90_eco1,timed_endpoints,33442
pru_90_eco1,wire_length_um,3.20778e+06
pru_eco1,bench_burst_latency_cycles,26
pru_eco1,bench_gate_rate_pct,100
pru_eco1,cell_area_um2,490809
pru_eco1,core_area_um2,5.19244e+06
pru_eco1,die_area_um2,5.34112e+06
pru_eco1,die_aspect,1.49891
pru_eco1,excepted_endpoints,2624
pru_eco1,exceptions,17
pru_eco1,hold_slack_ns,0.03695
pru_eco1,max_delays_ns,13.333
pru_eco1,period_ns,13.333
pru_eco1,power_mw,122.294
pru_eco1,setup_slack_ns,0.64586
pru_eco1,synth_cells,36320
pru_eco1,timed_endpoints,28411
pru_eco1,wire_length_um,3.07348e+06
