name,figure,value
pmc_slice,bench_slice_aligned_bursts_per_cycle,0.921
pmc_slice,bench_slice_hammer_wait_cycles,212
pmc_slice,bench_slice_init_cycles,1121
pmc_slice,bench_slice_oldest_wait_cycles,180
pmc_slice,bench_slice_random_bursts_per_cycle,0.464
pmc_slice,bench_slice_refresh_worst_delay_cycles,242
pmc_slice,bench_slice_row_hit_bursts_per_cycle,0.988
pmc_slice,cell_area_um2,5736.92
pmc_slice,core_area_um2,14038.8
pmc_slice,die_area_um2,14556.7
pmc_slice,excepted_endpoints,0
pmc_slice,exceptions,2
pmc_slice,hold_slack_ns,0.005038
pmc_slice,period_ns,1.111
pmc_slice,power_mw,56.9458
pmc_slice,setup_slack_ns,0.010767
pmc_slice,synth_cells,36133
pmc_slice,timed_endpoints,24494
pmc_slice,wire_length_um,347677
pmc_tile,bench_aligned_bursts_per_cycle,0.915
pmc_tile,bench_credit_return_cycles,1
pmc_tile,bench_cycles,5534
pmc_tile,bench_one_port_random_bursts_per_cycle,0.288
pmc_tile,bench_one_port_row_hit_bursts_per_cycle,0.883
pmc_tile,bench_pass_latency_cycles,1
pmc_tile,bench_random_bursts_per_cycle,0.461
pmc_tile,bench_random_port0_responses_per_cycle,0.487
pmc_tile,bench_random_port1_responses_per_cycle,0.442
pmc_tile,bench_random_port2_responses_per_cycle,0.48
pmc_tile,bench_random_port3_responses_per_cycle,0.487
pmc_tile,bench_request_latency_cycles,4
pmc_tile,bench_response_latency_cycles,3
pmc_tile,bench_row_hit_bursts_per_cycle,0.952
pmc_tile,bench_row_hit_port0_responses_per_cycle,0.953
pmc_tile,bench_row_hit_port1_responses_per_cycle,0.972
pmc_tile,bench_row_hit_port2_responses_per_cycle,0.964
pmc_tile,bench_row_hit_port3_responses_per_cycle,0.936
pmc_tile,bench_steady_end_ns,5971
pmc_tile,bench_steady_start_ns,2638
pmc_tile,bench_uniform_row_hit_bursts_per_cycle,0.923
pmc_tile,cell_area_um2,10432.4
pmc_tile,core_area_um2,154102
pmc_tile,die_area_um2,155872
pmc_tile,excepted_endpoints,300
pmc_tile,exceptions,12
pmc_tile,hold_slack_ns,0.005123
pmc_tile,max_delays_ns,1.111
pmc_tile,period_ns,1.111
pmc_tile,power_mw,482.616
pmc_tile,setup_slack_ns,-0.022782
pmc_tile,synth_cells,45966
pmc_tile,timed_endpoints,54058
pmc_tile,wire_length_um,1.47666e+06
