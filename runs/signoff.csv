name,figure,value
smr,bench_cmds_per_kcycle,752
smr,cell_area_um2,3733.57
smr,core_area_um2,16274.6
smr,die_area_um2,17462.5
smr,excepted_endpoints,580
smr,exceptions,18
smr,hold_slack_ns,0.011685
smr,max_delays_ns,9.121
smr,period_ns,0.941
smr,power_mw,107.83
smr,setup_slack_ns,0.107917
smr,synth_cells,18602
smr,timed_endpoints,20412
smr,wire_length_um,233159
