=======================================================
flat-final1 and flat-final2: both levels timed flat
=======================================================

``scripts/flat_timing.tcl`` (``STAGE=10_final``, 4 threads) timed the routed top of top-route1 with the routed
partition's netlist in all four instances, each level's extracted parasitics, in both modes at both corners.

The first attempts (clock-final0, flat-final1) showed two faults of the project's own scripts, both fixed before the
figures below:

- OpenSTA drops the parasitics it holds whenever it reads another SPEF file, so reading the top's file and then the
  partition's for each instance (``read_spef -path``) left only ``u_ch3`` annotated (159,418 drivers without
  parasitics). The clock report then put the top's registers 1.8 ns early. ``scripts/merge_spef.py`` now merges the
  top's file and one prefixed copy of the partition's for each instance into one file, which is read once (18,259
  drivers left without parasitics, the unconnected ``Q_N`` outputs).
- The top's port budgets follow the mean register arrival (``at_mean_arrival``), which is taken from the tree only
  when ``::clock_tree_built`` is set; without it the ports were timed against the ideal clock, 4 ns off (flat-final1:
  setup -3.282 ns at ``pkt_status[3]``, hold -3.185 ns at ``u_packet_rx.imm_high[1]``).

flat-final2::

   mode   corner check        overall  endpoint                                   boundary  endpoint
   func   slow  setup         -1.378  u_noise.seed_ahead[663]/D                     2.104  u_ch0/u_gain_buffer.in_i[4]/D
   func   slow  hold           0.123  u_ch0/u_delay_line.u_bank1.u_macro/A_DIN[3]   0.192  u_gain_dist.consume_q[13]/D
   func   slow  recovery       0.360  u_noise.ahead[425]/RESET_B                    0.777  u_ch0/frac[7]/RESET_B
   func   slow  removal        0.591  u_ch0/u_stop_detect.toggle/RESET_B            2.800  u_ch2/u_config.write_data[14]/RESET_B
   func   fast  hold          -0.021  u_engine.u_coef.u_macro/A_DIN[35]             0.138  u_gain_dist.consume_q[14]/D
   func   fast  removal        0.110  u_capture.mid_data[98]/RESET_B                0.841  u_ch2/u_config.write_data[14]/RESET_B
   shift  slow  setup          3.633  partition_diode_319/A                         3.757  u_ch1/ANTENNA_2/A
   shift  slow  hold          -0.100  u_capture.mid_data[18]/D                      0.249  scan_lockup_4/D
   shift  slow  recovery       2.790  u_ch1/u_clocking.u_reset_ch.stage2/RESET_B   2.790  u_ch1/u_clocking.u_reset_ch.stage2/RESET_B
   shift  fast  hold          -0.082  u_capture.mid_data[24]/D                      0.031  scan_lockup_4/D
   flat timing: FAIL, 4 slacks below zero or missing

Every path across the partitions' pins meets setup, hold, recovery and removal in both modes. The misses are the
top's own: the setup and the one hold endpoint that the top's sign-off also reports, and shift-mode hold of 0.100 ns
into the first capture stage from ``cap_in_*``, which the top's sign-off, timing the same ports by its own tester
budget, does not report. Shift mode has no removal check, since every reset is held off in shift.
