name,figure,value
dir_bank,bench_ack_rate,8
dir_bank,bench_completion_latency,6
dir_bank,bench_cycles,7799
dir_bank,bench_fill_latency,2
dir_bank,bench_hit_latency,9
dir_bank,bench_notice_latency,13
dir_bank,bench_request_rate,1
dir_bank,cell_area_um2,1618.74
dir_bank,core_area_um2,8006.13
dir_bank,die_area_um2,8479.45
dir_bank,excepted_endpoints,0
dir_bank,exceptions,2
dir_bank,hold_slack_ns,0.010103
dir_bank,period_ns,1
dir_bank,power_mw,22.6438
dir_bank,setup_slack_ns,0.008935
dir_bank,synth_cells,8134
dir_bank,timed_endpoints,9306
dir_bank,wire_length_um,88245.9
