name,figure,value
fce_channel,bench_channel_msps,11.667
fce_channel,cell_area_um2,604293
fce_channel,core_area_um2,1.60925e+06
fce_channel,die_area_um2,1.62888e+06
fce_channel,excepted_endpoints,8569
fce_channel,exceptions,30
fce_channel,hold_slack_ns,0.032164
fce_channel,max_delays_ns,44.142
fce_channel,period_ns,7.142
fce_channel,power_mw,66.712
fce_channel,setup_slack_ns,0.157363
fce_channel,synth_cells,39101
fce_channel,timed_endpoints,21676
fce_channel,wire_length_um,1.55964e+06
