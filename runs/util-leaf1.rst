Partition utilization and the clock tree's leaf buffers (util-leaf1)
====================================================================

ch-signoff4 left the partition at 52.08 percent of its core on the final placed design, against the specification's
52 percent, at the outline that its die-area goal fixes. The cell area, 606,423 um2, came out 0.35 percent above the
figure from which the outline was derived.

Cause
-----

Counted in the final netlist of ch-freeze1 (the partition of releases 1.0 and 1.1), 947 of its cells are
``sg13g2_buf_16`` (45.36 um2 each, 42,956 um2 in all, 7 percent of the cell area), and all but one of them are clock
tree buffers::

   495 clkbuf_leaf_N_clk_core_gated_regs     262 clkbuf_N_N_N_clk_core_gated_regs
    54 clkbuf_leaf_N_clk_core_free_regs       30 clkbuf_N_N_N_clk_core_free_regs
    44 clkbuf_leaf_N_clk_ch_root              16 clkbuf_N_N_N_clk_ch_root
    30 delaybuf_N_clk_core                    and 16 more on the roots and clk_scan

The tree builder takes the root buffer (``-root_buf sg13g2_buf_16``) for every level. The 593 leaf buffers drive at
most eight sinks within a 60 um cluster, which an ``sg13g2_buf_8`` (23.59 um2) drives with a sharp edge.

Trial
-----

A worktree of commit cd48a7d with the leaf buffer named by ``clock_tree_synthesis -sink_clustering_buffer``, set
for the partition alone (this change was built in the trial and is not in release 1.1)::

   flow/clock_tree.tcl, tree_arguments:
     set leaf [expr {[info exists ::cts_leaf_buffer] ? [list -sink_clustering_buffer $::cts_leaf_buffer] : {}}]
     return [list -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$leaf -sink_clustering_enable \
   flow/fce_channel/settings.tcl:
     set cts_leaf_buffer sg13g2_buf_8

``make fce_channel NUM_THREADS=4`` from RTL into an empty build folder, then ``scripts/utilization.tcl`` on each
stage's database and ``signoff run signoff/fce_channel.toml -j 4``:

.. list-table:: ch-freeze1 against the trial (util-leaf1)
   :header-rows: 1

   * - Figure
     - ch-freeze1
     - util-leaf1
   * - ``sg13g2_buf_16`` / ``sg13g2_buf_8`` in the final netlist
     - 947 / 0 of the tree
     - 354 / 637
   * - utilization at global route
     - 52.06 percent
     - 51.25 percent
   * - utilization, final placed design (limit 52)
     - 52.08 percent
     - 51.27 percent
   * - setup slow / hold fast after the tree
     - +0.179 / +0.096 ns
     - +0.184 / +0.091 ns
   * - setup / hold at global route
     - -0.026 / +0.023 ns
     - +0.010 / +0.073 ns
   * - clock spread at the tree, slow: core gated, channel, shift core
     - 0.202, 0.342, 0.218 ns
     - 0.183, 0.334, 0.199 ns
   * - sign-off setup slow / hold fast
     - +0.080 / +0.030 ns
     - +0.151 / +0.031 ns
   * - cell area / workload power
     - 606,423 um2 / 67.06 mW
     - 593,864 um2 / 60.41 mW

The trial's sign-off passed 29 checks and failed the record alone, which holds ch-freeze1's figures: the cell area
fell by 2.1 percent and the power by 9.9 percent, both beyond the record's tolerance. Both levels must be built again
to take it (the top reads the partition's views), so it is not in release 1.1.

With its record written (``signoff run signoff/fce_channel.toml --record -j 4`` in the trial's worktree), the trial
partition gave ``SIGNOFF PASS fce_channel: 29 passed``. That record was not brought into the repository, since the
partition of the repository's flow is still ch-freeze1.

The top on the trial partition
------------------------------

``make erie_fce NUM_THREADS=8`` in the same worktree built the top on the trial's views, unchanged otherwise:

.. list-table:: Top on the trial partition, slow-corner setup / fast-corner hold (ns)
   :header-rows: 1

   * - Stage
     - top-final6 (release 1.1)
     - on util-leaf1
   * - global route, repaired
     - +0.098 / not read
     - -0.146 / -0.041 (2 endpoints)
   * - ECO, before its rounds (extracted)
     - -0.209 / +0.037
     - -0.290 / +0.032
   * - ECO round 1 (shift match, electrical, hold)
     - -0.211 / +0.037
     - -0.272 / +0.032
   * - ECO round 2 (setup, electrical, hold)
     - -0.015 / +0.037, kept
     - +0.023 / +0.032, dropped
   * - ECO kept
     - +0.004 (round 4)
     - -0.272 (round 1)

At global route the worst path was again lane I's multiplier (``u_engine.coefficient_i[15]`` to
``u_engine.u_mac_i.u_multiplier.partial_sum[24]``), launched 0.47 ns after it is captured by the top's tree. The shift
match of the ECO put the four partitions within 0.03 ns of one another at the middle of the top's registers (0.335 ns
across the top's registers and the partitions' middles on the extracted layout). The ECO's second round took setup to
+0.023 ns with 4 slew misses against the flow's own limit where there had been 17, but the round was dropped, and
with it the rounds after it, because the ECO keeps a round only where the misses against the library's limits do not
rise. So the top on this partition ended at -0.272 ns and was not taken to sign-off.

The ECO was run once more on the same routed database, with a line added in the worktree that lists each miss
against the library's limits (the same result, 1,113 s for two rounds)::

   eco: library slew miss u_engine.u_state_q.u_macro/A_DIN[45] 0.7168 over 0.5952      (9 such before the ECO)
   eco: library misses 0 (slew 0)                                                        (after round 1)
   eco: library slew miss u_engine.u_state_q.u_macro/A_DIN[37] 0.6623 over 0.5952
   eco: library misses 1 (slew 1)                                                        (after round 2)

The one miss is the SRAM's own 0.595 ns transition limit at a data pin of ``u_state_q``, on a net that round 2's
incremental route made longer; round 2's electrical repair sizes on the estimate before that route. Next: when a setup
round gains and leaves only electrical misses, repair them in a further electrical round on its extraction and judge
the pair, instead of dropping the setup round; then build both levels from a clean checkout with the leaf buffers.
