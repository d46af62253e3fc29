name,figure,value
banting_dir,bench_ack_rate,8
banting_dir,bench_completion_latency,6
banting_dir,bench_cycles,7799
banting_dir,bench_fill_latency,2
banting_dir,bench_hit_latency,9
banting_dir,bench_notice_latency,13
banting_dir,bench_request_rate,1
banting_dir,cell_area_um2,1599.48
banting_dir,core_area_um2,62857.7
banting_dir,die_area_um2,63950.1
banting_dir,excepted_endpoints,52
banting_dir,exceptions,14
banting_dir,hold_slack_ns,0.013951
banting_dir,max_delays_ns,1
banting_dir,period_ns,1
banting_dir,power_mw,110.57
banting_dir,setup_slack_ns,0.043307
banting_dir,synth_cells,6133
banting_dir,timed_endpoints,10874
banting_dir,wire_length_um,157494
dir_bank,bench_ack_rate,8
dir_bank,bench_completion_latency,6
dir_bank,bench_cycles,7799
dir_bank,bench_fill_latency,2
dir_bank,bench_hit_latency,9
dir_bank,bench_notice_latency,13
dir_bank,bench_request_rate,1
dir_bank,cell_area_um2,1640.44
dir_bank,core_area_um2,8006.13
dir_bank,die_area_um2,8479.45
dir_bank,excepted_endpoints,0
dir_bank,exceptions,2
dir_bank,hold_slack_ns,0.014957
dir_bank,period_ns,1
dir_bank,power_mw,22.6387
dir_bank,setup_slack_ns,0.023676
dir_bank,synth_cells,8134
dir_bank,timed_endpoints,9306
dir_bank,wire_length_um,88311.2
inv_engine,bench_ack_rate,8
inv_engine,bench_completion_latency,6
inv_engine,bench_cycles,7799
inv_engine,bench_fill_latency,2
inv_engine,bench_hit_latency,9
inv_engine,bench_notice_latency,13
inv_engine,bench_request_rate,1
inv_engine,cell_area_um2,3554.95
inv_engine,core_area_um2,6027.23
inv_engine,die_area_um2,6469.88
inv_engine,excepted_endpoints,0
inv_engine,exceptions,2
inv_engine,hold_slack_ns,0.011685
inv_engine,period_ns,1
inv_engine,power_mw,13.2516
inv_engine,setup_slack_ns,0.007173
inv_engine,synth_cells,20642
inv_engine,timed_endpoints,14172
inv_engine,wire_length_um,171644
