Shift clock matched on the routed top (top-final6, clock-final6, flat-final6, reset-timing4)
=============================================================================================

The layout of release 1.0 (top-final4 on ch-freeze1) missed the ``clk_scan`` skew across both levels: 0.834 ns at the
slow corner against 0.5 ns once the flat parasitics were stitched across the partitions' edges (clock-merge1). Its
``u_ch0`` came out 0.5 ns before the top's registers in shift, and three partitions' ``clk_scan`` pins took a 0.36 ns
edge from the 2x buffers that end the tree's shift delay chains, through the 0.15 pF of clock input that the
partition's view gives the pin.

Fix (cd48a7d)
-------------

The top's ECO now matches the partitions' shift clock on the extracted layout in its first round, ahead of hold
repair (``flow/eco.tcl``, ``match_shift_partitions``): each partition's ``clk_scan`` pin is driven by an
``sg13g2_buf_8`` beside it, and each partition whose registers' middle (arrival at its pin plus the middle of its
view's insertion) lies before the middle of the top's registers gets ``sg13g2_buf_2`` clock buffers ahead of that
driver, one at a time, measured after each on estimated wires between the new cells. The match, and the later rounds'
hold repair, see the new arrivals. Supplies are connected before the clock cells are kept again, since
``global_connect`` skips kept cells (ODB-0383): the first run of this ECO left the 15 new buffers without supply, and
the final stage stopped on it (``30 supply pins are not on a supply net``).

The run: the ECO and final stages of the top on the routed database of release 1.0 (build of a copy of that release's
folder, 8 threads), from the committed flow of cd48a7d. The partition's ECO, whose script changed, reran to a
byte-identical database (sha256 238cd5702932... of ``9_eco.odb``), so its final stage and views stayed as they were.

ECO log, in ns midway between early and late arrival, as the tree stage measures::

   eco: clk_scan before the match, slow: top 3772 registers 5.585..5.972 ns, partition middles u_ch0 5.288 u_ch1 5.755 u_ch2 5.566 u_ch3 5.854; spread of the middles and the top's range 0.683 ns
   eco: u_ch0 in shift 5.288 ns, 0.490 ns from the top's middle: a sg13g2_buf_8 at its clk_scan pin and 4 sg13g2_buf_2 ahead of it give 5.821 ns on estimated wires
   eco: u_ch1 in shift 5.755 ns, 0.023 ns from the top's middle: a sg13g2_buf_8 at its clk_scan pin and 2 sg13g2_buf_2 ahead of it give 5.822 ns on estimated wires
   eco: u_ch2 in shift 5.566 ns, 0.213 ns from the top's middle: a sg13g2_buf_8 at its clk_scan pin and 4 sg13g2_buf_2 ahead of it give 5.815 ns on estimated wires
   eco: u_ch3 in shift 5.854 ns, -0.075 ns from the top's middle: a sg13g2_buf_8 at its clk_scan pin and 1 sg13g2_buf_2 ahead of it give 5.823 ns on estimated wires
   eco: clk_scan after round 1, extracted, slow: top 3772 registers 5.589..5.964 ns, partition middles u_ch0 5.853 u_ch1 5.822 u_ch2 5.850 u_ch3 5.824; spread of the middles and the top's range 0.375 ns
   eco: clk_scan after round 1, extracted, fast: top 3772 registers 2.326..2.484 ns, partition middles u_ch0 2.526 u_ch1 2.494 u_ch2 2.520 u_ch3 2.496; spread of the middles and the top's range 0.199 ns

The driver alone moved ``u_ch3`` 0.13 ns earlier, as its sharp edge reaches the partition's own tree sooner; so
``u_ch1`` and ``u_ch3``, which were on time before, also took a buffer or two.

The ECO's setup rounds then ran as in top-final4, from the same -0.209 ns before the ECO::

   eco: round 1: setup -0.211 ns (TNS -1.341 ns), hold 0.037 ns fast and 0.102 ns slow, 37 slew, 0 capacitance and 0 fanout misses (2 more with the diodes) (620 s)
   eco: round 2: setup -0.015 ns (TNS -0.021 ns), hold 0.037 ns fast and 0.102 ns slow, 12 slew, 0 capacitance and 0 fanout misses (2 more with the diodes) (1233 s)
   eco: round 3: setup 0.004 ns (TNS 0.000 ns), hold 0.037 ns fast and 0.102 ns slow, 12 slew, 0 capacitance and 0 fanout misses (2 more with the diodes) (1517 s)
   eco: round 4: setup 0.004 ns (TNS 0.000 ns), hold 0.037 ns fast and 0.102 ns slow, 12 slew, 0 capacitance and 0 fanout misses (2 more with the diodes) (1815 s)

Cells added 83, resized 99; 634 nets routed again; 0 router markers and no antenna net. The slew misses counted are
against the flow's own 1.0 ns repair limit; none is over the library's. Setup ends at +0.004 ns, against +0.029 ns in
top-final4: the setup rounds took another path of lane I's multiplier (``u_engine.u_mac_i.u_multiplier.partial_sum[25]``)
to its end.

Results, with the stitched flat parasitics
------------------------------------------

``STAGE=10_final sta -exit scripts/clock_report.tcl`` (clock-final6)::

   shift  slow  clk_scan   20516      5.876      6.265      0.389 none/0.5   19 at 6.151..6.192     top 5.876..6.265, u_ch0 6.013..6.248, u_ch1 5.983..6.217, u_ch2 6.013..6.248, u_ch3 5.987..6.222
   shift  fast  clk_scan   20516      2.445      2.712      0.267 none/0.5   19 at 2.544..2.643     top 2.445..2.608, u_ch0 2.554..2.712, u_ch1 2.521..2.679, u_ch2 2.551..2.709, u_ch3 2.526..2.684
   func   slow  clk_core   18951      4.991      5.450      0.459 6.0/0.7   19 at 5.168..5.349
   func   slow  clk_bus      261      1.121      1.465      0.344 2.7/0.5
   clock report: PASS (erie_fce 10_final, fce_channel 10_final)

``clk_ch0`` to ``clk_ch3`` 1.048 to 1.258 ns, skew 0.202 ns at each, as before.

``STAGE=10_final sta -exit scripts/flat_timing.tcl`` (flat-final6)::

   mode   corner check        overall  endpoint                                                       boundary  endpoint
   func   slow  setup          0.004  u_engine.u_mac_i.u_multiplier.partial_sum[25]/D                   1.720  u_ch1/u_clocking.u_gate_core.u_cell/GATE
   func   slow  hold           0.102  u_engine.u_state_q.u_macro/A_DIN[23]                              0.612  ch0_out_data[11]
   func   slow  recovery       0.065  u_engine.state_write_i[18]/RESET_B                                0.672  u_ch0/rate_l1[1]/RESET_B
   func   fast  hold           0.030  u_ch3/u_delay_line.u_bank2.u_macro/A_DIN[12]                      0.223  ch0_out_data[11]
   func   fast  removal        0.198  u_ch0/u_stop_detect.toggle/RESET_B                                1.046  u_ch2/los_q[24]/RESET_B
   shift  slow  hold           0.102  u_engine.u_state_q.u_macro/A_DIN[23]                              0.600  ch3_out_data[11]
   shift  fast  hold           0.030  u_ch0/u_delay_line.u_bank2.u_macro/A_DIN[12]                      0.205  ch1_out_data[4]
   flat timing: PASS (erie_fce 10_final, fce_channel 10_final)

``STAGE=10_final sta -exit scripts/reset_timing.tcl`` (reset-timing4): PASS. Worst recovery +0.065 ns at the slow
corner (``u_engine.state_write_i[18]``), worst removal +0.198 ns at the fast corner; the core reset reaches the
farthest partition flop (``u_ch0/u_config.write_data[0]``) with +0.773 ns of recovery slack. Port budgets, worst
slack at either corner: ``pkt_data``/``pkt_valid`` setup +0.639 ns and hold +0.088 ns fast, partition core inputs
hold +0.060 ns fast, ``cap_out`` setup +0.653 ns.

Sign-off and record
-------------------

``signoff run signoff/erie_fce.toml --record -j 4`` on top-final6, with the partition's report of release 1.0 (the
partition is byte for byte the same) in the build folder, on a machine shared with other runs (3,636 s)::

   SIGNOFF PASS erie_fce: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures (written to ``runs/signoff.csv``): setup +0.004148 ns slow, hold +0.037431 ns fast, shift hold +0.1021 ns
slow and +0.037431 ns fast, cell area 584,026 um2, workload power 325.93 mW (268.60 of it in the four partitions), IR
drop 0.205 percent (2.465 mV) with ideal supplies on the TopMetal2 pin shapes, DRC 0, LVS clean, no antenna net.
