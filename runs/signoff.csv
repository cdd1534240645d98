name,figure,value
asu_bank,bench_attr2_cycles_x100,100
asu_bank,bench_attr8_cycles_x100,400
asu_bank,bench_grant_to_port_cycles,5
asu_bank,bench_latency_spread,0
asu_bank,bench_read_latency_bank0,10
asu_bank,bench_read_latency_bank1,10
asu_bank,bench_read_latency_bank2,10
asu_bank,bench_read_latency_bank3,10
asu_bank,bench_read_latency_cycles,10
asu_bank,bench_setup_bank_cycles_per_primitive_x100,1120
asu_bank,bench_setup_cycles_per_primitive_x100,1000
asu_bank,bench_wq_depth,5
asu_bank,cell_area_um2,1727.26
asu_bank,core_area_um2,9418.68
asu_bank,die_area_um2,9447.84
asu_bank,excepted_endpoints,0
asu_bank,exceptions,2
asu_bank,hold_slack_ns,0.003979
asu_bank,period_ns,0.8889
asu_bank,power_mw,19.6226
asu_bank,setup_slack_ns,0.043767
asu_bank,synth_cells,7104
asu_bank,timed_endpoints,12948
asu_bank,wire_length_um,117546
asu_top,bench_attr2_cycles_x100,100
asu_top,bench_attr8_cycles_x100,400
asu_top,bench_grant_to_port_cycles,5
asu_top,bench_latency_spread,0
asu_top,bench_read_latency_bank0,10
asu_top,bench_read_latency_bank1,10
asu_top,bench_read_latency_bank2,10
asu_top,bench_read_latency_bank3,10
asu_top,bench_read_latency_cycles,10
asu_top,bench_setup_bank_cycles_per_primitive_x100,1120
asu_top,bench_setup_cycles_per_primitive_x100,1000
asu_top,bench_wq_depth,5
asu_top,cell_area_um2,5087.95
asu_top,core_area_um2,55477.7
asu_top,die_area_um2,55477.7
asu_top,excepted_endpoints,364
asu_top,exceptions,8
asu_top,hold_slack_ns,0.004584
asu_top,max_delays_ns,5.8889
asu_top,period_ns,0.8889
asu_top,power_mw,97.1077
asu_top,setup_slack_ns,0.00634
asu_top,synth_cells,24539
asu_top,timed_endpoints,31532
asu_top,wire_length_um,639981
