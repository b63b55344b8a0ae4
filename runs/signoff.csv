name,figure,value
erie_fce,bench_channel_msps,11.667
erie_fce,cell_area_um2,583834
erie_fce,core_area_um2,1.25422e+07
erie_fce,die_area_um2,1.25994e+07
erie_fce,excepted_endpoints,7636
erie_fce,exceptions,14
erie_fce,hold_slack_ns,0.03195
erie_fce,max_delays_ns,40
erie_fce,period_ns,7.142
erie_fce,power_mw,299.749
erie_fce,setup_slack_ns,0.023777
erie_fce,synth_cells,27467
erie_fce,timed_endpoints,20676
erie_fce,wire_length_um,3.72912e+06
fce_channel,bench_channel_msps,11.667
fce_channel,cell_area_um2,593864
fce_channel,core_area_um2,1.54448e+06
fce_channel,die_area_um2,1.56372e+06
fce_channel,excepted_endpoints,8570
fce_channel,exceptions,30
fce_channel,hold_slack_ns,0.031223
fce_channel,max_delays_ns,44.142
fce_channel,period_ns,7.142
fce_channel,power_mw,60.4113
fce_channel,setup_slack_ns,0.150689
fce_channel,synth_cells,39101
fce_channel,timed_endpoints,21677
fce_channel,wire_length_um,1.49602e+06
