name,figure,value
vlsu,bench_gather64_byte_line_cycles,27
vlsu,bench_gather64_issue_cycles,16
vlsu,bench_retire64_cycles,8
vlsu,bench_verdict_latency_max,6
vlsu,cell_area_um2,10000.5
vlsu,core_area_um2,100172
vlsu,die_area_um2,103337
vlsu,excepted_endpoints,8
vlsu,exceptions,10
vlsu,hold_slack_ns,0.005597
vlsu,max_delays_ns,13.333
vlsu,period_ns,1.111
vlsu,power_mw,296.892
vlsu,setup_slack_ns,0
vlsu,synth_cells,45073
vlsu,timed_endpoints,58344
vlsu,wire_length_um,726853
vlsu_b0,bench_gather64_byte_line_cycles,27
vlsu_b0,bench_gather64_issue_cycles,16
vlsu_b0,bench_retire64_cycles,8
vlsu_b0,bench_verdict_latency_max,6
vlsu_b0,cell_area_um2,10099.2
vlsu_b0,core_area_um2,100172
vlsu_b0,die_area_um2,103337
vlsu_b0,eco_changed_cells,1572
vlsu_b0,excepted_endpoints,8
vlsu_b0,exceptions,10
vlsu_b0,hold_slack_ns,0.003593
vlsu_b0,max_delays_ns,13.333
vlsu_b0,period_ns,1.111
vlsu_b0,power_mw,297.184
vlsu_b0,setup_slack_ns,0.009317
vlsu_b0,synth_cells,45073
vlsu_b0,timed_endpoints,58344
vlsu_b0,wire_length_um,726262
vlsu_bank,bench_gather64_byte_line_cycles,27
vlsu_bank,bench_gather64_issue_cycles,16
vlsu_bank,bench_retire64_cycles,8
vlsu_bank,bench_verdict_latency_max,6
vlsu_bank,cell_area_um2,6933.2
vlsu_bank,core_area_um2,15749.2
vlsu_bank,die_area_um2,16852.1
vlsu_bank,excepted_endpoints,0
vlsu_bank,exceptions,2
vlsu_bank,hold_slack_ns,0.004636
vlsu_bank,period_ns,1.111
vlsu_bank,power_mw,57.9271
vlsu_bank,setup_slack_ns,0.026418
vlsu_bank,synth_cells,34755
vlsu_bank,timed_endpoints,33904
vlsu_bank,wire_length_um,423685
vlsu_bank_b0,bench_gather64_byte_line_cycles,27
vlsu_bank_b0,bench_gather64_issue_cycles,16
vlsu_bank_b0,bench_retire64_cycles,8
vlsu_bank_b0,bench_verdict_latency_max,6
vlsu_bank_b0,cell_area_um2,7038.33
vlsu_bank_b0,core_area_um2,15749.2
vlsu_bank_b0,die_area_um2,16852.1
vlsu_bank_b0,eco_changed_cells,1335
vlsu_bank_b0,excepted_endpoints,0
vlsu_bank_b0,exceptions,2
vlsu_bank_b0,hold_slack_ns,0.003196
vlsu_bank_b0,period_ns,1.111
vlsu_bank_b0,power_mw,57.9852
vlsu_bank_b0,setup_slack_ns,0.020801
vlsu_bank_b0,synth_cells,34755
vlsu_bank_b0,timed_endpoints,33904
vlsu_bank_b0,wire_length_um,426037
