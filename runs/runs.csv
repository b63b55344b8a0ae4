run,date,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,note
synth-paths,2026-12-20,both,synth,,,,,,,first synthesis of both levels at PATHS 6 5 and 4 (flow/synth.tcl); cells without buffers: partition 34513 / 32716 / 29799 and top 22266 / 22080 / 21770; PATHS set to 4
place-p6,2026-12-20,fce_channel,detail_place,-0.021,-0.021,-0.187,,,616482,first placement of the partition at PATHS 6; die 1596.96 x 1145.34 um; utilization 45.0 percent
place-p4,2026-12-20,fce_channel,detail_place,0.009,0.000,-0.169,,,552454,partition at PATHS 4; die 1503.36 x 1077.30 um; utilization 46.9 percent; hold before the clock tree
top-place1,2026-12-20,erie_fce,detail_place,-1.690,-10.628,-0.245,,,528368,first top placement; worst path u_noise.ahead to u_noise.sum_ahead (27 to 41 levels); die 5095.68 x 2547.72 um
bench-rtl1,2026-12-20,erie_fce,bench,,,,,,,testbench on RTL: 10 of 11 runs pass; +test=overflow stops on the output-buffer assertion at 4 paths; fixed by the output-room rule
mutants1,2026-12-20,erie_fce,mutants,,,,,,,mutant check: the unmutated Yosys reading fails 9 of 15 runs by a few LSB; fixed by writing profile counts through fixed slices; then 27 of 30 and 18 of 20 caught
top-noise2,2026-12-20,erie_fce,global_place,0.006,0.000,-0.245,,,525347,placement after the noise lane fix; the -1.69 ns noise path is gone; the stage then stopped on a script edited during the run
