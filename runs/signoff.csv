name,figure,value
erie_fce,bench_channel_msps,11.667
erie_fce,cell_area_um2,588408
erie_fce,core_area_um2,1.28856e+07
erie_fce,die_area_um2,1.29436e+07
erie_fce,excepted_endpoints,7636
erie_fce,exceptions,14
erie_fce,hold_slack_ns,0.039669
erie_fce,max_delays_ns,40
erie_fce,period_ns,7.142
erie_fce,power_mw,318.122
erie_fce,setup_slack_ns,0.015114
erie_fce,synth_cells,27467
erie_fce,timed_endpoints,20676
erie_fce,wire_length_um,3.74721e+06
fce_channel,bench_channel_msps,11.667
fce_channel,cell_area_um2,638124
fce_channel,core_area_um2,1.54448e+06
fce_channel,die_area_um2,1.56372e+06
fce_channel,excepted_endpoints,9406
fce_channel,exceptions,34
fce_channel,hold_slack_ns,0.031938
fce_channel,max_delays_ns,44.142
fce_channel,period_ns,7.142
fce_channel,power_mw,64.7776
fce_channel,setup_slack_ns,0.365759
fce_channel,synth_cells,40828
fce_channel,timed_endpoints,23751
fce_channel,wire_length_um,1.68088e+06
