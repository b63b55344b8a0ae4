Release 1.4
===========

Release 1.4 is the layout of commit 0d8b7da, a new run of both levels from RTL. It carries three RTL changes to the
partition and one flow change.

* Every output sample uses one value of each channel register. A CFG_DELAY or CFG_SHIFT write that landed between the
  I and Q items of its path, or any write while the root gate held a sample period part-way, gave one sample computed
  from a mix of old and new values (channel 2 at 40 MHz with CFG_DELAY[1] = 0x01DB0003, a write of 0x0FCB0001: one
  sample 0x91DBB0CA, where the old value gives 0xD40B8000 and the new one 0x80008000). The delay line read
  ``delay[fetch_path]`` and ``frac[fetch_path]`` for every item while the bank read was issued for the I item only,
  and the gain interpolators read ``shift``, ``los_i`` and ``los_q`` at their x stage, item by item. The delay line
  now holds every path's delay and fraction from the first item of the sample period, and the interpolators take the
  shifts and line-of-sight values at the period's start and hand them on at the launch, because the items of one
  sample reach the x stage after the next period has started.
* A rate-change restart no longer clears ``chN_out_valid`` and ``chN_out_data`` off the ``clk_chN`` edge. The stop flag
  drove the asynchronous input of the converter-side reset synchronizer, so the outputs fell 21.8, 3.9 and 11.1 ns
  after the last ``clk_ch`` edge at three phases of the write. The flag now reaches the converter side through a
  two-flop synchronizer whose output asserts ``rst_ch_n`` at a ``clk_ch`` edge, and only a stopped clock
  (``stop_idle``) still clears it at once. The core datapath reset waits until a flop cleared by ``rst_ch_n`` shows
  the converter side in reset, so that each sample buffer is cleared on its converter side first, and the stop flag
  clears only after that.
* The capture retimer's comment says that both stages sit at the west end.
* ``flow/scan_chains.tcl`` gives each lockup latch a tie-high cell of its own. In release 1.3 placement repair had
  buffered the one tie net shared by all 14 latches, and ``scripts/reset_timing.tcl`` found three latch resets
  neither timed nor tied off.

Tests
-----

Two bench tests were added, each chained behind an existing run, and both fail on the RTL of release 1.3 (4233c62):
``+test=torn`` (32 errors there, for example ``ch2: output 157 ... is 15e81117 (5608, 4375), torn: the model gives
15e809c6 (5608, 2502) with the old registers and e53810ca (-6856, 4298) with the new``) and ``+test=restart_phase``
(``ch1: ch1_out_valid 0, ch1_out_data 00000000 at 100359.475 ns, 9.611 ns after the last clk_ch1 rising edge``).
``+test=rate_change`` now follows a restart until the converter side's reset: until the third ``clk_chN`` edge after
``pkt_status[N]`` rises the old samples that still leave are compared with the model, and an output at or after that
edge fails, which two more ``clk_ch`` stages in front of ``rst_ch_n`` showed. The top's mutants check then left a
survivor in channel 2's interpolator (the shift registers loaded on every cycle but the launch), which a single write
to a path of 1 to 3 could not show; ``+test=torn`` now writes two paths in one trial on every channel and fails on
it. ``+test=gain_race`` (behind ``+test=full_rate``) walks the pop of a channel's first gain across the delivery of
its second, for a survivor in the gain buffer; it did not catch that survivor (below).

.. list-table:: Bench on the RTL of 466eebb (``signoff run --only design,bench``)
   :header-rows: 1

   * - Level
     - Runs
     - Result
   * - ``fce_channel`` (tested as ``dut.u_ch0`` to ``u_ch3``)
     - 12 (17 items)
     - all pass
   * - ``erie_fce``
     - 12 (21 items)
     - all pass
   * - ``+test=stop_restart`` seeds 1 to 8 (the check's build)
     - 8
     - all BENCH PASS: 92 stops, 92 restarts and 32 gates each, stop shown within 24 core cycles, first output
       within 19 to 28 ``clk_ch`` cycles, 0 mismatches

How it was made
---------------

The stages ran in a clean clone of 0d8b7da with ``build`` linked to an empty folder, 8 threads: ``make fce_channel``
(1,423 s), then ``make erie_fce`` (5,097 s), on a machine that ran benches and mutants beside them. The later commits
of the clone (benches, documents, the crossings' names and the reset timing script's pattern) change no input of a
flow stage. ``signoff run --record`` ran at each level on that build, and then ``make views``, the project's own
checks with the command lines of ``scripts/signoff.sh``, and ``signoff run --release`` at both levels, each with an
output folder of its own.

.. list-table:: Verdicts and times
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make fce_channel`` from RTL (8 threads)
     - done; ECO setup +0.366 ns slow, hold -0.004 -> +0.032 ns fast
     - 1,423 s
   * - ``signoff run signoff/fce_channel.toml --record`` (6 threads, at 26a1e1c)
     - SIGNOFF PASS, 29 checks, the record written: setup +0.365759 ns, hold +0.031938 ns, 64.78 mW, cell area 638,124
       um2, utilization 54.13 percent, IR drop 0.11 percent
     - 1,341 s
   * - ``make erie_fce`` from RTL (8 threads)
     - done; global route without overflow at its first route; ECO kept round 3 of 3, setup -0.329 -> +0.015 ns, hold
       +0.040 ns fast, 0 DRC markers, 0 antenna nets
     - 5,097 s
   * - ``signoff run signoff/erie_fce.toml --record`` (8 threads, at af905de)
     - SIGNOFF PASS, 30 checks (DRC, LVS and antennas of the block with the partitions' GDS), the record written:
       setup +0.015114 ns, hold +0.039669 ns, 318.12 mW, cell area 588,408 um2, die 12,943,567 um2, IR drop 0.21
       percent
     - 2,405 s
   * - ``signoff run signoff/fce_channel.toml --release`` (4 threads, at 466eebb)
     - SIGNOFF PASS, 30 checks, the record compared (16 of 16 figures); the same three mutant survivors
     - 1,257 s
   * - ``signoff run signoff/erie_fce.toml --release`` (6 threads, at 466eebb)
     - SIGNOFF PASS, 31 checks, the record compared (16 of 16 figures); the same two mutant survivors
     - 1,050 s

The first ``--record`` run of the partition stopped at its crossings check, which found the new synchronizer and the
clock-stop reset under the names of their nets (``sts_stopped``, ``stop_idle``) and listed them as unlisted; with
those names (26a1e1c) it passed. Mutants: the partition's run left three survivors, the top's two (below).

Project checks (``build/signoff/*.log``, at af905de, the reset timing at 099cac5):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make views`` (4 threads)
     - PASS
     - 329 s
   * - ``scripts/scan_shift.sh`` at both levels
     - PASS
     - 34 s and 137 s
   * - ``scripts/four_state.sh``
     - PASS
     - 3 s
   * - ``tb/run_netlists.sh``, final netlists of both levels from starts 1 to 8 and all-ones (stop_restart seed 1,
       seed_race, reset, full_rate)
     - PASS
     - 601 s
   * - ``scripts/mac_equivalence.sh``
     - PASS
     - 3 s
   * - ``scripts/flat_timing.tcl``, both modes, both corners
     - PASS: func setup +0.015 ns slow (``u_engine.u_mac_q.u_multiplier.partial_sum[14]``), hold +0.035 ns fast
       (``u_ch0/sts_consume[0]_reg``); shift hold +0.142 ns slow and +0.032 ns fast
     - 442 s
   * - ``scripts/clock_report.tcl``
     - PASS: clk_core 5.087 to 5.668 ns, skew 0.581 ns slow, 0.225 ns fast; clk_ch 1.020 to 1.275 ns, skew 0.246 ns;
       clk_bus 0.821 to 0.852 ns, skew 0.031 ns; clk_scan skew 0.486 ns slow, 0.280 ns fast
     - 297 s
   * - ``scripts/reset_timing.tcl``
     - first run FAIL: ``u_ch0/u_clocking.ch_live/RESET_B is released from u_ch0/u_clocking.stop_ch/Q_N, which is none
       of the known resets`` (synthesis names the synchronizer's output register after its net). With that source
       (099cac5): PASS, 22,158 of 22,172 reset pins timed and the 14 lockup latches tied off, none untimed; worst
       recovery +0.256 ns slow, removal +0.241 ns fast, the core reset at the farthest partition flop +1.621 ns
     - 189 s and 233 s
   * - ``scripts/utilization.tcl`` on the partition
     - **FAIL**: 54.13 percent against 52
     - 2 s

The utilization miss
--------------------

The partition's outline is fixed by the locked die-area goal (1,563,723 um2), which was derived at 52 percent
utilization from the RTL of release 1.0. The registers that hold the configuration for a whole sample add 414 scan
flops to the partition (88 in the delay line, 320 in the interpolators and six for the restart reset and the
clock-stop flag), 31,807 cells without buffers after synthesis against 30,406. The final placed design has
638,124 um2 of cells against 594,610 in release 1.3 (4,598 flops, 315,571 um2 of them), so the utilization is 54.13
percent. Detailed placement is at 51.4 percent, within the bound that CI's floorplan check applies there. The design
routes with no DRC marker and meets timing at this density, but the requirements' 52 percent is missed, and the
outline cannot grow without breaking the locked goal. Holding the interpolators' values from the launch only would
save about 160 flops and still leave about 53 percent, and it would let a write while gated reach a sample that the
gate froze before its launch.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - Reading
   * - ``fce_channel``
     - ``stop_idle`` stuck at 0 in ``dp_release``
     - The datapath reset then waits for the converter side's flop to show the reset, two or three core cycles after
       a stopped clock's asynchronous clear. No port shows the difference: the stop flag masks every pop, and the
       datapath is reset before it releases.
   * - ``fce_channel``
     - ``u_mux_ch.clk_test`` stuck at 1
     - Acts only in shift mode, which the RTL bench does not drive. ``scripts/scan_shift.sh`` shifts every chain of the
       final netlists through ``clk_scan``.
   * - ``fce_channel``
     - the gain buffer's push-and-pop branch at one entry, ``head_q``, on path 1
     - Path 1's first gain after a restart is zero by the job numbering, and in steady state the engine delivers a
       gain about 50 core cycles after a pop while the next pop is at least 768 cycles later. ``+test=gain_race``
       takes the branch on path 0 (seen with a probe outside the repository) and fails on the same fault there, but
       not on path 1.
   * - ``erie_fce``
     - ``sts_consume[0]`` inverted and ``op_last`` inverted
     - as in the verification document; unchanged since bench-round1

Antennas across the partitions' edges
-------------------------------------

The kit's antenna deck made stricter, as ``signoff help closing`` gives it (a diode joined only through a higher metal
does not count), ran on the top's ``10_final.gds`` of this build with the partitions' GDS merged (1,173 s, beside the
release runs). It reports one net, two gates at (539.6, 1034.7) and (541.0, 1032.8) um in the west bay of the top's
own logic, with a cumulative ratio of 202.5 to Metal4 (177.2 on Metal4, 20.1 on Metal3), within the 220 that may
stand. Nothing inside the partitions is reported. Release 1.3 had one net at 200.6 elsewhere in the top's logic.

What was not run
----------------

``flow/handoff_flat.tcl`` ran on release 1.4's views (2 threads, 122 s) and failed against its 0.010 ns, as on
release 1.3: the top's model reads up to 0.3516 ns above flat timing with the derates (``pkt_valid`` setup at the
slow corner) and up to 0.1219 ns below. The kit's density check was not run. The integration notes' supply straps, power split and flat timing figures were
not measured again.

CI and rebuild
--------------

``.ci/run`` ran on a clean clone of 099cac5 (the last commit that changed a script or a bench input before the
records) with an empty HOME and ``NUM_THREADS=3``: 10 of 10 steps passed in 1,486 s. In the release's clone, pulled
to 269e722, ``make all NUM_THREADS=8`` rebuilt nothing, and ``rtl/``, ``flow/``, ``constraints/`` and the Makefile
equal those of 0d8b7da.
