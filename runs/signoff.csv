name,figure,value
smr,bench_cmds_per_kcycle,752
smr,cell_area_um2,3526.54
smr,core_area_um2,16289.2
smr,die_area_um2,17477.8
smr,excepted_endpoints,564
smr,exceptions,18
smr,hold_slack_ns,0.012692
smr,max_delays_ns,9.121
smr,period_ns,0.941
smr,power_mw,107.331
smr,setup_slack_ns,0.133188
smr,standard_cell_power_mw,11.0299
smr,synth_cells,18594
smr,timed_endpoints,20428
smr,wire_length_um,226971
smr-eco,bench_cmds_per_kcycle,752
smr-eco,cell_area_um2,3543.57
smr-eco,core_area_um2,16289.2
smr-eco,die_area_um2,17477.8
smr-eco,excepted_endpoints,564
smr-eco,exceptions,18
smr-eco,hold_slack_ns,0.012692
smr-eco,max_delays_ns,9.121
smr-eco,period_ns,0.941
smr-eco,power_mw,107.319
smr-eco,setup_slack_ns,0.096239
smr-eco,standard_cell_power_mw,11.0214
smr-eco,synth_cells,18720
smr-eco,timed_endpoints,20496
smr-eco,wire_length_um,228128
