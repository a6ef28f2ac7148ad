name,figure,value
pfe_channel,bench_cycles,9451
pfe_channel,bench_push_lines_per_kcycle,999
pfe_channel,cell_area_um2,3613.8
pfe_channel,core_area_um2,11337.4
pfe_channel,die_area_um2,11802.1
pfe_channel,excepted_endpoints,0
pfe_channel,exceptions,1
pfe_channel,hold_slack_ns,0.009618
pfe_channel,period_ns,1.111
pfe_channel,power_mw,30.4013
pfe_channel,setup_slack_ns,0.005611
pfe_channel,synth_cells,15288
pfe_channel,timed_endpoints,22417
pfe_channel,wire_length_um,217878
pfe_top,bench_cycles,9451
pfe_top,bench_push_lines_per_kcycle,999
pfe_top,cell_area_um2,8382.46
pfe_top,core_area_um2,144392
pfe_top,die_area_um2,146753
pfe_top,excepted_endpoints,300
pfe_top,exceptions,7
pfe_top,hold_slack_ns,0.010013
pfe_top,max_delays_ns,1.111
pfe_top,period_ns,1.111
pfe_top,power_mw,262.571
pfe_top,setup_slack_ns,0.005231
pfe_top,synth_cells,47089
pfe_top,timed_endpoints,44741
pfe_top,wire_length_um,1.56878e+06
