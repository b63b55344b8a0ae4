Clean sign-off at 08902a3 (signoff-clean1)
==========================================

``make signoff NUM_THREADS=8`` ran from a clean clone of commit 08902a3, with ``build`` linked to an empty folder,
from 18:33 to 21:41 (11,241 s, 187 minutes). No flow file has changed since commit 0658a8a, the hand-off model's
fix, which came after the clean run of release 1.2 (runs/release-1.2.rst); this run is the end-to-end ``make
signoff`` after that change. It passed no ``SIGNOFF_ARGS``, so both ``signoff`` steps compared their level's row of
``runs/signoff.csv`` (release 1.2's). For part of the time the machine also ran the clean run of top-skew1 (8
threads), a top trial (8 threads) and ``.ci/run`` (3 threads), so the times are longer than on an idle machine.

.. list-table:: Steps, from ``build/signoff/*.log`` and the run's console
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make fce_channel`` from RTL (8 threads)
     - done
     - 1,485 s
   * - ``signoff run signoff/fce_channel.toml`` (in the background, 6 threads)
     - SIGNOFF PASS, 30 checks, the record compared
     - 1,193 s
   * - ``make erie_fce`` from RTL (8 threads)
     - done; ECO kept round 3 of 3, setup -0.290 -> +0.024 ns
     - 5,114 s
   * - ``signoff run signoff/erie_fce.toml`` (8 threads)
     - SIGNOFF PASS, 31 checks (DRC, LVS and antennas of the block with the partitions' GDS), the record compared
     - 2,915 s
   * - ``make views``
     - PASS (the top model's clock tree paths and hold in shift checked)
     - 304 s
   * - ``scripts/scan_shift.sh`` at both levels
     - PASS, 4 chains at each level
     - 31 s and 175 s
   * - ``scripts/four_state.sh``
     - PASS, 13 outputs
     - 3 s
   * - ``tb/run_netlists.sh``, final netlists of both levels from starts 1 to 8 and all-ones
     - PASS, 36 runs
     - 434 s
   * - ``scripts/mac_equivalence.sh``
     - PASS
     - 4 s
   * - ``scripts/flat_timing.tcl``, both modes, both corners
     - PASS: func setup +0.024 ns slow, hold +0.032 ns fast; shift hold +0.088 ns slow, +0.031 ns fast
     - not split out
   * - ``scripts/clock_report.tcl``
     - PASS: clk_core 4.935 to 5.374 ns, skew 0.439 ns slow; clk_bus 1.125 to 1.475 ns, skew 0.350 ns; clk_scan
       skew 0.350 ns slow and 0.226 ns fast; clk_ch 0.203 ns
     - 253 s
   * - ``scripts/reset_timing.tcl``
     - PASS
     - 176 s
   * - ``scripts/utilization.tcl`` on the partition
     - PASS, 51.27 percent against 52
     - 2 s

``make signoff`` ended with 14 passed and 0 failed.

Figures against the README
--------------------------

The signoff figures equal release 1.2's record to the digits that ``signoff`` prints: partition setup +0.15069 ns,
hold +0.031223 ns, 60.411 mW, cell area 5.9386e5 um2; top setup +0.023777 ns, hold +0.03195 ns, 299.75 mW, cell area
5.8383e5 um2, die 1.2599e7 um2. Every figure of the README's targets table that this run measures is unchanged.

The layouts are those of release 1.2. Against the release 1.2 build, both levels' ``10_final.def`` and ``10_final.v``
are byte for byte equal. The GDS files are the same size and differ in 1,266 (top) and 1,218 (partition) bytes; read
record by record (a Python reader of the GDS record stream), they are equal apart from the modification and access
times of the library and structure headers. ``signoff run --release`` was not run again on this build: release 1.2's
release runs were made on the same layout.
