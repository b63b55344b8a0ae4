=========================================================
bench-round1: the rounding edges of the biquad engine
=========================================================

The mutants check on the top passed its bars but left a survivor in the rounding of ``w`` in the engine's I lane.
The mutant ties accumulator bit 47 to 0 in the range test that the rounding makes when its round-up carries into the
bits above the state::

    survivor 0 (all): rtl/fce_engine_mac.sv:47: u_engine.u_mac_i.accumulator[47] stuck at 0 in '&top[TOP_W-1:1]', in the logic of u_engine.u_mac_i.w (Yosys's $reduce_and, pin A, bit 7 of 8)

In the terms of the specification (Biquad section), the mutant changes ``w`` only when the sum before rounding lies
in [-2^15, -1]. Such a sum must round to 0, and the mutant saturates it to -2^23. No run changed an output with the
mutant in place. The fix is a directed test, ``+test=round_edges``, and no change to the RTL.


What the run drives
===================

The test uses the ports only. Channels 1 and 2 run the usual profiles at the full rate throughout. Path 0 of channel 0
and path 3 of channel 3 run a probe profile (profile 7). After a restart the channel's first noise draw goes to the
first job of path 0 on channel 0 and to the second job of path 3 on channel 3, so the probe sections see a chosen
input at once. The other paths of both channels are shifted by 15, the probe paths have no shift and no line-of-sight term,
and both channels take full-scale random inputs. A gain one LSB off then moves an output by up to half an LSB.

Each of five trials stops both channel clocks, waits for the stop flags, writes the probe profile (16 COEF words and
a PROFILE packet) and a SEED per lane, and lets the clocks run again. No job reads the profile or the seed while the
channels are stopped. Each seed is made so that its first draw has a chosen sum. The bench picks twelve bytes with
that sum, offset in pairs by random amounts that cancel, and steps the state back 96 times. It then checks the draw
with the model's own leap before it sends the seed. Every trial waits for 330 outputs of both channels.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - trial
     - draw sums (ch0 I, Q; ch3 I, Q)
     - what the roundings see
   * - ties, last gain -2
     - 128, 128; -1, -1
     - the first interpolator section takes the draw through 1 LSB, so it sums +0.5 (ch0) or -1/256 (ch3) in units
       of its result, in ``w`` and ``y``. It doubles its state in later jobs (a1 = -2), and three sections of -2
       follow it.
   * - ties, last gain 1
     - -128, -128; -129, 127
     - the same with -0.5 on channel 0 and the neighbours -0.504 and +0.496 on channel 3. The last section has a
       gain of 1, so a ``y`` one LSB low shows in the same job.
   * - -2^23 - 0.89
     - 512, -512; -512, 512
     - six sections take the draw to -64 x 65,716 = -4,205,824, and the seventh (gain 130,713) sums -2^23 - 0.89.
       Its saturated value passes the last section at unity. The mirror image sums 2^23 + 0.89.
   * - 2^23 - 0.5
     - 512, -512; -512, 512
     - first gain -65,552, seventh 131,040. The seventh section sums exactly 2^23 - 0.5, which rounds up to 2^23 and
       saturates. The mirror image sums -2^23 + 0.5.
   * - -2^23 - 0.19
     - 512, -512; -512, 512
     - first gain 65,717, seventh 130,711. The sum -2^23 - 0.19 rounds up to -2^23, inside the limit. The mirror
       image rounds to 2^23 without a carry.

In the limit trials the last two sections also have b1 = 1, so that each returns its ``w`` as ``y`` in the next job
and a wrong ``w`` shows at the gain. In the tie trials a ``w`` one LSB off reaches the gain within three jobs through
the doubling. A ``y`` one LSB off shows in the same job for one sign of tie only, which is why each sign has a trial
with its own last gain.

The model now tallies the edges that every rounding meets, by rounding and lane (``count_edges`` in
``fce_model_pkg``), and the run fails if any edge is missing from ``w`` or ``y`` of either lane. "rounds to 2^23"
counts every sum that rounds to 2^23, and "rounds up to 2^23" the part of them whose round-up carries across 2^23,
and the same for -2^23. The model's self-test still passes its 23,577 checks with the change.

The check takes twelve runs at most and the list was full, so the test is chained behind the capture run, whose
channels were idle. The bench runs the tests of ``+test=capture+round_edges`` in turn, each from its own chip reset.


Commands and results
====================

The function checks of the top were run before the change and after it, two threads each::

   signoff run signoff/erie_fce.toml -j 2 --only lock,design,bench,coverage,mutants --out <scratch>/fn_before
   signoff run signoff/erie_fce.toml -j 2 --only lock,design,bench,coverage,mutants --out <scratch>/fn

Both ended ``SIGNOFF PARTIAL`` with lock, design, bench, coverage and mutants passed. The second printed::

   PASS  bench        21 of 21 items passed, 286 s
   PASS  coverage     3 of 3 items passed, 288 s
   PASS  mutants      2 of 2 items passed, 1003 s
           note: survivor 29 (all): rtl/fce_ch_status.sv:22: u_ch0.u_status.sts_consume[0] inverted (Yosys's $aldff, pin Q, bit 0 of 4)
           note: survivor 104 (control): rtl/fce_ch_tap_sum.sv:83: u_ch1.u_tap_sum.op_last inverted

The mutant is now caught (``mutants/mutants.csv``)::

   0,all,caught,test=capture+round_edges,"rtl/fce_engine_mac.sv:47: u_engine.u_mac_i.accumulator[47] stuck at 0 in '&top[TOP_W-1:1]', in the logic of u_engine.u_mac_i.w (Yosys's $reduce_and, pin A, bit 7 of 8)"

With the mutant, channel 3 leaves the model at output 192 of the first trial. That output takes the gain of the job
after the draw, on the path whose I lane drew the sum -1. In all, 205 outputs of channel 0 and 142 of channel 3
differ::

   ERROR 51301.324 ns: ch3: output 192 after the last reset is (-110, 26), model gives (0, 0)
   ch0: offered 1730, outputs 1730, matched 1525 (413 at full scale), mismatched 205, restarts 5, ...
   ch3: offered 1730, outputs 1730, matched 1588 (417 at full scale), mismatched 142, restarts 5, ...
   BENCH FAIL

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bench
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - mutants, all
     - 28 of 30 (93.3 percent), survivors 0 and 29
     - 29 of 30 (96.7 percent), survivor 29
   * - mutants, control
     - 19 of 20 (95 percent), survivor 104
     - 19 of 20 (95 percent), survivor 104
   * - lines, branches
     - 1,260 of 1,274, 484 of 491
     - 1,260 of 1,274, 484 of 491
   * - capture run, simulated and wall time
     - 22 us, 0.08 s
     - 182 us, 0.85 s (with ``round_edges``)
   * - ``rtl_simulation_s``, all runs
     - 6.97 s
     - 9.64 s

The other eleven runs simulated the same spans in both, and their wall times rose by 1.9 s on the shared machine. The
mutants check took 1003 s against 884 s. The run's own summary, on the RTL::

   round_edges summary: sum in [-half, -1], w I 2, w Q 2, y I 2, y Q 2
   round_edges summary: sum +half, w I 1, w Q 1, y I 1, y Q 1
   round_edges summary: sum -half, w I 1, w Q 1, y I 1, y Q 1
   round_edges summary: rounds to 2^23-1, w I 6, w Q 6, y I 9, y Q 9
   round_edges summary: rounds to 2^23, w I 2, w Q 2, y I 2, y Q 2
   round_edges summary: rounds up to 2^23, w I 1, w Q 1, y I 1, y Q 1
   round_edges summary: rounds to -2^23, w I 5, w Q 5, y I 7, y Q 7
   round_edges summary: rounds up to -2^23, w I 1, w Q 1, y I 1, y Q 1
   round_edges summary: rounds to -2^23-1, w I 1, w Q 1, y I 1, y Q 1
   ch0: offered 1730, outputs 1730, matched 1730 (413 at full scale), mismatched 0, restarts 5, stop shown after 24 core cycles at most, first output after a restart within 19 clk_ch cycles
   ch3: offered 1730, outputs 1730, matched 1730 (417 at full scale), mismatched 0, restarts 5, stop shown after 24 core cycles at most, first output after a restart within 19 clk_ch cycles
   BENCH PASS


Bad inputs
==========

Both were applied to scratch copies and the bench was built with Verilator as the check builds it.

* ``tests/cases/mac_round_carry_top_bit.patch`` makes the survivor's change in the shared rounding function, so it
  acts on ``w`` and ``y`` of both lanes. ``+test=capture+round_edges`` ends ``BENCH FAIL`` with 475 errors, and
  ``+test=capture`` alone still passes.
* ``tests/cases/round_edges_no_ties.patch`` moves the tie trials' draws to 129 and -127. The outputs still match,
  and the tally fails the run with 8 errors such as ``round_edges: no sum +half on lane I of w``.

To see which edges show at the ports, a scratch copy of the model was also given ten wrong roundings, one at a
time, and ``+test=capture+round_edges`` was run on the RTL against each (the copy was not kept). The wrong roundings
were a sum in [-half, -1] saturated to -2^23, positive ties rounded down, negative ties rounded down, a sum that rounds
to 2^23 or -2^23-1 wrapped to 24 bits, and a round-up across 2^23 wrapped, each in ``w`` and in ``y``. Every one
failed the run. The fewest outputs off the model were 30, for positive ties of ``y`` rounded down, and the most were
1,113 (a wrapped sum that rounds to 2^23 or -2^23-1 in ``y``).


Netlists
========

The same run passed on the final netlists of top-final2 and ch-freeze1 from random starts 1, 2 and 3 and from all
ones, two threads::

   OUT=<scratch>/netlist NUM_THREADS=2 STARTS="1 2 3 ones" tb/run_netlists.sh <build>/erie_fce/10_final.v \
     <build>/fce_channel/10_final.v "+test=capture+round_edges"

   netlist bench: compiled in 604 s
   netlist bench: +test=capture+round_edges from start 1 PASS in 6 s
   netlist bench: PASS, 1 runs on build/erie_fce/10_final.v and build/fce_channel/10_final.v from starts 1 2 3 ones

Every start printed the same edge summary as the RTL. These netlists predate commit e1bc2da, so their MAC lanes
hold the earlier form of the range test, which was proven equivalent to the current one (run top-round1).


Not run, and weaknesses
=======================

* The edges are met at one or two sums each, in interpolator sections, and with no output shift. The tally does not
  count by shift, so whether a shifted section of the usual profiles met an edge of ``y`` is not known.
* A sum that rounds exactly to 2^23 - 1 or to -2^23 is already the limit, so a rounding that saturates it wrongly
  gives the same value. The run meets these edges but cannot fail on them. Only a wrong value beyond them shows.
* A ``w`` of a Doppler section is read again only at the path's next Doppler job, 16 jobs later, so the trials do not
  make one visible. Each MAC lane rounds the ``w`` of every section in the same logic, where the interpolator
  sections meet the edges.
* The sign-off's ``gatesim`` check was not run, and the synthesized netlists were not simulated. The netlists above
  do not contain the current form of the range test.
