run,date,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,note
synth-paths,2026-12-20,both,synth,,,,,,,first synthesis of both levels at PATHS 6 5 and 4 (flow/synth.tcl); cells without buffers: partition 34513 / 32716 / 29799 and top 22266 / 22080 / 21770; PATHS set to 4
place-p6,2026-12-20,fce_channel,detail_place,-0.021,-0.021,-0.187,,,616482,first placement of the partition at PATHS 6; die 1596.96 x 1145.34 um; utilization 45.0 percent
place-p4,2026-12-20,fce_channel,detail_place,0.009,0.000,-0.169,,,552454,partition at PATHS 4; die 1503.36 x 1077.30 um; utilization 46.9 percent; hold before the clock tree
top-place1,2026-12-20,erie_fce,detail_place,-1.690,-10.628,-0.245,,,528368,first top placement; worst path u_noise.ahead to u_noise.sum_ahead (27 to 41 levels); die 5095.68 x 2547.72 um
bench-rtl1,2026-12-20,erie_fce,bench,,,,,,,testbench on RTL: 10 of 11 runs pass; +test=overflow stops on the output-buffer assertion at 4 paths; fixed by the output-room rule
mutants1,2026-12-20,erie_fce,mutants,,,,,,,mutant check: the unmutated Yosys reading fails 9 of 15 runs by a few LSB; fixed by writing profile counts through fixed slices; then 27 of 30 and 18 of 20 caught
top-noise2,2026-12-20,erie_fce,global_place,0.006,0.000,-0.245,,,525347,placement after the noise lane fix; the -1.69 ns noise path is gone; the stage then stopped on a script edited during the run
ch-cts1,2026-12-20,fce_channel,detail_place,-37.908,-37.908,-0.169,,,552454,the tree builder stopped with CTS-0118 on its dummy loads; a bound on the lockup enable pin timed the clock as data
ch-cts2,2026-12-20,fce_channel,cts (stopped),0.009,0.000,-0.169,,,552454,tree built; reading the constraints after the tree took over 20 minutes (clock -from in the scan bound); stopped
ch-cts3,2026-12-20,fce_channel,global_place,-0.681,-2.067,-0.166,,,,endpoint-only scan bound also bounded the tester's scan inputs in flow; stopped
ch-cts4,2026-12-20,fce_channel,global_place (failed),,,,,,,crossing check: two lockup crossings unbounded because the constraints were read before stitching
ch-cts5,2026-12-20,fce_channel,cts,-2.295,-2.295,0.020,,,599837,trees built and matched; the one miss is the bound of 10 ns behind a clk_ch lockup latch (half a period); bound raised to 25 ns
ch-grt1,2026-12-20,fce_channel,global_route,-0.062,-0.213,0.038,0,,600933,no overflow (Metal2 47.7%, Metal3 47.0%, Metal4 6.5%, Metal5 8.7%); repair at global route from -0.453; no antenna violation
ch-drt2,2026-12-20,fce_channel,detail_route,-0.084,-0.155,-0.176,0,0,601004,routed clean in 637 s with one antenna round (4 nets); hold at an SRAM data pin reads -0.176 ns on global-route estimates; ch-drt1 stopped at once on DRT-0509 (-bottom_routing_layer)
ch-final1,2026-12-20,fce_channel,final,-0.085,-0.172,-0.044,0,0,601004,fill; GDS with the SRAM layouts; extracted parasitics; 40 hold endpoints at SRAM data pins and reset removal to 0.044 ns; views written from the routed partition
top-place2,2026-12-20,erie_fce,detail_place,0.053,0.000,-1.431,,,,placement on the routed partition views; hold at the partition pins waits for the tree (TNS -218.790)
top-cts1,2026-12-20,erie_fce,cts (stopped),,,,,,,trees built; SRAMs 1.28 ns ahead of the core registers; a bound behind a lockup latch named a buffer pin; stopped and fixed
top-cts2,2026-12-20,erie_fce,cts,0.041,0.000,0.034,,,573154,trees built in 330 s; 8 buffers split the bus leaf nets to 8 loads; core registers +0.28 ns and SRAMs +1.22 ns matched to the partitions; west stage +1.79 ns; 774 hold buffers; first global route stopped on a missing helper (pin_centre)
top-grt1,2026-12-20,erie_fce,global_route (stopped),,,,not cleared after 11 of 50 iterations,,,603 diodes beside the partitions' pins; congestion iterations took 20 to 90 s each; stopped
top-grt2,2026-12-20,erie_fce,global_route (stopped),,,,not cleared after 12 of 20 iterations,,,less capacity held back (Metal2 0.5 Metal3 0.35 above 0.1); still overflowing; stopped
top-grt-diag,2026-12-20,erie_fce,global_route (diagnosis),,,,86133,,,two iterations with congestion allowed: horizontal overflow on Metal3 (50194) and Metal5 (23926); two thirds in gcells of no capacity over the western partitions
clock-cts1,2026-12-20,both,cts (top) final (partition),,,,,,,scripts/clock_report.tcl FAIL: clk_core skew 1.187 ns slow; clk_bus skew 1.386 ns; clk_scan skew 2.094 ns; clk_ch within limits; disagrees with the flow's measurement; SPEF nodes of nets named like instances dropped (8339 warnings)
top-spine500,2026-12-20,erie_fce,global_route (stopped),-0.804,-56.903,-0.020,not cleared after 6 of 20 iterations,,550906,spine 500 um (die 5390 x 2695 um): still overflowing; tree matching overshot the SRAMs by 1.1 ns (SRAM read paths -0.804 ns); matching now measured after every cell; spine set back to 350 um
ch-signoff1,2026-12-20,fce_channel,signoff,-0.085,-0.172,-0.044,0,0,601004,first full sign-off of the routed partition: 23 checks pass (DRC and LVS clean); fail: slack, electrical, parasitics, power, ir, record
ch-fix1,2026-12-20,fce_channel,final,0.097,0.000,-0.015,0,0,,port buffers, one tie cell per constant bit, setup margin 0.15 and hold margin 0.1; sign-off on it: slack 1 hold endpoint (-0.015 ns shift fast), electrical 1 pin (A_DOUT 66.5 fF), parasitics still 36 port nets
ch-fix2,2026-12-20,fce_channel,final,0.097,0.000,-0.015,0,0,,ch-fix1 plus the register renaming; the renaming matched nothing (escaped brackets), so parasitics kept the same 36 port nets; lookup fixed
ch-eco1,2026-12-20,fce_channel,final,0.157,0.000,0.032,0,0,604293,new machine: partition rebuilt from RTL with repair margins (slew 10 and capacitance 20 percent) and the new eco stage; before eco hold -0.020 ns and one SRAM output at 66.5 fF; eco buffered that driver and repaired hold (6 cells); utilization 49.9 percent
ch-signoff2,2026-12-20,fce_channel,signoff,0.157,0.000,0.032,0,0,604293,full sign-off of ch-eco1: every check passes (DRC 0 and LVS clean in 1464 s); power 66.7 mW on the workload; IR drop 0.10 percent; fails only the pending rows that nothing failed under any more
top-region1,2026-12-20,erie_fce,global_place (failed),,,,,,,engine and noise lanes held in placement regions (odb groups) with the side areas blocked: the placer counts every blockage into every region and diverged (GPL-0305)
top-region2,2026-12-20,erie_fce,global_place (stopped),-27.322,-10217.944,-1.314,,,,regions without the side blockages: placed, but each region's cells scattered over it (0.1 pF nets between every gate); setup -27 ns before repair; regions dropped
top-place3,2026-12-20,erie_fce,detail_place,-0.254,-0.378,-1.323,,,,SRAM row moved east of the north-east partition's spine pins: the engine's lanes now sit under their SRAMs (east) and the noise lanes west; still 1311 nets cross the middle of the noise lanes' strip against about 1280 horizontal tracks of a 350 um spine; spine raised to 500 um
top-rtl1,2026-12-20,erie_fce,detail_place (stopped),-2.324,-31.361,-1.286,,,,trial RTL change: each MAC holds its phase-0 restart in a register of its own (a bench run passed); resynthesis mapped the MAC's rounding path 68 cells deep (u_mac_q.shifted[0] to gain_out_q[0]); setup -2.324 ns at placement against -0.654 ns; change not kept
top-route1,2026-12-20,erie_fce,global_route,-0.626,-6.646,0.008,0,,552646,500 um spine (die 5405.76 x 2702.70 um) and SRAMs east: global route converged without overflow after 17 extra iterations (Metal3 12.7 and Metal5 5.8 percent); the incremental route after repair left congestion (GRT-0116) and a full route cleared it; setup -0.626 ns from u_engine.phase to the MAC accumulators; 668 diodes at the partitions' pins
top-bus1100,2026-12-20,erie_fce,cts,,,,,,,trial bus trunk at 1,100 um pitch with its first buffer at the mux: east stage 3.56 ns at slow against 3.31 ns at 600 um (the clock wire estimate is 2.5 ohm/um); not kept
top-eco2,2026-12-20,erie_fce,eco (trial),-2.818,,0.035,0,0,,trials on a copy of the routed top: ECO rounds judged on new extraction with the best kept; weakest buffers barred from design repair; setup repair left out: setup -1.459 and -2.818 ns after the first round against -0.865 ns before; not kept
top-signoff1,2026-12-20,erie_fce,signoff (stopped),-1.378,-19.790,-0.021,0,0,553243,first full sign-off of the routed top: LVS found the mirrored partitions off their places in the GDS (a relative LEF path skipped by the stream); crossings listed rst_n into the partitions and scan_in; gatesim fired a partition assertion from a random start; stopped during DRC after the fixes
clock-final0,2026-12-20,both,final,,,,,,,scripts/clock_report.tcl on the routed levels: the flat session held only the last partition's parasitics (OpenSTA drops what it read at each read_spef); clk_core skew read 1.06 ns; fixed by one merged SPEF
clock-final1,2026-12-20,both,final,,,,,,,scripts/clock_report.tcl with one merged SPEF: clk_core 4.28 ns and skew 0.59 ns; clk_ch 1.11 ns and 0.20 ns; clk_bus 3.94 ns and skew 2.60 ns (0.68 ns between the capture stages); clk_scan skew 2.60 ns; FAIL on clk_bus and clk_scan
flat-final1,2026-12-20,both,final,-3.282,,-3.185,,,,scripts/flat_timing.tcl with one merged SPEF: the top's port budgets were taken from the ideal clock (no ::clock_tree_built); fixed
flat-final2,2026-12-20,both,final,-1.378,,-0.100,,,,scripts/flat_timing.tcl: every path across the partitions' pins meets setup and hold in both modes; misses the top's setup (-1.378 ns) and hold (-0.021 ns func fast) and shift hold of 0.100 ns from cap_in into the first capture stage
scan-final1,2026-12-20,both,final,,,,,,,scripts/scan_shift.sh passes on the routed partition (4 chains) and the routed top (4 chains through the four partitions)
four-state-final,2026-12-20,erie_fce,rtl,,,,,,,scripts/four_state.sh passes on the RTL: no control output unknown after reset
ch-signoff3,2026-12-20,fce_channel,signoff,0.157,0.000,0.032,0,0,604293,SIGNOFF PASS on the re-streamed GDS and the RTL with reset-gated assertions (28 checks); the top's levels and LVS checks read this run
top-signoff2,2026-12-20,erie_fce,signoff (stopped),-1.378,-19.790,-0.021,0,0,553243,LVS and levels wait for a partition run on the same GDS and RTL (ch-signoff3); fails slack (setup -1.378 ns, hold -0.021 ns), electrical (2 pins over 300 fF), crossings (lockup latch after the clk_bus reset synchronizer's first stage), gatesim (final netlist, random start seed 2); ir, power, rtl, equiv, mutants, coverage pass; stopped in DRC for top-signoff3
bad-inputs1,2026-12-20,both,final,,,,,,,bad inputs of the project's scripts: clock_report with tests/cases/clock_report_late_channel_clock.sdc fails (clk_ch0 5.9 ns against 4.6); flat_timing with tests/cases/flat_timing_fast_channel_clock.sdc fails (setup -17.605 ns in u_ch0)
top-signoff3,2026-12-20,erie_fce,signoff,-1.378,-19.790,-0.021,0,0,553243,SIGNOFF OPEN: 26 checks pass, DRC (4321 s) and LVS of the whole block among them; open gatesim crossings slack electrical record (all in signoff/pending); IR drop 0.25 percent; power 320.0 mW
top-eco1,2026-12-20,erie_fce,eco,-1.378,-19.790,-0.021,0,0,553243,first ECO on the routed top (kept): extracted before setup -0.865 ns hold -0.124 ns and 19 electrical misses; repair of setup hold and design rerouted 238 nets; after setup -1.378 ns hold -0.021 ns and 2 capacitance misses (fanout buffers of buf_1 drove long routed wires)
top-capwest1,2026-12-20,erie_fce,global_route,-0.671,-4.926,0.046,0,,,trial on ch-signoff3 views: both capture stages at the west end; clk_bus 0.80 ns insertion 0.024 ns skew at the tree; 500 um spine; no overflow
top-bays1,2026-12-20,erie_fce,global_route (failed),,,,58,,,trial: west bays open with the noise lanes kept there by a placement region; 350 um spine; placement setup -0.021 ns; 58 overflow all in the north edge channel from channel-port jogs; worst cut 1582 nets over 943 um (1.7 per um) against 1337 over 496 um (2.7 per um) in top-route1
ch-signoff4,2026-12-20,fce_channel,signoff,0.080,0.000,0.030,0,0,606423,SIGNOFF PASS at the freeze outline (29 checks; die 1563722 um2 at the goal); utilization 52.08 percent; IR 0.12 percent; power 67.1 mW
top-eco3,2026-12-20,erie_fce,eco (trial),-0.638,-6.951,0.037,,0,553160,new eco stage on the top-signoff3 database at 4 threads in 1610 s: design repair dropped (it had buffered antenna-diode fanout in buf_1 with no wire model: EST-0027); 39 drivers sized to their extracted loads and 3 hold cells (round 1: setup -0.866 ns hold +0.037 ns); setup repair by sizing and pin swaps kept (round 2); pin swaps left repair's view 0.133 ns optimistic; 0 slew capacitance or fanout misses; 472 nets rerouted
top-timing3,2026-12-20,erie_fce,signoff (timing),-0.638,-6.951,0.041,,,553160,signoff --only timing on top-eco3's 10_final: setup as the flow (26 endpoints); hold +0.041 ns or more in both modes at all corners (A_DIN[35] +0.044 ns); electrical 0 pins over and fails only on its stale pending row
top-eco4,2026-12-20,erie_fce,eco (trial),-0.616,-6.436,0.037,,0,553443,top-eco3 with setup repair by sizing alone in 1799 s: repair's view -0.614 ns against -0.616 ns extracted; 72 cells resized for setup (one given back after a 27.2 um move); 0 slew capacitance or fanout misses; 519 nets rerouted; worst is the accumulator phase decode as before the ECO (-0.615 ns)
top-timing4,2026-12-20,erie_fce,signoff (timing),-0.616,-6.436,0.041,,,553443,signoff --only timing on top-eco4's 10_final: setup as the flow (22 endpoints); hold +0.041 ns or more in both modes at all corners (A_DIN[35] +0.044 ns); electrical 0 pins over and fails only on its stale pending row
top-final1,2026-12-20,erie_fce,final,-0.361,-2.709,0.077,0,0,,350 um spine with open west bays; die 12.60 mm2; clk_core 0.374 ns and clk_bus 0.097 ns skew across levels; clk_scan 0.883 ns; top-signoff4: one flipped cell from the ECO shorts VDD to VSS (grid routing lvs)
ch-signoff5,2026-12-20,fce_channel,signoff,0.080,0.000,0.030,0,0,606423,SIGNOFF PASS (30 checks: record within 2 percent of ch-signoff4) on the same partition rebuilt byte for byte with the ECO stage of cf76fa1 and the final testbench; bench coverage mutants gatesim pass
clock-final2,2026-12-20,both,final,,,,,,,scripts/clock_report.tcl on top-final1 and ch-freeze1 extracted: clk_core 3.849-4.223 ns (0.374) clk_bus 1.053-1.150 (0.097) clk_ch 0.20; clk_scan 0.883 ns (top 0.5 ns after the partitions in shift): FAIL
flat-final3,2026-12-20,both,final,-0.361,,-0.280,,,,scripts/flat_timing.tcl on top-final1: the top's setup -0.361 ns; shift hold -0.280 ns slow and -0.166 ns fast at u_gain_dist.consume_q[8] from a partition flop; the cap_in shift hold miss is gone
top-final2,2026-12-20,erie_fce,final,-0.742,-18.108,0.025,0,0,579944,make from synthesis at 8 threads after four starts (rebuffer chains at margin 0.15; 3 overflows; two ECO stops); die 12.60 mm2; 4 antenna nets left by the ECO
clock-final3,2026-12-20,both,final,,,,,,,on top-final2: clk_core 4.783-5.194 ns (0.411) clk_bus 0.733-0.883 (0.150) clk_ch 0.20; clk_scan 0.718 ns slow 0.336 fast (partitions 0.43 ns apart): FAIL
flat-final4,2026-12-20,both,final,-0.742,,0.004,,,,on top-final2: only the top's own setup misses; shift hold +0.050 ns slow +0.004 ns fast
reset-timing2,2026-12-20,both,final,,,,,,,on top-final2: every reset pin and port budget met at both corners; core reset release 1.80 ns of recovery slack at the farthest partition flop: PASS
scan-final2,2026-12-20,both,final,,,,,,,scripts/scan_shift.sh on ch-freeze1 and top-final2: PASS at both levels, synchronizer pairs adjacent
four-state-final2,2026-12-20,erie_fce,rtl,,,,,,,scripts/four_state.sh: PASS
top-signoff5,2026-12-20,erie_fce,signoff,-0.742,-18.110,0.020,0,0,579944,SIGNOFF FAIL: 28 passed incl. DRC LVS crossings electrical gatesim; open slack; antenna 4 nets (listed after the run began; open when run alone); IR 0.22 percent; 327.7 mW; recorded
mac-equivalence1,2026-12-21,erie_fce,rtl,,,,,,,scripts/mac_equivalence.sh: MAC lane with the new rounding range test against 2162c07: 3605 equivalence cells proven; fails on tests/cases/mac_round_carry_dropped.sv: PASS
bench-round1,2026-12-21,erie_fce,rtl,,,,,,,+test=capture+round_edges: rounding edges of w and y on both lanes; mutants 29 of 30 and 19 of 20 (the rounding survivor caught)
top-final3,2026-12-21,erie_fce,eco,-0.484,-1.779,0.038,0,0,590749,rounding range test and SRAM read registers fixed; 1.0 ns flow transition limit; ECO -0.615 -> -0.484 ns; lane I multiplier left; antenna 0; not taken to final
top-final4,2026-12-21,erie_fce,final,0.029,0.000,0.037,0,0,,ABC target 5 ns; route repair margin 0.2 ns; ECO setup rounds -0.209 -> -0.022 -> +0.030 ns (kept round 4: +0.029); the layout of release 1.0
top-final5,2026-12-21,erie_fce,eco,-0.157,-0.588,0.037,0,,,top-final4 with a route repair margin of 0.5 ns: +0.165 ns at global route; stopped in the ECO's first round
clock-final4,2026-12-21,both,final,,,,,,,on top-final4: clk_core 4.891-5.454 (0.563) clk_ch 0.202 clk_bus 1.122-1.465 (0.343) clk_scan 0.941 slow 0.353 fast: FAIL (clk_scan)
flat-final5,2026-12-21,both,final,0.029,,-0.077,,,,on top-final4: func setup +0.029 hold +0.030 fast; shift hold -0.077 slow (u_gain_dist.consume_q[3]) -0.059 fast (pkt_data tester budget): FAIL
scan-final3,2026-12-21,erie_fce,final,,,,,,,scripts/scan_shift.sh on top-final4: PASS 4 chains
reset-timing3,2026-12-21,both,final,,,,,,,on top-final4: every reset pin and port budget met at both corners; worst recovery +0.078 ns; core reset release +0.717 ns at the farthest partition flop: PASS
top-signoff6,2026-12-21,erie_fce,signoff,0.029,0.000,0.037,0,,,trial sign-off of top-final4 with the earlier pending list: slack and antenna met (their pending rows left nothing to fail); LVS ERROR as the partition's sign-off report was not in that build folder
release-1.0,2026-12-21,both,signoff,0.029,0.000,0.037,0,0,583856,make signoff from a clean clone of 7253fb1 (partition 1728 s top 5035 s); signoff --release at 573f8c5: fce_channel SIGNOFF PASS 30 checks and erie_fce SIGNOFF PASS 31 checks; project checks 6 pass and 3 fail (flat_timing clock_report utilization: pending)
clock-merge1,2026-12-21,both,final,,,,,,,on the release 1.0 layout with the flat SPEF stitched across the partitions' edges (1f777b6): clk_core 0.461 clk_ch 0.202 clk_bus 0.343 clk_scan 0.834 slow 0.343 fast: FAIL (clk_scan)
flat-merge1,2026-12-21,both,final,0.029,,0.019,,,,on the release 1.0 layout with the stitched SPEF: func setup +0.029 hold +0.030 fast; shift hold +0.102 slow +0.019 fast: PASS
top-final6,2026-12-21,erie_fce,final,0.004,0.000,0.037,0,0,,ECO of cd48a7d on the routed release 1.0 top: partitions' clk_scan pins driven by buf_8 and matched on extracted wires (15 clock buffers); setup rounds -0.209 -> +0.004 ns
clock-final6,2026-12-21,both,final,,,,,,,on top-final6: clk_core 0.459 clk_ch 0.202 clk_bus 0.344 clk_scan 0.389 slow 0.267 fast: PASS
flat-final6,2026-12-21,both,final,0.004,,0.030,,,,on top-final6: func setup +0.004 hold +0.030 fast; shift hold +0.102 slow +0.030 fast: PASS
reset-timing4,2026-12-21,both,final,,,,,,,on top-final6: every reset pin and port budget met at both corners; worst recovery +0.065 ns; core reset release +0.773 ns at the farthest partition flop: PASS
util-leaf1,2026-12-21,both,eco,-0.272,-4.045,0.032,0,0,593864,trial in a worktree of cd48a7d: partition with sg13g2_buf_8 clock leaves 51.27 percent utilization and SIGNOFF PASS 29 checks (setup +0.151 hold +0.031 60.4 mW); top on it: ECO round 2 +0.023 ns dropped for library-limit misses; kept -0.272 ns; not taken further
release-1.1,2026-12-21,both,signoff,0.004,0.000,0.037,0,0,584026,make signoff from a clean clone of cd48a7d (205 min on a shared machine): 13 of 14 steps pass (utilization fails); signoff --release: fce_channel SIGNOFF PASS 30 checks and erie_fce SIGNOFF PASS 31 checks
top-leaf2,2026-12-21,erie_fce,final,0.024,0.000,0.032,0,0,583834,top on util-leaf1's partition with the ECO of 5d5ca0c: rounds 2 and 3 judged together (-0.290 -> +0.024 ns); project checks PASS (flat timing; clock report; reset timing; utilization 51.27 percent)
release-1.2,2026-12-21,both,signoff,0.024,0.000,0.032,0,0,583834,make signoff --record from a clean clone of 1b192da (183 min on a shared machine): 13 of 14 steps pass (views fail on the top model's clock tree paths; fixed in 0658a8a and passed on the same build); signoff --release: fce_channel SIGNOFF PASS 30 checks and erie_fce SIGNOFF PASS 31 checks
antenna-guard1,2026-12-21,erie_fce,final,0.028,0.000,0.032,0,0,,trial on the release 1.2 build from global route: diodes again after repair on nets left without one (2 at global route and 4 in the ECO); strict antenna deck still 273.8 at u_ch2 cfg_addr[4] (the net had its diode); not taken into the flow
antenna-guard2,2026-12-21,both,final,-0.019,-0.019,0.052,0,0,,trial: a diode beside each partition input port (127); partition setup +0.078 ns and signoff passes but its record (2 more excepted endpoints); top ECO ends -0.019 ns with 11 transitions over 1.0 ns; strict antenna deck: u_ch2 cfg_addr[4] gates gone, one net at 200.6; not taken into the flow
signoff-clean1,2026-12-21,both,signoff,0.024,0.000,0.032,0,0,583834,make signoff from a clean clone of 08902a3 (187 min on a shared machine): 14 of 14 steps pass; both signoff steps SIGNOFF PASS with the record compared (fce_channel 30 checks and erie_fce 31); layouts equal to release 1.2's
top-skew1,2026-12-21,both,final,0.024,0.000,0.036,1,0,,partition input diodes with useful skew at the multiplier's stage-1 registers (31 sg13g2_buf_2; clk_core skew 0.546 ns): clean make signoff of 854d951 stopped in top global route (one Metal5 overflow by u_ch2's ports); trial with the overflow left to the detailed router: ECO -0.339 -> +0.024 ns, hold +0.036 ns, 0 DRC markers; strict antenna one net at 200.6; not taken into the flow
signoff-clean2,2026-12-22,both,signoff,0.024,0.000,0.032,0,0,583834,make signoff from a clean clone of 88ca03a (release 1.2's flow) on the new machine: both signoff steps SIGNOFF PASS with release 1.2's record compared (fce_channel 30 checks and erie_fce 31); the top's first global route left congestion and its second passed
top-edge1,2026-12-22,erie_fce,signoff,0.033,0.000,0.060,0,0,590393,37.8 um edge channels for the channel ports' 318 um of cells a partition (22.68 um left two rows and 128 um): global route without overflow at its first route (cells on the port nets at most 16.3 um from their port against 74.6); ECO -0.108 -> +0.033 ns; die 12.94 mm2
release-1.3,2026-12-22,both,signoff,0.033,0.000,0.060,0,0,590393,make signoff --record from a clean clone of d7f2ac3: both signoff steps SIGNOFF PASS (fce_channel 29 checks and erie_fce 30); fce_channel signoff --release SIGNOFF PASS 30 checks; strict antenna deck one net at 200.6 and none in the partitions; project checks 13 of 14: reset_timing FAIL (three lockup latches' RESET_B behind a repair buffer on the tie-high net; no negative slack)
release-1.4,2026-12-22,both,signoff,0.015,0.000,0.040,0,0,588408,layout of 0d8b7da from RTL (one value of each register per sample; restart reset on clk_ch; a tie cell per lockup latch): both signoff --record SIGNOFF PASS (fce_channel 29 checks and erie_fce 30); --release SIGNOFF PASS at both levels (30 and 31 checks, record compared); strict antenna deck one net at 202.5 in the top's logic, none in the partitions; project checks 8 of 9: utilization FAIL (partition 54.13 percent against 52; 414 more scan flops); reset_timing PASS with all 14 lockup latches tied off
release-1.5-trial,2026-12-23,both,signoff,0.022,0.000,0.032,0,0,593010,layout of bd916fe from RTL (converter side reset only on clk_ch edges; buffers' core sides cleared after it; partition outline re-derived from release 1.4): partition 51.25 percent; both signoff --record SIGNOFF PASS (29 and 30 checks); project checks failed: scan shift (a hold delay cell between synchronizer stages; the script stopped on it) and clock report (clk_core 6.015 ns against 6.0); reset_timing failed only on its grouping
release-1.5,2026-12-23,both,signoff,0.002,0.000,0.026,0,0,593289,layout from RTL: partition at d06a92c and top from its tree stage at 9c2636c (synchronizer nets kept from repair; top clock repeaters at buf_16; useful skew up to 0.2 ns past the latest register; the top's first build at dccfdd6 ended its ECO at -0.080 ns); both signoff --record SIGNOFF PASS (29 and 30 checks); partition --release SIGNOFF PASS; partition utilization 51.25 percent; project checks 10 of 10
release-1.6,2026-12-23,both,signoff,0.049,0.000,0.034,0,0,593410,layout from RTL at 30b7af8 (a stop flag clears only on an edge that left the converter side in reset); top ECO and final again at 2d42f67 (packet inputs sized for the flat reference: flat -0.001 -> +0.575 ns); both signoff --record SIGNOFF PASS (29 and 30 checks); both --release SIGNOFF PASS (30 and 31 checks, record compared); partition utilization 51.44 percent; project checks 10 of 10
