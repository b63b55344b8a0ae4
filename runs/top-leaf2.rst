ECO rounds judged in pairs, on the partition with smaller clock leaves (top-leaf2)
===================================================================================

util-leaf1 built the partition with ``sg13g2_buf_8`` clock-tree leaves (51.27 percent utilization, sign-off passed)
and the top on its views. The top's ECO reached +0.023 ns in its second round but dropped it, because one net that
the round had rerouted left an SRAM data pin over the SRAM's own transition limit::

   eco: library slew miss u_engine.u_state_q.u_macro/A_DIN[37] 0.6623 over 0.5952
   eco: round 2 dropped: setup repair left setup 0.023 ns (TNS 0.000 ns), ..., 4 slew, 0 capacitance and 0 fanout misses (0 more with the diodes) against setup -0.272 ns (TNS -4.045 ns), ..., 17 slew, ...

and the ECO kept round 1 at -0.272 ns (runs/util-leaf1.rst).

Change (5d5ca0c)
----------------

* ``flow/clock_tree.tcl`` and ``flow/fce_channel/settings.tcl``: the partition's tree takes ``sg13g2_buf_8`` for its
  leaf buffers (``clock_tree_synthesis -sink_clustering_buffer``), as in util-leaf1. The root and the upper levels
  keep ``sg13g2_buf_16``; the top is unchanged.
* ``flow/eco.tcl``: a setup round that gains at least 10 ps, leaves setup and hold no worse, and only raises the count
  of misses against the library's limits, is no longer dropped. A further round of electrical and hold repair runs at
  once on that round's extraction, and the two rounds are kept or dropped together, by the same test as before
  (setup, hold and the library's misses no worse than the result kept). Each miss against the library's transition
  limit is listed in the log, and each round's line gives their count.
* ``runs/signoff.csv``: the partition's row from util-leaf1's ``--record`` run.

Run
---

The ECO and later stages on util-leaf1's build folder, from the committed flow of 5d5ca0c: ``make fce_channel
NUM_THREADS=4`` (the threads of util-leaf1's partition), then ``make erie_fce NUM_THREADS=8``. The partition's ECO,
whose script changed, reran to the same database, so its final stage and views were not run again; the top's ECO
and final stage ran (8 threads, on a machine shared with the clean build of release 1.2).

The partition built at 8 threads in release 1.2 came out the same as at 4: its synthesis netlist, floorplan,
placement, tree, routed and final databases, DEF, netlist and all four views are the same files.

Top ECO log::

   eco: before: setup -0.290 ns (TNS -4.151 ns), hold 0.032 ns fast and 0.088 ns slow, 84 slew, 0 capacitance and 0 fanout misses (0 more with the diodes; 9 slew misses against the library's limits)
   eco: round 1: setup -0.272 ns (TNS -4.045 ns), hold 0.032 ns fast and 0.088 ns slow, 17 slew, ... (0 slew misses against the library's limits) (535 s)
   eco: library slew miss u_engine.u_state_q.u_macro/A_DIN[37] 0.6623 ns over 0.5952 ns
   eco: round 2: setup 0.023 ns (TNS 0.000 ns), hold 0.032 ns fast and 0.088 ns slow, 4 slew, ... (1 slew misses against the library's limits) (1052 s)
   eco: round 2 gained setup but left 1 misses of the library's limits against 0, so a further round repairs them (1053 s)
   eco: eco_split_4828388 sg13g2_buf_2 -> sg13g2_buf_4 for its slew
   eco: place21778 sg13g2_buf_2 -> sg13g2_buf_4 for its slew
   eco: place27407 sg13g2_buf_1 -> sg13g2_buf_2 for its slew
   eco: round 3: setup 0.024 ns (TNS 0.000 ns), hold 0.032 ns fast and 0.088 ns slow, 0 slew, 0 capacitance and 0 fanout misses (0 more with the diodes; 0 slew misses against the library's limits) (1349 s)
   eco: rounds 2 and 3 kept: setup -0.272 -> 0.024 ns, TNS -4.045 -> 0.000 ns (1349 s)

Summary (``reports/eco_summary.txt``): kept round 3 of 3; setup -0.290 -> +0.024 ns slow; hold +0.032 ns fast and
+0.088 ns slow, unchanged; slew misses against the flow's 1.0 ns limit 84 -> 0; 71 cells added, 75 resized, 493 nets
routed again; 0 router markers, no antenna net.

The worst setup path after the ECO ends at ``u_engine.u_coefficients.coef_capture[47]/D``; the multiplier paths of
lane I that bound top-final6 are no longer the worst.

Project checks on this layout
-----------------------------

Each with ``BUILD`` at the trial's folder and ``STAGE=10_final``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/flat_timing.tcl``
     - PASS: func setup +0.024 ns slow, hold +0.032 ns fast; shift hold +0.088 ns slow and +0.031 ns fast; recovery
       +0.089 ns slow, removal +0.199 ns fast
   * - ``scripts/clock_report.tcl``
     - PASS: ``clk_core`` 4.935 to 5.374 ns, skew 0.439 ns slow (0.203 fast); ``clk_ch0`` to ``clk_ch3`` 1.025 to
       1.241 ns, skew 0.203 ns; ``clk_bus`` 1.125 to 1.475 ns, skew 0.350 ns; ``clk_scan`` 0.350 ns slow
       (5.976 to 6.326 ns) and 0.226 ns fast across both levels
   * - ``scripts/reset_timing.tcl``
     - PASS: every reset pin met at both corners, worst recovery +0.089 ns slow
       (``u_engine.u_mac_i.state_capture[39]``), worst removal +0.199 ns fast; the core reset reaches the farthest
       partition flop (``u_ch2/u_config.write_data[0]``) with +1.512 ns; port budgets all met, worst ``pkt_data``
       hold +0.089 ns fast, partition core inputs hold +0.075 ns fast, ``cap_out`` setup +0.821 ns slow
   * - ``scripts/utilization.tcl`` on the partition's final database
     - PASS: 51.27 percent, limit 52 percent

Sign-off
--------

``signoff run signoff/erie_fce.toml -D build=<trial folder> --record -j 4`` was started on this layout and stopped
after 6,300 s, before its DRC had ended, once the clean build of release 1.2 had made the same layout. Its
``lvs`` check had failed on one item, ``inside/fce_channel: nothing shows that this macro is clean``, because the
partition's sign-off report that it read was release 1.1's, in the checkout's own build folder, and not the trial's;
the 22 other checks that had ended passed. The layout was then signed off as release 1.2 (runs/release-1.2.rst),
whose top is the same database, netlist and DEF as this run's.
