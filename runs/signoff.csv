name,figure,value
erie_fce,bench_channel_msps,11.667
erie_fce,cell_area_um2,593410
erie_fce,core_area_um2,1.34304e+07
erie_fce,die_area_um2,1.34895e+07
erie_fce,excepted_endpoints,7636
erie_fce,exceptions,14
erie_fce,hold_slack_ns,0.033575
erie_fce,max_delays_ns,40
erie_fce,period_ns,7.142
erie_fce,power_mw,318.048
erie_fce,setup_slack_ns,0.048719
erie_fce,synth_cells,27467
erie_fce,timed_endpoints,20676
erie_fce,wire_length_um,3.80581e+06
fce_channel,bench_channel_msps,11.667
fce_channel,cell_area_um2,637531
fce_channel,core_area_um2,1.62422e+06
fce_channel,die_area_um2,1.64395e+06
fce_channel,excepted_endpoints,9389
fce_channel,exceptions,32
fce_channel,hold_slack_ns,0.022407
fce_channel,max_delays_ns,44.142
fce_channel,period_ns,7.142
fce_channel,power_mw,64.4431
fce_channel,setup_slack_ns,0.349585
fce_channel,synth_cells,41705
fce_channel,timed_endpoints,23744
fce_channel,wire_length_um,1.65242e+06
