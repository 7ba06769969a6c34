name,figure,value
rqa_slice,bench_burst_bits_per_cycle,128
rqa_slice,bench_cycles,8162
rqa_slice,bench_grants_per_cycle,1
rqa_slice,bench_header_chain_latency_cycles,19
rqa_slice,bench_request_latency_cycles,18
rqa_slice,bench_requests_per_cycle,1
rqa_slice,bench_west_requests_per_cycle,1
rqa_slice,cell_area_um2,3314.91
rqa_slice,core_area_um2,9442.59
rqa_slice,die_area_um2,9780.26
rqa_slice,excepted_endpoints,0
rqa_slice,exceptions,4
rqa_slice,hold_slack_ns,0.007348
rqa_slice,period_ns,1.1765
rqa_slice,power_mw,19.5232
rqa_slice,setup_slack_ns,0.015485
rqa_slice,synth_cells,22734
rqa_slice,timed_endpoints,12518
rqa_slice,wire_length_um,160519
rqa_top,bench_burst_bits_per_cycle,128
rqa_top,bench_cycles,8162
rqa_top,bench_grants_per_cycle,1
rqa_top,bench_header_chain_latency_cycles,19
rqa_top,bench_request_latency_cycles,18
rqa_top,bench_requests_per_cycle,1
rqa_top,bench_west_requests_per_cycle,1
rqa_top,cell_area_um2,3382.91
rqa_top,core_area_um2,107910
rqa_top,die_area_um2,109616
rqa_top,excepted_endpoints,341
rqa_top,exceptions,13
rqa_top,hold_slack_ns,0.003618
rqa_top,max_delays_ns,1.1765
rqa_top,period_ns,1.1765
rqa_top,power_mw,171.496
rqa_top,setup_slack_ns,0.020459
rqa_top,synth_cells,19228
rqa_top,timed_endpoints,15491
rqa_top,wire_length_um,449249
