=====================
ERIE-FCE verification
=====================

ERIE-FCE is checked against a bit-exact, untimed reference model by one self-checking testbench at the top level. The
model and the testbench are written from the specification and the interface documents, apart from the RTL. The
partition is tested where it stands, inside the top. Sign-off then adds the ``signoff`` command at both levels and a
few scripts of the project's own for the targets that the command does not measure.

The results measured so far are given under Results. Both levels have been routed and signed (runs ch-signoff2,
ch-signoff3, top-signoff2); the top's misses are listed in ``signoff/pending``.


Reference model
===============

The model is the class ``fce_model`` in the package ``fce_model_pkg`` (``tb/fce_model_pkg.sv``). It is untimed
SystemVerilog with no DPI, and it computes every value with the arithmetic of the specification.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Method
     - Effect
   * - ``new()``
     - the state after a chip reset
   * - ``chip_reset()``
     - returns every part of the model to the chip-reset defaults
   * - ``packet(bit [31:0] words[$])``
     - applies one whole packet (header and data words) as the receiver does
   * - ``channel_restart(int c)``
     - a clock stop or rate-change restart of channel ``c``, with its state reinitialized and its configuration kept
   * - ``push_sample(int c, bit [31:0] in_sample)``
     - processes one accepted input sample of channel ``c`` and returns its output sample
   * - ``seed_at_draw(int c, int lane, bit [95:0] value, longint draw)``
     - sets the seed register of a lane at once and its live state just before draw ``draw`` of channel ``c``,
       counted from the channel's last reinitialization
   * - ``draws(int c)``
     - the draws that channel ``c`` has made since its last reinitialization

The model makes gains lazily, in each channel's job order. A channel's outputs depend only on its own accepted inputs,
its configuration, the coefficient memory and the profiles, so the testbench compares each channel's output stream
sample by sample without modelling the timing of the engine.

A SEED packet given to ``packet()`` takes effect at the next draw that the model makes. That is right for a channel
that is not started, and for a started channel the testbench places the seed with ``seed_at_draw()``. The interface
(Where requests meet) gives the outcome that the model follows: a draw returns the old sequence or the new one from its
first value, never a mixture.

The self-test ``tb/fce_model_selftest.sv`` checks the model's arithmetic against values worked by hand and ends with
``MODEL SELFTEST PASS``. CI does not run it, and you run it with::

   verilator --binary --top-module fce_model_selftest rtl/fce_pkg.sv tb/fce_model_pkg.sv tb/fce_model_selftest.sv

It passes 23,577 checks, and it fails 9 of them with ``tests/cases/model_seed_at_once.patch``, which lets a seed for a
later draw take effect at once.


Testbench
=========

The testbench ``tb/erie_fce_tb.sv`` instantiates ``erie_fce`` once as ``dut`` with the SRAM models of the PDK. It drives
every clock at its period (``clk_core`` 7.142 ns, ``clk_chN`` 25 ns unless a run changes it, ``clk_bus`` 10 ns),
sends packets, feeds the channels and the capture bus, and checks every output against the model. It uses only the
ports, never reaches into ``dut``, writes no files and has a watchdog. It reports its progress as it runs and ends with
``BENCH PASS`` or ``BENCH FAIL``. The runs together must finish in under 40 seconds, because gate simulation and
mutants repeat them. They took 10.4 seconds in the top's sign-off run of release 1.4. The check takes twelve runs at most, so a run can
chain tests with ``+``, each from its own chip reset (``+test=capture+round_edges``).

Gate simulation starts every flop at a random value, and a simulated asynchronous reset acts only on an edge. A
synchronized reset that starts low therefore never falls, and the flops behind it keep their start values until their
first clock edge. The testbench holds ``test_mode`` high from time zero, which holds every reset but ``rst_n`` off, asserts
``rst_n`` at 1 ns and drops ``test_mode`` 0.5 ns later. Every reset then falls before the first clock edge (run
bench-gatesim1).

.. list-table:: Runs
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - What it does
     - What it checks
   * - ``+test=workload``
     - runs all four channels at the full rate (seven samples every 24 ``clk_ch`` cycles at 40 MHz, 11.67 MS/s)
       with traffic on the capture bus
     - no overflow, outputs equal to the model, the throughput line ``FIGURE channel_msps`` (review row 5), and the
       activity for the power check
   * - ``+test=stop_restart`` (``+seed=1``)
     - stops and restarts every channel clock eight times and gates every channel eight times, in random order and at
       random phases. Half of the stops come right after the input that takes a new gain entry, while the job behind it
       runs. The clock comes back at 10 MHz, at 40 MHz and at random periods from 25 to 100 ns, always at another
       rate than before the stop. Then six pairs of channels are stopped in the same time step, and each channel is
       paused across the detection window (rising edges 10 to 30 core cycles apart) and stopped three times again
       right after a short stop's flag clears, during its reinitialization.
     - running channels equal to the model sample by sample, restarted channels equal to the model after the restart,
       gated channels equal to the model with their fading state kept, the stop seen at ``pkt_status`` within 32 core
       cycles of the last edge, the first output within 64 ``clk_ch`` cycles of the restart (review row 3), no flag
       for edges up to 17 core cycles apart and a flag from 26. It prints a summary per channel (see the stop-restart
       run record).
   * - ``+test=reset``
     - applies the chip reset in mid-traffic with the channel clocks at 10 and 40 MHz, then offers a packet word and
       input samples in the first cycle after each domain leaves reset
     - ``pkt_ready`` low during reset, ``pkt_status`` after reset, no channel flagged stopped once its clock runs, no
       sample lost after the release, outputs equal to the model (review row 1)
   * - ``+test=config``
     - sends every packet type, including ignored types, custom and all-zero seeds, and writes registers to running,
       gated and stopped channels, including delays 0, 1 and 1,020, a write of 1,023, clamped rates and ignored
       addresses
     - outputs equal to the model after the ungate or restart, the delay saturation (review rows 2 and 4)
   * - ``+test=torn`` (run behind ``+test=config``)
     - writes ``CFG_DELAY`` and ``CFG_SHIFT`` of running channels at 48 phases of a sample stream, so that writes land
       between the I and Q items of their path, and writes ``CFG_DELAY`` and ``CFG_LOS_I`` of a channel whose root
       gate holds a sample period part-way, the gate closed 72 to 95 root edges after a restart
     - each output equal to the model with every old register value or with every new one, never old after new; after
       GATE(0) at most three outputs with the old values, one more for every 12 more root edges before the gate
   * - ``+test=capture``
     - sends random capture words and applies the chip reset in mid-traffic
     - ``cap_out_*`` equal to ``cap_in_*`` two ``clk_bus`` cycles earlier, ``cap_out_valid`` low in reset, a word taken
       in the first cycle after the release
   * - ``+test=round_edges`` (run behind ``+test=capture``)
     - runs path 0 of channel 0 and path 3 of channel 3 on a probe profile, with the other channels at the full rate.
       Five times it stops both channels, loads the probe profile and a seed per lane whose first draw has a chosen
       sum, and restarts them. The sums of ``w`` and ``y`` in a probe section are then exactly +half, -half or in
       [-half, -1], or next to both limits (-2^23 - 0.89, 2^23 - 0.5, -2^23 - 0.19 and their mirror images), on
       both lanes
     - outputs equal to the model, and every rounding edge met by ``w`` and ``y`` of both lanes as the model tallies
       them (``round_edges summary``, run record bench-round1)
   * - ``+test=overflow``
     - offers more than eight samples before START and while gated, then clears the flags by a clock stop or a rate
       change, with channels 1 and 3 coming back at 10 MHz
     - the overflow flags in ``pkt_status``, that they stay set and clear only on a restart, the kept samples equal to
       the model
   * - ``+test=rate_change``
     - changes ``L1`` and ``L2`` on running channels, and writes a rate that clamps to the current one
     - a restart only on a real change, the stop flag held for at least 40 core cycles, the old samples that leave
       before the converter side's reset equal to the model and none from the third ``clk_chN`` edge after
       ``pkt_status[N]`` rises, outputs equal to the model with ``channel_restart`` after the change (review row 11)
   * - ``+test=restart_phase`` (run behind ``+test=rate_change``)
     - restarts channel 1 at 40 MHz and channel 3 at 10 MHz by rate changes written at 16 phases of the ``clk_chN``
       period, with a line-of-sight tap so that the outputs are not zero
     - ``chN_out_valid`` and ``chN_out_data`` change only in the time step of a ``clk_chN`` rising edge
   * - ``+test=short_stop``
     - stops each channel clock eight times for just over the detection time
     - the channel is restarted with reinitialized fading state and matches the model after the restart (review row 9)
   * - ``+test=stop_window`` (run behind ``+test=short_stop``)
     - holds the clock of channel 0 low after a rising edge so that the next edge comes 144 to 156 ns later, across
       the detection threshold in 1 ns steps, 13 pauses at 40 MHz and 13 at 10 MHz, and channel 2 the same with the
       rates the other way round, with samples flowing through a line-of-sight tap
     - ``chN_out_valid`` and ``chN_out_data`` change only in the time step of a ``clk_chN`` rising edge, also in the
       cycles after the clock returns; after a flagged pause the old samples equal to the model and none from the third
       ``clk_chN`` edge after ``pkt_status[N]`` rises, and the first output within 64 ``clk_ch`` cycles
   * - ``+test=restart_stop`` (run behind ``+test=stop_window``)
     - restarts channels 0 and 3 at 40 MHz 226 times each. In the first 113 restarts, by a clock stop of 40 core cycles
       or by a rate change, it holds the clock at the first or second ``clk_chN`` rising edge after ``pkt_status[N]``
       falls. In the other 113, all by a clock stop, it holds the clock at the second returning edge, which puts the
       converter side in reset, so the flag clears while the clock is held. The next rising edge comes 128 to 184 ns
       later in 0.5 ns steps, which sweeps each edge after the fall in 1 ns steps and the returning edge in 0.5 ns
       steps, so the clock returns before the detection threshold, while the next stop is being declared, or after its
       flag sets. The clock is held low or high. An input is offered on every edge from the first flag until each run
       has taken four, and the outputs are held back until the flags settle.
     - the stop flag, taken as ``pkt_status[N]`` one core cycle earlier, set for at least two ``clk_chN`` rising edges
       before it clears, or for one when the edge before it came under the previous flag and the converter side
       therefore stayed in reset, and each run after a fall equal to the model with sample 0 the input taken at the
       third edge after the clear. No input that was on the port while ``pkt_status[N]`` was high may enter the new
       run, and no output may come from the third edge after ``pkt_status[N]`` rises. On the RTL of release 1.5 the
       first 113 restarts fail at both levels with 41 errors (run release-1.6): seven flags, five on channel 0 and two
       on channel 3, cleared with no ``clk_chN`` edge under them, and seven new runs started with the input of the
       first edge after the clear, which was on the port while ``pkt_status[N]`` was high. If the idle counter sets the
       flag without loading ``STOP_SETTLE_CYCLES``, the first 113 restarts still pass, but the restarts held at the
       returning edge fail with 183 errors. Seventeen flags clear two or three core cycles after they set, on the
       toggle change of an edge that came back just before the set, with no ``clk_chN`` edge or only the next one under
       them, and the runs behind them start at the wrong input.
   * - ``+test=rate_full`` (run behind ``+test=overflow``)
     - restarts channels 0, 1 and 2 at 76.3, 50.0 and 25.0 ns 70 times each by rate changes, writing the rate at five
       ``clk_chN`` edges around the ninth sample pushed since the previous restart, so that the converter side's
       reset moves the output buffer's read pointer while the core side pushes
     - the partition's ``out_room_check`` assertion (no push into a full output buffer) holding, and the outputs as
       under ``+test=rate_change``
   * - ``+test=gate_pulse``
     - gates each channel, restarts it by a rate change while gated with eight samples waiting, and then runs its root
       clock for 72 to 95 edges through short GATE(0) and GATE(1) pairs. It then withdraws gates while they drain,
       wait or have just closed.
     - exactly one more output for every 12 more root clock edges, so no sample period is gained or lost across a
       gate, the channel running on after the ungate, outputs equal to the model (review rows 2 and 11)
   * - ``+test=start``
     - sends samples with no packet for 100 us after the reset, then loads the coefficients and starts the channels
       one at a time
     - no output before START, the first eight samples kept, outputs equal to the model after START (review row 10)
   * - ``+test=full_rate``
     - resets in mid-traffic with four Doppler and four interpolator sections on every path (the coefficients stay
       in the SRAM through the reset) and ``R1 x R2`` = 64. The packets wait at the port during the reset, so every
       channel starts right after the release and takes inputs at the full rate as soon as it runs. It then parks one
       channel at a time while the others keep the engine busy, and writes coefficients to an unused profile with
       register writes right behind them.
     - no input dropped at the full rate and the gain buffer assertion holding (review row 8), per channel the cycle
       at which sample 64 needs the first new gain and whether it waited for it, coefficient writes that wait one and
       two cycles for the SRAM port with ``pkt_ready`` low, no word lost behind them, outputs equal to the model
   * - ``+test=gain_race`` (run behind ``+test=full_rate``)
     - restarts channel 0 alone 33 times, bringing its clock back at 26.0 to 30.0 ns in 0.125 ns steps with the first
       input on the 11th rising edge, so that the pop of path 0's first gain walks across the delivery of its second
     - outputs equal to the model for 100 outputs a trial, then all four channels at 25 ns. The run does not show at
       the ports that a push and a pop met; a probe outside the repository saw it two to six times a run on path 0
   * - ``+test=seed_race``
     - runs channel 3 alone on a profile of Doppler sections only, so that each gain follows one draw at once. It
       gates the channel, restarts it by a clock stop and leaves four samples waiting. GATE(0), ignored
       words and a SEED follow, so the SEED's last word transfers a chosen number of core cycles after GATE(0), and
       the channel's first draw after the ungate comes at the same cycle in every trial. The run searches for the
       first SEED that this draw no longer takes and then writes SEED on both lanes at offsets -2 to +3 core cycles
       from it.
     - outputs equal to the model with the seed at the first draw for offsets -2 and -1, and at the second draw from
       offset 0, whole in both cases (the SEED row of Where requests meet, in the interface). The draw's own cycle is
       not visible at the ports, so the cycle numbers of that row are not checked.

``FIGURE channel_msps`` becomes the figure ``bench_channel_msps``, which the locked limits hold to at least 8.75.

Every reset is tested alone, in mid-traffic and with an access in the first cycle after it ends.

.. list-table:: Resets under test
   :header-rows: 1

   * - Reset
     - Runs
   * - chip reset (``rst_core_n`` and the channel resets)
     - ``+test=reset``, ``+test=full_rate``, every run at power-on
   * - a channel's ``clk_ch`` domain, by a clock stop
     - ``+test=stop_restart``, ``+test=short_stop``, ``+test=stop_window``, ``+test=restart_stop``, ``+test=overflow``,
       ``+test=seed_race``
   * - a channel's ``clk_ch`` domain, by a rate-change restart
     - ``+test=rate_change``, ``+test=rate_full``, ``+test=restart_stop``, ``+test=gate_pulse``, ``+test=overflow``
   * - the capture bus reset ``rst_bus_n``
     - ``+test=capture``

For the channel resets the testbench offers a sample in every cycle from the moment the clock returns, so the first
cycle after the release carries a sample.


Results
=======

The ``signoff`` command measured these on the RTL of ``erie_fce`` at commit 8fb9ff9, with the runs listed above
(run bench-round1).

.. list-table:: Function checks
   :header-rows: 1
   :widths: 15 55 30

   * - Check
     - Result
     - Limit
   * - bench
     - 12 of 12 runs pass in 9.6 s of simulation, ``bench_channel_msps`` = 11.667 on every channel
     - every run, and at least 8.75
   * - coverage
     - 98.9 percent of lines (1,260 of 1,274) and 98.6 percent of branches (484 of 491)
     - at least 90 percent each
   * - mutants
     - 29 of 30 caught (96.7 percent), and 19 of 20 in control logic (95 percent)
     - at least 85 and 70 percent

In the bench runs of commit 1030c43 (run bench-b1) a stop was shown at ``pkt_status`` at most 24 core cycles after
the last ``clk_ch`` edge (the limit is 32), and the first output came at most 23 ``clk_ch`` cycles after a restart
(the limit is 64). Over eight
seeds on the RTL and three seeds from nine random starts on both final netlists the figures were 24 and 28 (stop-restart
run record). In the full-rate run sample 64, the first to need a new gain entry, came about 800 core cycles after the
release on every channel with the latency of the samples before it, so no channel waited for its first new gain.

These are listed misses and weaknesses:

* ``+test=seed_race`` fails on the final netlists of top-signoff3 from every random start, with a mixed sequence at
  offset 0 on both lanes (run bench-seed1). Those netlists predate commit 1030c43, and the run passes on the current
  RTL. The ``gatesim`` check will fail on this run until both levels are built again.
* The run checks that a SEED gives a whole sequence and a single switch from one draw to the next, but not the draw
  cycles that the interface gives, because the draw is not visible at the ports.
* The full-rate run shows that no first gain is late. The engine's lead over the need is not visible at the ports and
  is not measured.
* The stops placed during a job or during a reinitialization are placed by the specification's timing, and the run
  does not show that a job or a reinitialization was under way.
* ``+test=round_edges`` meets each rounding edge at one or two sums, in sections with no output shift. A sum that
  rounds exactly to 2^23 - 1 or to -2^23 is met but cannot fail, because a wrong saturation gives the same value.
* ``+test=rate_full`` aims its rate writes at the ninth push since the restart with the present input-to-push latency
  (800 ns in the testbench). If that latency moves by more than about two ``clk_ch`` cycles, the writes miss the ninth
  push and the run passes without reaching the case. It does not fill the output buffer, which needs a clock below
  11.67 MHz, and at 13.1 MHz it reaches the case only at some phases of ``clk_ch`` against ``clk_core`` (three of five
  seeds on the RTL of 8b24873). It relies on ``out_room_check``, so gate-level runs, which have no assertions, see
  the fault only in wrong or late outputs.
* ``+test=stop_window`` judges output changes only while the clock runs, holds the clock low only, and pauses channels
  0 and 2. Its 144 to 156 ns sweep is centred on the detection threshold of the present design.
* ``+test=restart_stop`` runs at 40 MHz only. It stops the clock only at the first or second edge after a fall, or at
  the second returning edge of a clock-stop restart, and never before the fall of a rate-change restart, whose
  resetting edge cannot be known in advance. It takes the flag's clear to be one core cycle before ``pkt_status[N]``
  falls and predicts each run's first input from that, so a change to the status register's delay makes it fail. A
  clock held at the returning edge that comes back more than about three core cycles after the next flag sets lets that
  flag clear on its one returning edge, which the RTL does and the check accepts, so a fault in the flag's hold shows
  only where the clock comes back before the flag sets. When a ``clk_chN`` edge lies within 2 ps of the clear, either
  side is accepted and the model decides. It counts edges under the flag but does not hold the fall of
  ``pkt_status[N]`` to the exact core edge that the specification gives. Each run takes four inputs, so the fading
  gains after the first are checked by other runs. Its 128 to 184 ns sweep is set around the detection threshold of the
  present design. It ran on the final netlists of release 1.6 from two starts, outside the netlist check of
  ``scripts/signoff.sh``.

In the top's draw three mutants survive, and none can be seen at a port. A third, which saturated a sum of ``w``
in [-half, -1] to -2^23 instead of rounding it to 0, survived until ``+test=round_edges`` was added (run
bench-round1), and a fourth, which loaded the interpolators' held shifts on every cycle but the launch, until
``+test=torn`` wrote two paths in one trial (release-1.4).

* ``u_ch0.u_status.sts_consume[0]`` inverted makes the top see one false consume change right after the chip reset.
  That change falls in the stop window that follows the reset, where the credits are held at zero, so it is absorbed.
* ``u_ch1.u_tap_sum.op_last`` inverted changes a redundant state that matters only for back-to-back loads of the tap
  sum, which never occur.
* ``u_ch0.u_clocking.dp_run`` never reset (release-1.5) keeps the core datapath out of reset until the first
  ``clk_core`` edge of a chip reset, where the register takes the inverted stop flag that the reset has set. In that
  cycle the buffers' core sides, the gain pops and the converter side are already held by their own resets.

In the partition's draw one mutant of 30 survives (release-1.6), and every control mutant is caught. The draw
follows the RTL, so it changes with each release. A second survivor, ``reset_seen`` stuck at 1 in ``hold_count``'s
logic, which leaves a flag set by the idle count without its ``STOP_SETTLE_CYCLES`` hold, survived the bench of
commit 30b7af8 in the record run of release 1.6, and is caught since ``+test=restart_stop`` holds clocks at the second
returning edge.

* The channel clock mux's scan input stuck at 1 acts only in shift mode, which the bench does not drive.
  ``scripts/scan_shift.sh`` shifts every chain of the final netlists on ``clk_scan``.

Release 1.5's draw also left the gain buffer's push-and-pop branch at one entry alive on path 1, taking the stale tail
into ``head_q``. Release 1.6 does not draw it, and the weakness stands. Path 1's first gain after a restart is zero by
the job numbering, and later gains arrive about 50 core cycles after a pop while the next pop is at least 768 cycles
away. ``+test=gain_race`` takes the branch on path 0 and fails on the same fault there.

Verification also found two design faults. They are not rows of the design review, because the plan did not contain
them.

.. list-table:: Faults found by verification
   :header-rows: 1
   :widths: 22 48 30

   * - Found by
     - Fault
     - Fix
   * - ``+test=overflow``, ``+test=stop_restart`` (seeds 11 to 24)
     - At four paths a sample period (85.7 ns) is shorter than a 10 MHz converter cycle. A backlog moved into the
       output buffer faster than it drained, and a later clock stop overflowed it.
     - A sample period starts only when the output buffer can take every sample in flight.
   * - mutants, run with no mutant on the RTL as Yosys reads it
     - The profile section counts were written at a variable bit offset. In that reading the write becomes a shift by
       a negative amount, which Verilator simulates as a right shift, so profiles 1 to 7 kept no sections and 9 of 15
       runs mismatched.
     - Each profile's counts are written through a fixed field of their own.


RTL freeze
==========

The RTL is frozen at commit 56feef8, the last change to ``rtl/`` (the noise lanes' byte rows as two registered rows).
The routed runs of this pass (ch-eco1, top-route1) called for no change to the RTL that was kept: one trial change to
the engine's multiply-accumulate lanes (run top-rtl1) made the top's placement slower and was dropped. From here on a
change to ``rtl/`` needs a reason from a report, a review or a failing test, named in its commit, and is followed by
the function checks (``bench``, ``coverage``, ``mutants``) at both levels.

Two changes to the top's own units followed the freeze, each with its reason in its commit. Commit 1030c43 stages
SEED writes in the noise lanes and loads the seed a second time ahead of any draw (review row 11 of the design as
built, and the sign-off's worst setup path from the packet registers into the seed state), and gives each MAC lane
its own restart register. Commit 20e1342 gives each MAC lane its own coefficient register (the worst extracted path
of top-final1). No partition file changed, and the partition's synthesized netlist stayed the same byte for byte.
After them the bench passed 21 of 21 items, and top-signoff5 passed bench, coverage, mutants and gate-level
simulation at the top; the partition's function checks passed in ch-signoff5.


Sign-off
========

The ``signoff`` command is configured in ``signoff/`` for ``fce_channel`` and for ``erie_fce``, and both
configurations include the locked limits. ``fce_channel`` is run whole first, then the top.

.. list-table:: Checks of the signoff command
   :header-rows: 1
   :widths: 15 45 40

   * - Group
     - Checks
     - What they judge here
   * - function
     - design, bench, coverage, mutants, gatesim
     - every run above on the RTL and the netlists, coverage, mutants
   * - logic
     - size, equiv, rtl, structure, crossings, frozen
     - mapping and cell count, equivalence, the crossing schemes (Gray pointers, synchronizers, reset synchronizers)
   * - timing
     - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - setup, hold, recovery, removal and gating in func and shift at the slow and fast corners, port budgets
   * - layout
     - placement, macros, grid, routing, antenna, power, ir
     - the SRAMs, the power grid, static IR drop of 1.5 percent per level
   * - decks
     - drc, lvs
     - the kit's DRC and LVS with no waiver
   * - project
     - lock, rebuilt, levels, goals, faults, record
     - the locked limits, the hand-off views, ``bench_channel_msps``

CI (``scripts/ci.sh``) runs the lock check and ``signoff run --only lock,design,bench,coverage,mutants`` at both
levels on every landing. It also runs the flow of ``fce_channel`` through detailed placement, ``signoff run --early``
on the placed partition and on the top's netlist, the four-state run and the floorplan check of the placed partition.
The full flow (``make all``) takes both levels to GDS: the partition through an ECO stage on its routed database, its
views written from the routed and extracted layout one corner a session, and the top placed, routed and streamed
with them. The design is signed off when one run from a clean checkout to GDS gives ``SIGNOFF PASS`` at both levels
and the scripts below pass.


Timing exceptions inside one clock
----------------------------------

In func mode both levels' constraints bound the scan data pins (``SCD`` and the partitions' ``scan_in``) and the
pins behind the lockup latches with a maximum delay and cut their hold checks (``constraints/erie_fce.sdc``, the
``func`` branch of the scan bounds; the partition's alike). The cut rests on a proof: ``signoff``'s ``equiv`` check,
which passes at both levels (ch-signoff3, top-signoff3), proves each final netlist equal, register by register, to
the synthesized one with ``scan_en`` and ``test_mode`` held at 0, so no scan data pin can change a register's next
state in func mode. Shift mode times those pins on ``clk_scan`` with no exception.


Project scripts
===============

These scripts cover what the command does not measure, such as timing and clock skew across the two levels. Each
prints its progress and ends with PASS or FAIL. A script that cannot run fails, and each is seen to fail once on a bad
input before its result is trusted.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Script
     - What it checks
     - Status
   * - ``scripts/scan_shift.sh``
     - traces every chain in a level's database, then shifts a pattern through every chain of its netlist in shift
       mode (the top with the partition's netlist in every instance) and compares it at ``scan_out``
     - passes on both routed levels (scan-final1). Fails on a partition whose chain 2 is cut by
       ``tests/cases/scan_cut_chain.tcl``.
   * - ``scripts/four_state.sh``
     - an Icarus run of the RTL with the reset applied in traffic, in which no output (``pkt_ready``, ``pkt_status``,
       ``chN_out_*``, ``cap_out_*``, ``scan_out``) is unknown after reset
     - passes on the RTL, 13 outputs. Fails with ``tests/cases/four_state_stop_flag_reset.patch``, which removes the
       stop flag's reset.
   * - ``scripts/flat_timing.tcl``
     - both levels' netlists and parasitics timed together in OpenSTA, in both modes at both corners
     - fails on the routed levels (flat-final2): every path across the partitions' pins meets timing, the top's own
       setup and hold misses remain. Fails on its bad input ``tests/cases/flat_timing_fast_channel_clock.sdc``
       (``EXTRA_SDC``). Reads one SPEF merged by ``scripts/merge_spef.py``
   * - ``scripts/clock_report.tcl``
     - ``clk_core`` insertion 6.0 ns and skew 0.7 ns across both levels, ``clk_ch`` 4.6 ns and 0.5 ns, ``clk_bus``
       2.7 ns and 0.5 ns, ``clk_scan`` skew 0.5 ns in shift mode
     - fails on the routed levels (clock-final1) on ``clk_bus`` and ``clk_scan``; ``clk_core`` and ``clk_ch`` meet
       their limits. Fails on its bad input ``tests/cases/clock_report_late_channel_clock.sdc`` (``EXTRA_SDC``)
   * - ``scripts/utilization.tcl``
     - utilization of a placed database (cells and macros over the core, fill left out) against a limit
     - 49.85 percent on the routed partition (ch-eco1) against 52. Fails with a limit of 40.
   * - ``scripts/check_floorplan.tcl``
     - partition utilization at most 52 percent, aspect up to 1.4:1, top channels at most 40 um, keep-outs, pin
       sides, macro orientation, scan flops and routing layers
     - run in CI on the placed partition
   * - ``tb/run_netlists.sh``
     - compiles the testbench around the netlists of both levels, with cell models from the kit's Liberty, and runs
       each given run from random starts 1, 2 and 3 and from all ones, or from the starts in ``STARTS``
     - the 13 other runs pass from nine starts on the final netlists of top-signoff3, and ``+test=seed_race`` fails on
       them (stop-restart run record, bench-seed1). Fails on a missing netlist or one without its module.

These results are from the routed designs of both levels, runs named above.
