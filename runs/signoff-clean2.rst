Clean sign-off of release 1.2 on a new machine (signoff-clean2)
==============================================================

The machine was replaced after signoff-clean1, and every build folder went with it. To see that release 1.2 still
rebuilds from committed files here, ``make signoff NUM_THREADS=8`` ran from a clean clone of commit 88ca03a (flow files
as 08902a3 and 0658a8a), with ``build`` linked to an empty folder, from 23:56 (2026-12-21). It passed no
``SIGNOFF_ARGS``, so both ``signoff`` steps compared their level's row of ``runs/signoff.csv`` (release 1.2's). The
machine also ran the clean run of release 1.3 (8 threads) for all of the time, and ``.ci/run`` (3 threads) and the
strict antenna deck (4 threads) for part of it, so the times are longer than on an idle machine. The tools are those of
this machine (``signoff`` 1.6d, OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8); earlier records did not note their
versions.

.. list-table:: Steps, from ``build/signoff/*.log`` and the run's console
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make fce_channel`` from RTL (8 threads)
     - done
     - 2,247 s
   * - ``signoff run signoff/fce_channel.toml`` (in the background, 6 threads)
     - SIGNOFF PASS, 30 checks, the record compared: setup +0.15069 ns, hold +0.031223 ns, 60.411 mW
     - 2,156 s
   * - ``make erie_fce`` from RTL (8 threads)
     - done; global route left congestion after its first route's 20 iterations and passed on the second
     - 7,518 s
   * - ``signoff run signoff/erie_fce.toml`` (8 threads)
     - SIGNOFF PASS, 31 checks (DRC, LVS and antennas of the block with the partitions' GDS), the record compared:
       setup +0.023777 ns, hold +0.03195 ns, 299.75 mW, die 12,599,397 um2
     - 5,747 s
   * - ``make views``
     - PASS
     - 644 s
   * - ``scripts/scan_shift.sh`` at both levels
     - PASS
     - 75 s and 470 s
   * - ``scripts/four_state.sh``
     - PASS
     - 11 s
   * - ``tb/run_netlists.sh``, final netlists of both levels from starts 1 to 8 and all-ones
     - PASS
     - 1,127 s
   * - ``scripts/mac_equivalence.sh``
     - PASS
     - 7 s
   * - ``scripts/flat_timing.tcl``, both modes, both corners
     - PASS: func setup +0.024 ns slow, hold +0.032 ns fast; shift hold +0.088 ns slow, +0.031 ns fast
     - 800 s
   * - ``scripts/clock_report.tcl``
     - PASS: clk_core 4.935 to 5.374 ns, skew 0.439 ns slow; clk_scan skew 0.350 ns slow
     - 854 s
   * - ``scripts/reset_timing.tcl``
     - PASS
     - 433 s
   * - ``scripts/utilization.tcl`` on the partition
     - PASS, 51.27 percent against 52
     - 4 s

``make signoff`` ended at 05:28 with 14 passed and 0 failed (19,935 s from 23:56, on the shared machine).

Both ``signoff`` steps print the same figures as release 1.2's record, to the digits that ``signoff`` prints, and the
flat timing, clock report and utilization figures equal signoff-clean1's. The
release 1.2 build folders were lost with the old machine, so the layouts were not compared file by file.
