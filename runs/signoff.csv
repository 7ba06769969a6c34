name,figure,value
rqa_slice,bench_burst_bits_per_cycle,128
rqa_slice,bench_cycles,8162
rqa_slice,bench_grants_per_cycle,1
rqa_slice,bench_request_latency_cycles,18
rqa_slice,bench_requests_per_cycle,1
rqa_slice,bench_west_requests_per_cycle,1
rqa_slice,cell_area_um2,3403.28
rqa_slice,core_area_um2,9442.59
rqa_slice,die_area_um2,9780.26
rqa_slice,excepted_endpoints,0
rqa_slice,exceptions,4
rqa_slice,hold_slack_ns,0.000362
rqa_slice,period_ns,1.1765
rqa_slice,power_mw,36.8559
rqa_slice,setup_slack_ns,0.015111
rqa_slice,synth_cells,23830
rqa_slice,timed_endpoints,13342
rqa_slice,wire_length_um,168055
