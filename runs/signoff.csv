name,figure,value
lane,bench_upstream_lines_per_kframe,1750
lane,cell_area_um2,2703.93
lane,core_area_um2,4159.35
lane,die_area_um2,4560.71
lane,excepted_endpoints,0
lane,exceptions,1
lane,hold_slack_ns,0.014327
lane,period_ns,1
lane,power_mw,7.90461
lane,setup_slack_ns,0.071219
lane,synth_cells,13294
lane,timed_endpoints,18590
lane,wire_length_um,102760
