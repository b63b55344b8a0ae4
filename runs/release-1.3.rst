Release 1.3
===========

Release 1.3 is the layout of commit d7f2ac3: the partition with a diode beside each input port (antenna-guard2), and
the top with useful skew at the multiplier's stage-1 registers (top-skew1) and 37.8 um edge channels for the channel
ports (runs/top-edge1.rst). It closes the strict antenna deck's marker at ``u_ch2``'s ``cfg_addr[4]`` that release
1.2 left.

How it was made
---------------

``SIGNOFF_ARGS=--record make signoff NUM_THREADS=8`` ran from a clean clone of commit d7f2ac3, with ``build`` linked
to an empty folder, from 23:59 (2026-12-21). ``--record`` made both ``signoff`` steps write their level's row of
``runs/signoff.csv`` instead of comparing it. For most of the time the machine also ran signoff-clean2 (the same
command at release 1.2's commit 88ca03a, 8 threads, runs/signoff-clean2.rst), and for part of it ``.ci/run`` (3
threads) and the strict antenna deck (4 threads), so the times are longer than on an idle machine. Then, in the same
clone and on the same build, ``signoff run signoff/NAME.toml --release`` ran at both levels, each with an output
folder of its own; the partition's started once its ``--record`` step had written its row, while the top was built.

.. list-table:: Verdicts and times
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make fce_channel`` from RTL (8 threads)
     - done; the partition's figures equal antenna-guard2's and top-skew1's
     - 2,189 s
   * - ``signoff run signoff/fce_channel.toml --record`` (6 threads, in the background)
     - SIGNOFF PASS, 29 checks, the record written: setup +0.077834 ns, hold +0.039735 ns, 60.352 mW, cell area
       594,610 um2, 8,572 excepted endpoints
     - 2,548 s
   * - ``make erie_fce`` from RTL (8 threads)
     - done; global route without overflow at its first route; ECO kept round 3 of 3, setup -0.108 -> +0.033 ns,
       hold +0.060 ns fast, 0 DRC markers, 0 antenna nets
     - 8,915 s
   * - ``signoff run signoff/erie_fce.toml --record`` (8 threads)
     - SIGNOFF PASS, 30 checks (DRC, LVS and antennas of the block with the partitions' GDS), the record written:
       setup +0.032912 ns, hold +0.059961 ns, 300.24 mW, cell area 590,393 um2, die 12,943,567 um2
     - 5,473 s
   * - ``signoff run signoff/fce_channel.toml --release`` (4 threads)
     - SIGNOFF PASS, 30 checks, the record compared
     - 2,027 s
   * - ``signoff run signoff/erie_fce.toml --release`` (6 threads, beside the project checks)
     - SIGNOFF PASS, 31 checks, the record compared (16 of 16 figures)
     - 1,955 s

Project checks inside ``make signoff`` (``build/signoff/*.log``):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make views``
     - PASS
     - 802 s
   * - ``scripts/scan_shift.sh`` at both levels
     - PASS
     - 92 s and 463 s
   * - ``scripts/four_state.sh``
     - PASS
     - 8 s
   * - ``tb/run_netlists.sh``, final netlists of both levels from starts 1 to 8 and all-ones
     - PASS
     - 1,074 s
   * - ``scripts/mac_equivalence.sh``
     - PASS
     - 12 s
   * - ``scripts/flat_timing.tcl``, both modes, both corners
     - PASS: func setup +0.033 ns slow (``u_engine.u_mac_q.u_multiplier.partial_sum[17]``), hold +0.040 ns fast
       (``u_ch1/u_delay_line.u_bank0.u_macro/A_ADDR[2]``); shift hold +0.159 ns slow and +0.040 ns fast
     - 855 s
   * - ``scripts/clock_report.tcl``
     - PASS: clk_core 5.113 to 5.616 ns, skew 0.503 ns slow (release 1.2: 0.439 ns), 0.226 ns fast; clk_ch 0.998 to
       1.202 ns, skew 0.200 ns; clk_bus 1.104 to 1.266 ns, skew 0.162 ns; clk_scan skew 0.397 ns slow (6.328 to 6.725
       ns), 0.176 ns fast
     - 817 s
   * - ``scripts/reset_timing.tcl``
     - **FAIL**: ``reset timing: FAIL, 4 slacks below zero, figures missing or pins untimed``. No slack is below zero;
       the four items are the recovery and removal counts at both corners, each with ``3 untimed``
       (``scan_lockup_0/RESET_B``, ``scan_lockup_3/RESET_B``, ``scan_lockup_5/RESET_B``) and 11 tied off, where
       release 1.2 had 14 tied off and none untimed
     - 404 s
   * - ``scripts/utilization.tcl`` on the partition
     - PASS, 51.32 percent against 52
     - 3 s

``make signoff`` ended with 13 passed and 1 failed (``failed: reset_timing``).

The reset timing miss
---------------------

In the final netlists, release 1.2's 14 lockup latches (``sg13g2_dllrq_1``) all take RESET_B from
``scan_lockup_tie_high``, the output of the one ``sg13g2_tiehi`` (``scan_lockup_tie``) that ``flow/scan_chains.tcl``
places. In release 1.3, ``scan_lockup_0``, ``scan_lockup_3`` and ``scan_lockup_5`` take it from ``net27599``, the
output of ``place27603`` (``sg13g2_buf_2``), which repair at global placement put on that tie net. The pins stay at a
constant 1 and have no recovery or removal arc, but the script counts as tied off only a pin that a tie cell drives,
so it finds them untimed and fails, as it is written to. Every timed reset pin meets both checks at both corners:
recovery worst +0.133 ns slow (``u_engine.u_mac_q.state_capture[45]``), removal worst +0.198 ns fast
(``u_ch0/u_stop_detect.toggle``), and the core reset reaches the farthest partition flop with +1.658 ns (slow). Why
repair buffered the net in this layout and not in release 1.2's was not read. The fix that this points to is in the
flow: a tie cell beside each lockup latch, so that no tie net crosses the die. It needs a rebuild of both levels'
scan and later stages and was not made in this run; the script was not changed.

Antennas across the partitions' edges
-------------------------------------

The kit's antenna deck made stricter, as ``signoff help closing`` gives it (a diode joined only through a higher metal
does not count), ran on the top's ``10_final.gds`` of this build with the partitions' GDS merged (4 threads, 2,650 s
beside the other runs). It reports one net, two gates at (686.29, 817.13) and (686.29, 818.93) um in the top's own
standard-cell area, with a cumulative ratio of 200.6 to Metal3 (166.8 on Metal2, 33.2 on Metal3), within the 220 that
may stand, as in top-skew1's trial. Nothing inside the partitions is reported; release 1.2 had ``u_ch2``'s
``cfg_addr[4]`` gates at 269.5 and an SRAM input at 204.0.

CI
--

``.ci/run`` ran on a clean clone of d7f2ac3 with an empty HOME, ``NUM_THREADS=3``: 10 of 10 steps passed (2,608 s of
steps). A first try with the whole environment cleared (``env -i``) failed the six steps that read ``PDK_ROOT``,
which the machine sets; ``.ci/run`` stopped on each with the missing variable, as it should.
