name,figure,value
erie_fce,bench_channel_msps,11.667
erie_fce,cell_area_um2,590393
erie_fce,core_area_um2,1.28856e+07
erie_fce,die_area_um2,1.29436e+07
erie_fce,excepted_endpoints,7636
erie_fce,exceptions,14
erie_fce,hold_slack_ns,0.059961
erie_fce,max_delays_ns,40
erie_fce,period_ns,7.142
erie_fce,power_mw,300.24
erie_fce,setup_slack_ns,0.032912
erie_fce,synth_cells,27467
erie_fce,timed_endpoints,20676
erie_fce,wire_length_um,3.75207e+06
fce_channel,bench_channel_msps,11.667
fce_channel,cell_area_um2,594610
fce_channel,core_area_um2,1.54448e+06
fce_channel,die_area_um2,1.56372e+06
fce_channel,excepted_endpoints,8572
fce_channel,exceptions,30
fce_channel,hold_slack_ns,0.039735
fce_channel,max_delays_ns,44.142
fce_channel,period_ns,7.142
fce_channel,power_mw,60.3524
fce_channel,setup_slack_ns,0.077834
fce_channel,synth_cells,39101
fce_channel,timed_endpoints,21679
fce_channel,wire_length_um,1.49884e+06
