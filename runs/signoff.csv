name,figure,value
smr,bench_cmds_per_kcycle,752
smr,cell_area_um2,3598.9
smr,core_area_um2,16289.2
smr,die_area_um2,17477.8
smr,excepted_endpoints,564
smr,exceptions,18
smr,hold_slack_ns,0.010012
smr,max_delays_ns,9.121
smr,period_ns,0.941
smr,power_mw,107.564
smr,setup_slack_ns,0.119549
smr,standard_cell_power_mw,11.2898
smr,synth_cells,18946
smr,timed_endpoints,20496
smr,wire_length_um,224489
smr-1250,bench_cmds_per_kcycle,752
smr-1250,cell_area_um2,3598.9
smr-1250,core_area_um2,16289.2
smr-1250,die_area_um2,17477.8
smr-1250,excepted_endpoints,564
smr-1250,exceptions,18
smr-1250,hold_slack_ns,0.010012
smr-1250,max_delays_ns,8.925
smr-1250,period_ns,0.8
smr-1250,power_mw,127.036
smr-1250,setup_slack_ns,0.06333
smr-1250,standard_cell_power_mw,13.3064
smr-1250,synth_cells,18946
smr-1250,timed_endpoints,20496
smr-1250,wire_length_um,224489
smr-1250-eco,bench_cmds_per_kcycle,752
smr-1250-eco,cell_area_um2,3598.9
smr-1250-eco,core_area_um2,16289.2
smr-1250-eco,die_area_um2,17477.8
smr-1250-eco,excepted_endpoints,564
smr-1250-eco,exceptions,18
smr-1250-eco,hold_slack_ns,0.010012
smr-1250-eco,max_delays_ns,8.925
smr-1250-eco,period_ns,0.8
smr-1250-eco,power_mw,127.039
smr-1250-eco,setup_slack_ns,0.063483
smr-1250-eco,standard_cell_power_mw,13.3088
smr-1250-eco,synth_cells,19085
smr-1250-eco,timed_endpoints,20500
smr-1250-eco,wire_length_um,225077
smr-eco,bench_cmds_per_kcycle,752
smr-eco,cell_area_um2,3598.9
smr-eco,core_area_um2,16289.2
smr-eco,die_area_um2,17477.8
smr-eco,excepted_endpoints,564
smr-eco,exceptions,18
smr-eco,hold_slack_ns,0.010012
smr-eco,max_delays_ns,9.121
smr-eco,period_ns,0.941
smr-eco,power_mw,107.566
smr-eco,setup_slack_ns,0.119503
smr-eco,standard_cell_power_mw,11.2918
smr-eco,synth_cells,19085
smr-eco,timed_endpoints,20500
smr-eco,wire_length_um,225077
smr-tall,bench_cmds_per_kcycle,752
smr-tall,cell_area_um2,3666.52
smr-tall,core_area_um2,16289.2
smr-tall,die_area_um2,17477.8
smr-tall,excepted_endpoints,564
smr-tall,exceptions,18
smr-tall,hold_slack_ns,0.012231
smr-tall,max_delays_ns,9.121
smr-tall,period_ns,0.941
smr-tall,power_mw,107.947
smr-tall,setup_slack_ns,0.144612
smr-tall,standard_cell_power_mw,11.6468
smr-tall,synth_cells,19096
smr-tall,timed_endpoints,20608
smr-tall,wire_length_um,231340
smr-tall-1250,bench_cmds_per_kcycle,752
smr-tall-1250,cell_area_um2,3666.52
smr-tall-1250,core_area_um2,16289.2
smr-tall-1250,die_area_um2,17477.8
smr-tall-1250,excepted_endpoints,564
smr-tall-1250,exceptions,18
smr-tall-1250,hold_slack_ns,0.012231
smr-tall-1250,max_delays_ns,8.925
smr-tall-1250,period_ns,0.8
smr-tall-1250,power_mw,127.489
smr-tall-1250,setup_slack_ns,0.058013
smr-tall-1250,standard_cell_power_mw,13.7284
smr-tall-1250,synth_cells,19096
smr-tall-1250,timed_endpoints,20608
smr-tall-1250,wire_length_um,231340
