Release 1.6
===========

Release 1.6 is a new layout of both levels from RTL. It carries one RTL change to the partition's stop detector and
its clocking unit, and one flow change, the sizing of the top's packet inputs after its ECO rounds. The outline and
the floorplan are those of release 1.5.

The fault
---------

In release 1.5 a clock stop declared while the converter side was leaving the previous restart's reset ended without
resetting it. The core took the converter side's state from ``ch_live``, a ``clk_chN`` flop that set at the first
edge after ``rst_ch_n`` released, while the stop detector's toggle flipped on the release edge itself. For one
``clk_chN`` period, and the synchronizer's two core cycles, the core took a running converter side for one in reset.
A stop flag that set in that window was cleared at once by the toggle change of the release edge, so the converter
side's reset synchronizer never saw the flag, the buffers' core sides were cleared while the converter side ran, and
the new run took as its first sample an input offered while ``pkt_status[N]`` was high.

The mend
--------

* The converter side's state reaches the core from ``ch_run``, the flop that changes on the same ``clk_chN`` edge as
  the detector's toggle (``u_sync_live`` now carries ``ch_run``, and ``ch_live`` is gone).
* The detector judges a toggle change one core cycle late (``change_settled``), so that the state of the same edge has
  crossed, since its synchronizer may take one cycle more.
* A flag set by the idle count holds for ``STOP_SETTLE_CYCLES`` (6) core cycles before it may clear, so that a
  returning edge that clears it was sampled by the converter side's reset synchronizer with the flag set. The flag
  clears only on ``reset_seen``: the flag set, its hold run out, a settled toggle change and the converter side in
  reset.
* ``rst_buf_n`` asserts for one core cycle as the flag clears, on ``reset_seen``, when the converter side is known to
  be in reset.

The specification's Clock stop and Reset tree, the interface and the integration notes give the new timing:
``pkt_status[N]`` falls at the fifth ``clk_core`` edge after the second returning edge, one edge later than in release
1.5 (probe below).

Tests
-----

``+test=restart_stop`` is chained behind ``+test=short_stop+stop_window`` in both benches, so each keeps twelve runs.
After a restart's flag falls it holds channel 0 or 3 at 40 MHz at the first or second ``clk_chN`` edge after the fall,
for 128 to 184 ns in 0.5 ns steps (113 pauses a channel), and checks that the flag covers at least two ``clk_chN``
edges before it clears and that no input offered while ``pkt_status[N]`` was high enters the new run. A second pass
of 113 clock-stop restarts a channel holds the clock at the second returning edge, which resets the converter side,
with the same sweep. There a flag may clear after one edge when the converter side stayed in reset from the previous
flag. The second pass was added after the partition's record run, whose mutant draw left ``reset_seen`` stuck at 1 in
``hold_count``'s logic alive (the flag then sets without its six-cycle hold). On that mutant the first pass passes and
the second fails with 183 errors, for example::

    ERROR 377333.377 ns: ch3: pkt_status[3] high from 377319.093 to 377333.377 ns, the stop flag cleared 0 clk_ch3
      rising edges after it set, before the converter side's reset at the second or third

On the RTL of release 1.5 (a65ae79) with the testbench of 30b7af8, ``signoff run --only design,bench`` fails that run
at both levels with 41 errors (16 of 17 and 20 of 21 items pass). The first two::

    ERROR 237335.893 ns: ch0: pkt_status[0] high from 237328.751 to 237335.893 ns, the stop flag cleared 0 clk_ch0
      rising edges after it set, before the converter side's reset at the second or third
    ERROR 237923.372 ns: ch0: the run after pkt_status[0] fell at 237335.893 ns starts at input e9b30a32, offered at
      237322.372 ns and taken at clk_ch0 rising edge 1 after the flag cleared, while pkt_status[0] was high, not at
      the input of edge 3

A probe outside the repository (a display on the falling edge of the partition's flag, Verilator, partition RTL of
f9c2022) showed the flag falling at the fourth ``clk_core`` edge after the second returning edge, against the third on
release 1.5, and the first release after a chip reset one core edge later than before.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run --only design,bench`` at the top, RTL and testbench of 30b7af8
     - 21 of 21 items pass
   * - the bench and mutant checks of the partition's release run and the top's record run, testbench of e03c492
     - 17 of 17 and 21 of 21 items pass; partition mutants 29 of 30 and 20 of 20 in control logic
   * - ``+test=stop_restart`` seeds 1 to 8 on the RTL of 30b7af8 (the sign-off bench's build)
     - all BENCH PASS: 92 stops, 92 restarts and 32 gates each, stop shown within 24 core cycles, first output within
       21 to 29 ``clk_ch`` cycles (the worst of each run), 0 mismatches

The packet inputs
-----------------

The first top build ended its ECO at setup +0.049 ns and hold +0.034 ns on the partitions' views, but flat timing of
both levels (``scripts/flat_timing.tcl``) found one path below zero::

    func   slow  setup         -0.001  u_packet_rx.imm_high[2]/D

The path runs from ``pkt_valid`` through five placement buffers (2.2 ns, ``sg13g2_buf_1`` and ``_2`` among them) to
the packet receiver. Its input delay counts from the mean ``clk_core`` arrival at the block's registers. Timed on the
partitions' views, as the flow times the top, that mean leaves out the partitions' registers, which come later: the
reference is 5.189 ns there and 5.409 ns flat, so the path had +0.219 ns in the flow. ``flow/erie_fce/eco.tcl`` now
runs the shared ECO rounds and then sizes the combinational drivers on every packet-input path below 0.30 ns on the
views, routes and extracts the change and keeps it only if setup, hold and the electrical limits are no worse. One
pass sized 15 drivers and took the packet inputs to +0.797 ns on the views; flat, their setup is +0.575 ns slow.

.. list-table:: Before and after the sizing (flat, func mode)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - worst setup, slow
     - -0.001 ns (``u_packet_rx.imm_high[2]``)
     - +0.049 ns (``u_engine.u_mac_i.u_multiplier.partial_sum[24]``)
   * - packet inputs, setup slow and hold fast
     - -0.001, +0.198 ns
     - +0.575, +0.199 ns
   * - worst hold, fast
     - +0.022 ns
     - +0.022 ns

``scripts/reset_timing.tcl`` also failed on that build, with ``rst_ch_n`` recovery missing at both corners. The new
layout puts every worst recovery path of ``rst_ch_n``'s pins at ``rst_ch_tog_n``'s register (1,292 pins there) and
every worst removal path at ``ch_run``, the reverse of release 1.5, and the script counted only removal with
``rst_ch_tog_n``. It now counts either check there when ``rst_ch_tog_n``'s group holds exactly the pins that the other
check gives both groups, and ``scripts/reset_groups_test.tcl`` tests the rule on three small cases in CI, one of them
bad. No slack was negative.

How it was made
---------------

The stages ran in a fresh checkout of 30b7af8 with ``build`` linked to an empty folder, at 8 threads:
``make fce_channel`` (05:26 to 05:46), then ``make erie_fce`` (05:46 to 06:41). ``signoff run --record`` ran at the
partition beside the top's build (6 threads). The top's ECO and final stages ran again at 2d42f67 (07:16 to 07:38),
the first stages being unchanged. The testbench gained the hold at the second returning edge at e03c492, before the
partition's release run and the top's record run. ``signoff run --release`` at each level, ``make views`` and the
project's own checks then ran on that build with the command lines of ``scripts/signoff.sh``, each with an output
folder of its own. a71fa86 changes only the units of the packet inputs' log lines.

.. list-table:: Verdicts and times
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make fce_channel`` from RTL (8 threads, 30b7af8)
     - done; ECO kept round 1 of 1, setup +0.350 ns slow, hold +0.011 -> +0.022 ns fast; synthesis 41,705 cells
     - about 20 minutes
   * - ``signoff run signoff/fce_channel.toml --record`` (6 threads, 30b7af8)
     - SIGNOFF PASS, 29 checks, the record written: setup +0.350 ns, hold +0.022 ns, 64.44 mW, cell area 637,531 um2;
       mutants 29 of 30 and 19 of 20 in control logic
     - about 22 minutes
   * - ``make erie_fce`` from RTL (8 threads, 30b7af8)
     - done; ECO kept round 3 of 3, setup -0.418 -> +0.049 ns, hold +0.005 -> +0.034 ns fast
     - about 55 minutes
   * - project checks on that build
     - flat timing FAIL (packet input -0.001 ns), reset timing FAIL (``rst_ch_n`` recovery missing); clock report,
       scan shift at both levels, utilization (51.44 percent) and the netlists from nine starts passed
     - about 13 minutes
   * - ``make erie_fce`` from the ECO stage (8 threads, 2d42f67)
     - done; the shared rounds as before, then 15 drivers sized, packet inputs +0.219 -> +0.797 ns on the views,
       setup +0.049 ns, hold +0.034 ns
     - 1,134 s
   * - ``signoff run signoff/fce_channel.toml --release`` (6 threads, e03c492)
     - SIGNOFF PASS, 30 checks, the record compared; mutants 29 of 30 and 20 of 20 in control logic
     - about 16 minutes
   * - ``signoff run signoff/erie_fce.toml --record`` (8 threads, the layout of 2d42f67)
     - SIGNOFF PASS, 30 checks, the record written: setup +0.049 ns, hold +0.034 ns, 318.05 mW, IR 0.28 percent,
       DRC 0 (862 rules, the kit's extra rules included), LVS clean; mutants 29 of 30 and 18 of 20 in control logic
     - 2,130 s
   * - ``signoff run signoff/erie_fce.toml --release`` (14 threads)
     - SIGNOFF PASS, 31 checks, the record compared; DRC 0 (590 rules), LVS clean, no antenna net, the partitions
       taken as black boxes that passed in the partition's record run
     - 519 s at 14 threads
   * - project checks, each as ``scripts/signoff.sh`` runs it
     - all 10 pass: utilization 51.44 percent, scan shift at both levels (4 chains each), four-state, MAC equivalence,
       flat timing (func setup +0.049 ns slow, hold +0.022 ns fast; shift hold +0.093 and +0.022 ns), clock report
       (``clk_core`` 5.095 to 5.651 ns slow, skew 0.556 ns), reset timing (worst recovery +0.056 ns slow, removal
       +0.343 ns fast), the final netlists from nine starts, ``make views`` (4 threads). Four-state and MAC
       equivalence ran on the RTL of 30b7af8, and utilization and the partition's scan shift on the first build,
       whose partition is unchanged
     - flat timing, clock report, reset timing and the netlists 11 minutes side by side; ``make views`` 1,640 s
   * - the ECO stage again, inside ``make views`` at a71fa86 (its script's log lines changed), beside the top's
       record run
     - the same ``9_eco.odb`` (SHA-256 b54f648a...), so ``final`` did not run again and the sign-off runs' files
       stand
     - 1,348 s
   * - ``+test=short_stop+stop_window+restart_stop`` on the final netlists, starts 1 and all ones (the binary of the
       netlist check)
     - BENCH PASS from both starts, 0 errors, 226 pauses on each of channels 0 and 3
     - about 1 minute each

``.ci/run`` in a clean clone of d5512b8 with an empty ``HOME`` passed its 11 steps, the reset-group test among
them, in about 23 minutes at 8 threads.

Not run on this release: the stricter antenna deck, the kit's density check, ``flow/handoff_flat.tcl``, and a whole
``make signoff`` in one run.

.. list-table:: Release 1.5 against release 1.6
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - partition synthesis cells
     - 40,660
     - 41,705
   * - partition utilization
     - 51.25 percent
     - 51.44 percent
   * - partition setup, hold
     - +0.143, +0.038 ns
     - +0.350, +0.022 ns
   * - top setup, hold
     - +0.002, +0.026 ns
     - +0.049, +0.034 ns
   * - ``clk_core`` insertion, slow
     - 4.911 to 5.426 ns
     - 5.095 to 5.651 ns
   * - packet inputs, flat setup slow
     - +0.311 ns
     - +0.575 ns
   * - workload power, partition and top
     - 64.67 and 319.4 mW
     - 64.44 and 318.05 mW
   * - ``pkt_status[N]`` fall after the second returning edge
     - fourth ``clk_core`` edge (probe of release 1.5)
     - fifth, or sixth when the toggle's synchronizer takes the change a cycle late (probe above)
