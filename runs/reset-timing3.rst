==================================================================
reset-timing3: recovery, removal and port budgets of top-final4
==================================================================

``scripts/reset_timing.tcl`` timed the final netlists of top-final4 and of the partition of ch-freeze1, with each
corner's extracted SPEF, in func mode at the slow and fast corners, one thread, in the build folder of top-final4::

   NUM_THREADS=1 STAGE=10_final sta -no_splash -exit scripts/reset_timing.tcl

The flat session took 253 s and the partition's 39 s, 4 min 52 s in all.

Results
-------

The script passes. Every reset pin meets recovery and removal at both corners, and every port budget of both levels is
met. 20,502 of the 20,516 reset pins are timed, and the other 14 belong to the lockup latches, whose reset is tied
off. Removal is not timed on the 20 synchronizer stages that take ``rst_n``, whose hold path the constraints cut::

   reset        level      corner check     pins     slack  endpoint
   rst_core_n   top        slow  recovery  3504     0.078  u_engine.state_write_i[18]/RESET_B
   rst_core_n   top        fast  removal   3504     0.375  u_noise.ahead[584]/RESET_B
   rst_core_n   partitions slow  recovery  1268     0.616  u_ch0/rate_l1[1]/RESET_B
   rst_bus_n    top        fast  removal    258     0.513  cap_out_valid$_DFF_PN0_/RESET_B
   rst_ch_tog_n partitions fast  removal      4     0.198  u_ch0/u_stop_detect.toggle/RESET_B
   rst_ch_n     partitions fast  removal   1280     0.434  u_ch0/u_fifo_out.rd_bin[0]/RESET_B
   rst_dp_n     partitions fast  removal  14168     0.428  u_ch1/u_cic.diff_last[57]/RESET_B
   rst_n        partitions slow  recovery    16     2.098  u_ch1/u_clocking.u_reset_ch.stage1/RESET_B

   corner   leaves  arrives     path  capture  recovery  required    slack  farthest partition flop of rst_core_n
   slow     5.871   10.607    4.735    4.606     0.395    11.324    0.717  u_ch0/u_config.write_data[0]/RESET_B
   fast     2.450    4.203    1.753    1.988     0.123     8.869    4.666  u_ch0/u_config.write_data[0]/RESET_B

   level      port   clock       max    min ports  setup s  setup f   hold s   hold f  names
   top        input  clk_core  3.200  0.000    33    0.733    2.553    0.283    0.043  pkt_data pkt_valid
   top        output clk_bus   5.000  0.000   129    0.653    3.083    2.252    0.867  cap_out_data cap_out_valid
   partition  input  clk_core  3.500  0.000    83    0.674    2.449    0.481    0.060  cfg_addr cfg_data cfg_valid
   reset timing: PASS (erie_fce 10_final, fce_channel 10_final)

The integration notes tabulate every reset and port group.

.. list-table:: Against reset-timing2 (top-final2), slow-corner recovery and fast-corner removal, worst slack in ns
   :header-rows: 1

   * - Figure
     - reset-timing2
     - reset-timing3
   * - worst recovery, both levels
     - 0.712
     - 0.078
   * - worst removal, both levels
     - 0.198
     - 0.198
   * - core reset at the farthest partition flop
     - 1.80
     - 0.717
   * - ``cap_out`` setup
     - 0.797
     - 0.653

The worst recovery is now inside the top. The release leaves ``u_clocking.u_sync_core.stage2`` at 5.871 ns and
reaches ``u_engine.state_write_i[18]`` at 11.441 ns through a ``nand2b_2`` and nine placement buffers, the last three
of them ``buf_1`` of 0.86 ns each. With the 5 percent derates the synchronizer's clock arrives at 5.373 ns and the
engine flop's at 4.819 ns, and reconvergence pessimism removal gives 0.236 ns of that back::

   0.498    5.871 ^ u_clocking.u_sync_core.stage2/Q (sg13g2_sdfrbp_1)
   0.872    9.711 ^ place24644/X (sg13g2_buf_1)
   0.866   10.577 ^ place24643/X (sg13g2_buf_1)
   0.856   11.433 ^ place24641/X (sg13g2_buf_1)
  -0.463   11.519   library recovery time
            0.078   slack (MET)

It meets, but with less margin than any other reset path. Sizing up those three buffers is the repair to try if a
later build loses it.

Bad input
---------

``tests/cases/reset_timing_late_core_release.sdc``, read through ``EXTRA_SDC`` on the same netlists (``BUILD`` named
a scratch folder that links them, so that the reports of the good run stay in place), delays the core reset
synchronizer's release to 17.2 ns. The script fails, exit status 1::

   rst_core_n   top        slow  recovery  3504   -11.279  u_engine.state_write_i[18]/RESET_B
   rst_core_n   partitions slow  recovery  1268   -10.740  u_ch0/rate_l1[1]/RESET_B
   slow    17.228   21.963    4.735    4.606     0.395    11.324  -10.639  u_ch0/u_config.write_data[0]/RESET_B
   reset timing: FAIL, 3 slacks below zero, figures missing or pins untimed (erie_fce 10_final, fce_channel 10_final)

Not run
-------

- Shift mode, where every reset is held off. The ports' tester budget in shift is timed by flat-final5.
- The typical corner.
- Crosstalk. The timing reads coupling capacitance as capacitance to ground.
- The top's own side of the partition's boundary budgets, which the flat session leaves out.
