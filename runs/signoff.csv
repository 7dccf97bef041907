name,figure,value
vlsu_bank,bench_gather64_byte_line_cycles,27
vlsu_bank,bench_gather64_issue_cycles,16
vlsu_bank,bench_retire64_cycles,8
vlsu_bank,bench_verdict_latency_max,6
vlsu_bank,cell_area_um2,6894.43
vlsu_bank,core_area_um2,14735.8
vlsu_bank,die_area_um2,15803.3
vlsu_bank,excepted_endpoints,0
vlsu_bank,exceptions,2
vlsu_bank,hold_slack_ns,-0.007624
vlsu_bank,period_ns,1.111
vlsu_bank,power_mw,58.0711
vlsu_bank,setup_slack_ns,0.014207
vlsu_bank,synth_cells,34755
vlsu_bank,timed_endpoints,33904
vlsu_bank,wire_length_um,435464
