Release 1.5
===========

Release 1.5 is a new layout of both levels from RTL. It carries two RTL changes to the partition, a larger partition
outline, and three flow changes that its first build (the release-1.5 trial) called for.

* A clock that returns while its stop is being declared no longer has its outputs cleared off its edge. The stop
  detector's idle flag (``stop_idle``) drove the asynchronous input of the converter-side reset synchronizer, so a
  stop declared a few core cycles after the clock had come back cleared ``chN_out_valid`` and ``chN_out_data`` between
  ``clk_chN`` edges (channel 0 at 40 MHz: 12.6 ns after the edge, against the 10.75 ns that the output budget
  leaves). The converter side is now reset only through the stop flag's two-flop synchronizer, at the second or third
  ``clk_chN`` edge after the flag sets or the clock returns. The synchronizer carries the inverted flag, so that the
  side also starts in reset, and ``u_reset_ch``, which then only repeated ``u_reset_toggle``, is gone. While a clock
  stays stopped its converter side keeps its state and the core side is held in reset.
* The core side has two resets. The datapath (``rst_dp_n``) stops one cycle after the stop flag sets, and the
  buffers' core sides (``rst_buf_n``) are cleared only once the converter side is seen in reset. In a rate-change
  restart with samples in the output buffer, the write side had worked for one cycle from a read pointer that the
  converter-side reset had moved, while the datapath still pushed, and ``out_room_check`` failed.
* The partition's outline is derived again from release 1.4's final placed design (specification, Floorplan), as the
  locked die-area goal now allows: core 1,507.68 x 1,077.30 um, die 1,515.36 x 1,084.86 um (1,643,953 um2 against at
  most 1,644,149). The top keeps its rules and grows to 5,194.56 x 2,596.86 um.
* ``flow/global_place.tcl`` marks each synchronizer's first-stage output net do-not-touch once the scan chains are
  stitched. In the trial, hold repair after the clock tree had put a delay cell (``hold12382``,
  ``sg13g2_dlygate4sd3_1``, 0.25 ns) between the stages of the output buffer's write pointer synchronizer, where the
  fast-corner hold slack is +0.10 ns without it, and ``scripts/scan_shift.sh`` stopped on it with a Tcl error.
  ``scripts/scan_shift.tcl`` now reports such a load as a fault.
* ``flow/erie_fce/clock.tcl`` swaps the long-wire repeaters of the top's clock trees and trunks to
  ``sg13g2_buf_16``. In the trial the wider die gave the path from the ``clk_core`` port through the core mux to the
  far west band two more repeaters, the ``sg13g2_buf_2`` and ``_8`` repeaters took 0.14 to 0.21 ns each, and the
  latest partition register came at 6.015 ns against the specification's 6.0 ns. With the swap (32 repeaters) the
  top's registers came 0.33 ns earlier at the clock tree stage, and the partitions needed no delay to match them.
* ``scripts/reset_timing.tcl`` knows ``rst_buf_n``, and counts ``rst_ch_n``'s removal under ``rst_ch_tog_n``, whose
  register starts the earliest release of those pins.

Tests
-----

Two bench tests were added, each chained behind an existing run, and both fail on the RTL of release 1.4 (8b24873).
``+test=stop_window`` pauses a channel clock across the detection threshold in 1 ns steps at 40 and 10 MHz and fails
there with ``ch0: ch0_out_valid 0, ch0_out_data 00000000 at 130355.875 ns, 11.229 ns after the last clk_ch0 rising
edge`` (20 changes off the edge on each of the two channels). ``+test=rate_full`` restarts channels by rate changes
aimed at the ninth push into the output buffer and fails there with ``Assertion failed in
erie_fce_tb.dut.u_ch2.out_room_check``. A clock stop now keeps the old queue until the third ``clk_chN`` edge after
``pkt_status[N]`` rises, as a rate change does, and fails on any output from that edge: without that, ``short_stop``
and ``full_rate+gain_race`` failed on the new RTL with outputs of the stopped run at the first edges after the return.

The release of the stop flag after a clock returns was measured by a probe outside the repository (a display on the
falling edge of ``pkt_status[N]``) on ``short_stop``, ``stop_window`` and ``stop_restart`` seeds 1 and 2: in 268
restarts it fell 3.01 to 3.99 core periods after the second returning edge, at the fourth ``clk_core`` edge after it,
or after the third edge when the converter side was seen in reset a cycle late.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run --only design,bench`` at both levels, RTL of 14e29b3 with the tests
     - 17 of 17 and 21 of 21 items pass
   * - ``+test=stop_restart`` seeds 1 to 8 on the RTL of bd916fe (the sign-off bench's build)
     - all BENCH PASS: 92 stops, 92 restarts and 32 gates each, stop shown within 24 core cycles, first output within
       20 to 28 ``clk_ch`` cycles, 0 mismatches

How it was made
---------------

The trial built both levels in a clean clone of bd916fe (RTL as at 14e29b3) with ``build`` linked to an empty folder,
8 threads. Both ``signoff run --record`` steps passed there (``fce_channel`` 29 checks, setup +0.093 ns, hold +0.039
ns; ``erie_fce`` 30 checks, setup +0.022 ns, hold +0.032 ns), and the partition's utilization was 51.25 percent.
Its project checks found the delay cell between synchronizer stages (scan shift, both levels) and the late
``clk_core`` insertion (clock report: 6.015 ns), and the reset timing script's grouping (no negative slack).

The release then ran in a second clean clone, from d06a92c, with the flow changes above: ``make fce_channel``
(1,276 s), then ``make erie_fce``. Its first top build (the tree repeaters at the root buffer's size, useful skew
limited to 0.1 ns past the latest register) ended its ECO at -0.080 ns, so the top was built again from its tree
stage at 9c2636c with the limit at 0.2 ns. The later commits of the clone change documents and project scripts and no
input of a flow stage. ``signoff run --record`` ran at each level on that build, ``signoff run --release`` at both
levels, and ``make views`` and the project's own checks with the command lines of ``scripts/signoff.sh``, each
with an output folder of its own.

.. list-table:: Verdicts and times
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make fce_channel`` from RTL (8 threads, d06a92c)
     - done; ECO kept round 1 of 1, setup +0.143 ns slow, hold +0.012 -> +0.038 ns fast
     - 1,276 s
   * - ``signoff run signoff/fce_channel.toml --record`` (6 threads)
     - SIGNOFF PASS, 29 checks, the record written: setup +0.143 ns, hold +0.038 ns, 64.67 mW, cell area 634,534 um2
     - about 21 minutes
   * - ``make erie_fce`` from RTL (8 threads, dccfdd6)
     - ECO kept round 2 of 3 at setup -0.080 ns (before the ECO -0.501 ns), so not used
     - 3,680 s of stages
   * - ``make erie_fce`` from the tree stage (8 threads, 9c2636c)
     - done; 46 useful-skew buffers at the multiplier's stage-1 registers (16 before); ECO kept round 3 of 3, setup
       -0.415 -> +0.002 ns, hold -0.047 -> +0.026 ns fast
     - about 48 minutes
   * - ``signoff run signoff/fce_channel.toml --release`` (6 threads)
     - SIGNOFF PASS, 30 checks, the record compared
     - 851 s
   * - ``signoff run signoff/erie_fce.toml --record`` (10 threads)
     - SIGNOFF PASS, 30 checks, the record written: setup +0.002 ns, hold +0.026 ns, 319.4 mW, IR 0.20 percent, DRC 0,
       LVS clean
     - 2,190 s
   * - ``signoff run signoff/erie_fce.toml --release`` (14 threads)
     - SIGNOFF PASS, 31 checks, the record compared
     - 561 s
   * - project checks, each as ``scripts/signoff.sh`` runs it
     - all 10 pass: utilization 51.25 percent, scan shift at both levels (4 chains each), four-state, MAC equivalence,
       flat timing (func setup +0.002 ns slow, hold +0.026 ns fast; shift hold +0.108 and +0.026 ns), clock report
       (``clk_core`` 4.911 to 5.426 ns slow, skew 0.515 ns), reset timing (worst recovery +0.105 ns slow, removal
       +0.249 ns fast), the final netlists from nine starts, ``make views``
     - about 37 minutes

``make all`` at ffc1201 in that clone rebuilt nothing (no output, exit 0).

Not run on this release: the stricter antenna deck, the kit's density check, ``flow/handoff_flat.tcl``, and a whole
``make signoff`` in one run.

.. list-table:: Release 1.4 against release 1.5
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - partition utilization
     - 54.13 percent
     - 51.25 percent
   * - partition die
     - 1,477.44 x 1,058.40 um
     - 1,515.36 x 1,084.86 um
   * - top die
     - 5,088.00 x 2,543.94 um
     - 5,194.56 x 2,596.86 um
   * - partition setup, hold
     - +0.366, +0.032 ns
     - +0.143, +0.038 ns
   * - top setup, hold
     - +0.015, +0.040 ns
     - +0.002, +0.026 ns
   * - ``clk_core`` insertion, slow
     - 5.087 to 5.668 ns
     - 4.911 to 5.426 ns
   * - workload power, top
     - 318.1 mW
     - 319.4 mW
