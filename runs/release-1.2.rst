Release 1.2
===========

Release 1.2 is the layout of top-leaf2: the partition with ``sg13g2_buf_8`` clock leaves (util-leaf1) and the top on
its views with the ECO of commit 5d5ca0c, which judges a setup round together with the electrical and hold round that
follows it (runs/top-leaf2.rst).

How it was made
---------------

A first ``make signoff`` from a clean clone of 5d5ca0c had built and signed off both levels when a machine restart
cut it off during its project checks; its build folder was lost with the machine, and it is not counted here.

``SIGNOFF_ARGS=--record make signoff NUM_THREADS=8`` then ran from a clean clone of commit 1b192da (flow files as
5d5ca0c, apart from the hand-off manifest's database hash in ``flow/handoff_run.sh``), with ``build`` linked to an
empty folder, from 12:43 to 15:46. ``--record`` made both ``signoff`` steps write their level's row of
``runs/signoff.csv`` instead of comparing it. A trial of the top (antenna-guard1, 4 threads), the strict antenna deck
(1 thread) and ``.ci/run`` (3 threads) shared the machine for part of the time. The clone was moved to commit f20faba
during the project checks; that commit changed only ``runs/signoff.csv`` and the README, which no check reads but the
release runs. Then, in the same clone and on the same build, ``signoff run signoff/NAME.toml --release`` ran at both
levels, each with an output folder of its own, and ``make views`` ran again at commit 4bda2f2, after the hand-off
model's fix below.

.. list-table:: Verdicts and times
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make fce_channel`` from RTL (8 threads)
     - done; ECO setup +0.162 -> +0.151 ns, hold -0.023 -> +0.031 ns fast, as util-leaf1
     - 1,747 s
   * - ``signoff run signoff/fce_channel.toml --record`` (in the background, 6 threads)
     - SIGNOFF PASS, 29 checks; record written, the same row as committed
     - 1,589 s
   * - ``make erie_fce`` from RTL (8 threads)
     - done; ECO kept round 3 of 3, setup -0.290 -> +0.024 ns, as top-leaf2
     - 4,559 s
   * - ``signoff run signoff/erie_fce.toml --record`` (8 threads)
     - SIGNOFF PASS, 30 checks (DRC 0, LVS clean, antennas); record written (commit f20faba)
     - 2,715 s
   * - ``make views``
     - FAILED: the top's model check, ``clk_scan`` clock tree path not falling from slow to typ to fast (below)
     - 298 s
   * - project checks
     - all 9 passed
     - 1,646 s
   * - ``make signoff`` in all
     - 13 passed, 1 failed (views)
     - 183 min
   * - ``signoff run signoff/fce_channel.toml --release -j 3``
     - SIGNOFF PASS, 30 checks, the record compared
     - 1,363 s
   * - ``signoff run signoff/erie_fce.toml --release -j 6``
     - SIGNOFF PASS, 31 checks, the record compared
     - 1,073 s
   * - ``make views`` at commit 4bda2f2, same build
     - PASS at both levels; manifests name each level's database by its SHA-256
     - 304 s

The project's checks in ``make signoff``::

   scan_shift_fce_channel   passed in 36 s     4 chains, 4,184 scan flops
   scan_shift_erie_fce      passed in 181 s    4 chains
   four_state               passed in 3 s
   netlist_starts           passed in 504 s    the final netlists from nine starts (1 to 8 and all ones), 4 tests each
   mac_equivalence          passed in 4 s
   flat_timing              passed in 400 s    func setup +0.024 ns slow, hold +0.032 ns fast; shift hold +0.088 ns
                                               slow, +0.031 ns fast; recovery +0.089 ns, removal +0.199 ns
   clock_report             passed in 328 s    clk_core 4.935 to 5.374 ns, 0.439 ns slow, 0.203 ns fast; clk_ch
                                               0.203 ns; clk_bus 1.125 to 1.475 ns, 0.350 ns; clk_scan 0.350 ns
                                               slow, 0.226 ns fast
   reset_timing             passed in 189 s    core reset at the farthest partition flop
                                               (u_ch2/u_config.write_data[0]) +1.512 ns slow; pkt inputs setup
                                               +0.451 ns, hold +0.089 ns; cap_out setup +0.821 ns
   utilization              passed in 1 s      fce_channel 51.27 percent against 52 percent

The release bars::

   signoff run signoff/fce_channel.toml --release -j 3 --out build/signoff/fce_channel_release
   SIGNOFF PASS fce_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/erie_fce.toml --release -j 6 --out build/signoff/erie_fce_release
   SIGNOFF PASS erie_fce: 31 passed; not applicable: frozen, rebuilt, faults

Hand-off model
--------------

``make views`` failed inside ``make signoff`` on the top's model::

   clk_scan clock min_clock_tree_path cell_fall: 2.75466, 3.63968, 2.41372
   handoff check: FAIL (erie_fce), 1 of 1124 delays do not fall from slow to typ to fast

The model's clock tree paths came from sinks picked on their latency with the partitions' own trees counted, but held
only the pin arrival of a partition sink: at the typical corner ``clk_scan`` had a maximum of 1.71 ns under its
minimum of 3.47 ns, each ``clk_ch`` 0.0005 ns, and at the slow corner ``clk_core`` a falling maximum of 2.05 ns.
Commit 0658a8a writes each clock port's tree path from ``report_clock_latency -include_internal_latency`` with the
derates off, as the rest of the model (``flow/handoff_liberty.tcl``), and the views check now also requires each
clock's minimum to be no longer than its maximum; it was seen to fail on a model whose ``clk_scan`` maximum at the
typical corner was set to 3.0 ns. Where the writer had picked a flop, the new values equal the old to five digits
(``clk_bus`` at every corner, ``clk_scan`` rising at slow, all 12 values of the partition's model). The top's values
after the fix (rise, ns):

.. list-table::
   :header-rows: 1

   * - clock
     - slow min / max
     - typ min / max
     - fast min / max
   * - clk_core
     - 4.512 / 4.969 (was 1.826 / 4.969)
     - 2.866 / 3.129 (was 1.158 / 1.262)
     - 1.953 / 2.159 (was 0.790 / 0.857)
   * - clk_ch0
     - 0.800 / 1.006 (was 0.0006 / 0.0006)
     - 0.516 / 0.650
     - 0.358 / 0.450
   * - clk_scan
     - 5.589 / 5.924 (unchanged)
     - 3.467 / 3.738 (was 3.467 / 1.715)
     - 2.325 / 2.566 (was 2.325 / 1.150)

The rerun of ``make views`` on the release build wrote these models and passed at both levels. The layout, the
netlists and the parasitics did not change; only the two Liberty models of the top and of the partition's hand-off
set were written again.

Figures
-------

Every figure equals the README's targets table (runs/top-leaf2.rst for the trial that first made this layout): top
setup +0.023777 ns, hold +0.03195 ns, 299.75 mW, cell area 583,834 um2, wire 3.729 m, die 12,599,397 um2; partition
setup +0.150689 ns, hold +0.031223 ns, 60.41 mW, 51.27 percent. The partition's row of ``runs/signoff.csv`` came out
unchanged; the top's row replaced release 1.1's (setup +0.004148 ns, 325.93 mW).

Other runs on this build
------------------------

* ``.ci/run`` with an empty HOME on a clean clone of commit 489ac4a (flow files as 1b192da), ``NUM_THREADS=3``:
  10 of 10 steps passed in 27.3 minutes.
* The kit's antenna deck made stricter (``signoff help closing``), 1 thread: the partition's GDS gave no marker
  (9 minutes); for the top's GDS see runs/antenna-guard1.rst.
* ``flow/handoff_flat.tcl`` (2 threads, 130 s) on the views of ``make views`` at 4bda2f2: FAIL against its 0.010 ns
  tolerance, as on earlier views; the model reads up to 0.350 ns above flat timing with the derates (``pkt_ready``
  hold, slow corner) and at most 0.007 ns below. This is the known open item of the model's OCV.
