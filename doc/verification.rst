=====================
ERIE-FCE verification
=====================

ERIE-FCE is checked against a bit-exact, untimed reference model by one self-checking testbench at the top level. The
model and the testbench are written from the specification and the interface documents, and the testbench by someone
other than the author of the RTL. The partition is tested where it stands, inside the top. Sign-off then adds the
``signoff`` command at both levels and a few scripts of the project's own for the targets that the command does not
measure.

No run has been made yet, so this document holds no results. Results go into the run records under ``runs/``.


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

The model makes gains lazily, in each channel's job order. A channel's outputs depend only on its own accepted inputs,
its configuration, the coefficient memory and the profiles, so the testbench compares each channel's output stream
sample by sample without modelling the timing of the engine.


Testbench
=========

The testbench ``tb/erie_fce_tb.sv`` instantiates ``erie_fce`` once as ``dut`` with the SRAM models of the PDK. It drives
every clock at its period (``clk_core`` 7.142 ns, ``clk_chN`` 25 ns unless a run changes it, ``clk_bus`` 10 ns),
sends packets, feeds the channels and the capture bus, and checks every output against the model. It uses only the
ports, never reaches into ``dut``, writes no files and has a watchdog. It reports its progress as it runs and ends with
``BENCH PASS`` or ``BENCH FAIL``. The runs together must finish in under 40 seconds, because gate simulation and
mutants repeat them.

.. list-table:: Runs
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - What it does
     - What it checks
   * - ``+test=reset``
     - applies the chip reset in mid-traffic with the channel clocks at 10 and 40 MHz, then offers a packet word and
       input samples in the first cycle after each domain leaves reset
     - ``pkt_ready`` low during reset, ``pkt_status`` after reset, no channel flagged stopped once its clock runs, no
       sample lost after the release, outputs equal to the model (review row 1)
   * - ``+test=config``
     - writes registers to running, gated and stopped channels, including delays 0, 1 and 1,020, a write of 1,023,
       clamped rates and ignored addresses
     - outputs equal to the model after the ungate or restart, the delay saturation (review rows 2 and 4)
   * - ``+test=stop_restart``
     - stops and restarts every channel clock and every gate eight times at random phases, including in the middle of
       jobs
     - running channels equal to the model sample by sample, restarted channels equal to the model after the restart,
       the stop seen at ``pkt_status`` within 32 core cycles of the last edge, the first output within 64 ``clk_ch``
       cycles of the restart (review row 3)
   * - ``+test=workload``
     - runs all four channels at 140 MHz / (2 x PATHS + 4) for a sustained period
     - no overflow, outputs equal to the model, the throughput line ``FIGURE channel_msps`` (review row 5), and the
       activity for the power check
   * - ``+test=full_rate``
     - resets with all channels at the full rate and ``R1 x R2`` = 64
     - no gain late (no overflow at the full rate, and the gain buffer assertion in the RTL holds), outputs equal to the
       model (review row 8)
   * - ``+test=short_stop``
     - stops each channel clock for just over the detection time
     - the channel is restarted with reinitialized fading state and matches the model after the restart (review row 9)
   * - ``+test=start``
     - sends samples and packets before START, loads the coefficients after reset, starts the channels one at a time
     - no output before START, the first eight samples kept, outputs equal to the model after START (review row 10)
   * - ``+test=rate_change``
     - changes ``L1`` and ``L2`` on running channels, and writes a rate that clamps to the current one
     - a restart only on a real change, outputs equal to the model with ``channel_restart`` after the change (review
       row 11)
   * - ``+test=capture``
     - sends random capture words and applies the chip reset in mid-traffic
     - ``cap_out_*`` equal to ``cap_in_*`` two ``clk_bus`` cycles earlier, ``cap_out_valid`` low in reset, a word taken
       in the first cycle after the release
   * - ``+test=overflow``
     - offers samples faster than the sustained rate, before START and while gated
     - the overflow flags in ``pkt_status``, that they stay set and clear only on a restart, the kept samples equal to
       the model

``FIGURE channel_msps`` becomes the figure ``bench_channel_msps``, which the locked limits hold to at least 8.75.

Every reset is tested alone, in mid-traffic and with an access in the first cycle after it ends.

.. list-table:: Resets under test
   :header-rows: 1

   * - Reset
     - Runs
   * - chip reset (``rst_core_n`` and the channel resets)
     - ``+test=reset``
   * - a channel's ``clk_ch`` domain, by a clock stop
     - ``+test=stop_restart``, ``+test=short_stop``
   * - a channel's ``clk_ch`` domain, by a rate-change restart
     - ``+test=rate_change``
   * - the capture bus reset ``rst_bus_n``
     - ``+test=capture``

For the channel resets the testbench offers a sample in every cycle from the moment the clock returns, so the first
cycle after the release carries a sample.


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

CI runs ``signoff run --only lock,design,bench`` on every landing, with mutants once a landing's testbench passes and
coverage from RTL freeze. It also runs the flow of ``fce_channel`` through global placement, ``signoff run --early`` on
each level, and the floorplan check. ``make signoff`` rebuilds both levels from a clean checkout to GDS and runs the
command and the scripts below. The design is signed off when one such run gives ``SIGNOFF PASS`` at both levels and the
scripts pass.


Project scripts
===============

These scripts cover what the command does not measure, such as timing across the two levels. None of them exists yet,
and all are planned.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Script
     - What it checks
     - Status
   * - scan shift simulation
     - shifts a pattern through every chain of the final netlist in shift mode and compares it at ``scan_out``
     - planned
   * - four-state simulation
     - a short Icarus run of the RTL in which no control output (``pkt_ready``, ``pkt_status``, ``chN_out_valid``,
       ``cap_out_valid``) is unknown after reset
     - planned
   * - flat timing
     - both levels' final netlists and parasitics timed together in OpenSTA, in both modes at both corners
     - planned
   * - skew and insertion
     - ``clk_core`` insertion 6.0 ns and skew 0.7 ns across both levels, ``clk_ch`` 4.6 ns and 0.5 ns, ``clk_bus``
       2.7 ns and 0.5 ns, ``clk_scan`` skew 0.5 ns in shift mode
     - planned
   * - utilization and floorplan check
     - partition utilization at most 52 percent on the final placed design, aspect up to 1.4:1, top channels at most
       40 um, keep-outs, pin sides, macro orientation, scan chains and routing layers
     - planned

A script that cannot run fails. Each one is shown to fail once on a bad input before it is trusted.
