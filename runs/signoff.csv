name,figure,value
lane,bench_upstream_lines_per_kframe,1750
lane,cell_area_um2,2704.3
lane,core_area_um2,4159.35
lane,die_area_um2,4560.71
lane,excepted_endpoints,0
lane,exceptions,1
lane,hold_slack_ns,0.014396
lane,period_ns,1
lane,power_mw,7.83089
lane,setup_slack_ns,0.071068
lane,synth_cells,13294
lane,timed_endpoints,18590
lane,wire_length_um,102765
link_bank,bench_read_latency_max_ps,35000
link_bank,bench_read_latency_spread_ps,0
link_bank,bench_upstream_lines_per_kframe,1750
link_bank,cell_area_um2,12103.2
link_bank,core_area_um2,154077
link_bank,die_area_um2,157697
link_bank,excepted_endpoints,0
link_bank,exceptions,5
link_bank,hold_slack_ns,0.011505
link_bank,period_ns,1
link_bank,power_mw,174.367
link_bank,setup_slack_ns,0.096829
link_bank,synth_cells,48391
link_bank,timed_endpoints,92019
link_bank,wire_length_um,1.80576e+06
link_bank_eco,bench_read_latency_max_ps,35000
link_bank_eco,bench_read_latency_spread_ps,0
link_bank_eco,bench_upstream_lines_per_kframe,1750
link_bank_eco,cell_area_um2,12111.2
link_bank_eco,core_area_um2,154077
link_bank_eco,die_area_um2,157697
link_bank_eco,excepted_endpoints,0
link_bank_eco,exceptions,5
link_bank_eco,hold_slack_ns,0.011315
link_bank_eco,period_ns,1
link_bank_eco,power_mw,174.377
link_bank_eco,setup_slack_ns,0.096594
link_bank_eco,synth_cells,48834
link_bank_eco,timed_endpoints,92064
link_bank_eco,wire_length_um,1.8074e+06
link_bank_r12,bench_read_latency_max_ps,35000
link_bank_r12,bench_read_latency_spread_ps,0
link_bank_r12,bench_upstream_lines_per_kframe,1750
link_bank_r12,cell_area_um2,11324.3
link_bank_r12,core_area_um2,154077
link_bank_r12,die_area_um2,157697
link_bank_r12,excepted_endpoints,0
link_bank_r12,exceptions,5
link_bank_r12,hold_slack_ns,0.011164
link_bank_r12,period_ns,1
link_bank_r12,power_mw,158.347
link_bank_r12,setup_slack_ns,0.109594
link_bank_r12,synth_cells,52564
link_bank_r12,timed_endpoints,93793
link_bank_r12,wire_length_um,1.8043e+06
