name,figure,value
pfe_channel,bench_cycles,9451
pfe_channel,bench_push_lines_per_kcycle,999
pfe_channel,cell_area_um2,3671.29
pfe_channel,core_area_um2,11337.4
pfe_channel,die_area_um2,11802.1
pfe_channel,excepted_endpoints,0
pfe_channel,exceptions,1
pfe_channel,hold_slack_ns,0.00501
pfe_channel,period_ns,1.111
pfe_channel,power_mw,30.456
pfe_channel,setup_slack_ns,0.001904
pfe_channel,synth_cells,15288
pfe_channel,timed_endpoints,22417
pfe_channel,wire_length_um,219522
pfe_top,bench_cycles,9451
pfe_top,bench_push_lines_per_kcycle,999
pfe_top,cell_area_um2,8760.6
pfe_top,core_area_um2,144392
pfe_top,die_area_um2,146753
pfe_top,excepted_endpoints,364
pfe_top,exceptions,8
pfe_top,hold_slack_ns,0.009534
pfe_top,max_delays_ns,1.111
pfe_top,period_ns,1.111
pfe_top,power_mw,263.063
pfe_top,setup_slack_ns,0.001683
pfe_top,synth_cells,49558
pfe_top,timed_endpoints,45002
pfe_top,wire_length_um,1.6379e+06
