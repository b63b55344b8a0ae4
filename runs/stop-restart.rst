=================================================
stop-restart: clock stops, gates and restarts
=================================================

The requirements ask that every channel clock and every channel's gate be stopped and restarted eight times at random
phases with no mismatch on the running channels, that each stop be shown within 32 core cycles and each restarted
channel's output return within 64 ``clk_ch`` cycles, and that a gated channel resume with its fading state kept.
``+test=stop_restart`` does this in three parts, all four channels at once.

1. Each channel gets eight clock stops and eight gates in random order. Half of the stops hold the clock high right
   after the input that takes a new gain entry, so the stop is flagged while the job behind that request runs. The
   first two restarts of a channel are at 10 and 40 MHz, the others at random periods from 25 to 100 ns, and every
   restart is at another rate than before its stop. A gate offers up to six samples while gated, and the model is not
   restarted, so the outputs after the ungate check the kept fading state.
2. Six pairs of channels are stopped in the same time step while the other two run on.
3. Each channel is paused so that two rising edges are 10 to 30 core cycles apart, across the detection window,
   and is stopped three times right after a short stop's flag clears, while the engine still drains and reinitializes
   it for the first stop.

The bench checks every output against the model, the stop at ``pkt_status`` within 32 core cycles of the last rising
edge, the first output within 64 ``clk_ch`` cycles of the restart, no flag for edges up to 17 core cycles apart and a
flag from 26. Jobs, drains and reinitializations are not visible at the ports, so parts 1 and 3 place their stops by
the timing that the specification gives, and the run does not show that a job or a reinitialization was under way.

Runs
====

The RTL is that of commit 1030c43. The netlists are the final netlists that top-signoff3 read, ``erie_fce`` and
``fce_channel`` (``10_final.v`` of each level), simulated together from random starts::

    signoff run signoff/erie_fce.toml --only bench --out OUT                      # RTL, +seed=1 (run bench-b1)
    OBJ/bench +verilator+seed+1 +test=stop_restart +seed=N +period_ns=7.142        # RTL, N = 1 to 8, the check's build
    STARTS="1 2 3 ones 4 5 6 7 8" tb/run_netlists.sh TOP_NETLIST PARTITION_NETLIST \
      "+test=stop_restart +seed=1" "+test=stop_restart +seed=2" "+test=stop_restart +seed=3"

``tb/run_netlists.sh`` builds the cell models from the kit's Liberty, compiles the testbench around the two netlists
once (8 to 9 minutes at three jobs) and runs each quoted run from each start. A stop-restart run takes 6 to 9 s on the
netlists and 1.4 to 2.2 s on the RTL.

Every run passed. Each one made 92 stops and 92 restarts (23 per channel, three with another channel, six around a
short stop and six from pauses of 21 or more core cycles) and 32 gates. Pauses of up to 20 core cycles between rising
edges were never flagged, and pauses from 21 always were.

.. list-table::
   :header-rows: 1

   * - design
     - seeds, starts
     - stop shown within (core cycles)
     - first output within (``clk_ch`` cycles)
     - outputs matched per run
     - mismatched
   * - RTL
     - seeds 1 to 8
     - 24
     - 19 to 28
     - 12,457 to 14,101
     - 0
   * - both final netlists
     - seeds 1 to 3, starts 1 to 8 and all ones
     - 24
     - 21 to 28
     - 12,561 to 14,187
     - 0

The summary of the RTL run with seed 1, as the bench check runs it::

    stop-restart summary ch0: 23 stops (3 with another channel, 3 right after a gain request, 3 right after a restart), 4 pauses not flagged, 8 gates, 23 restarts (1 at 40 MHz, 1 at 10 MHz, 14 at a new rate), stop shown within 24 core cycles, first output within 18 clk_ch cycles, 3216 outputs matched, 0 mismatched
    stop-restart summary ch1: 23 stops (3 with another channel, 5 right after a gain request, 3 right after a restart), 5 pauses not flagged, 8 gates, 23 restarts (1 at 40 MHz, 1 at 10 MHz, 14 at a new rate), stop shown within 24 core cycles, first output within 22 clk_ch cycles, 3101 outputs matched, 0 mismatched
    stop-restart summary ch2: 23 stops (3 with another channel, 4 right after a gain request, 3 right after a restart), 5 pauses not flagged, 8 gates, 23 restarts (1 at 40 MHz, 1 at 10 MHz, 14 at a new rate), stop shown within 24 core cycles, first output within 23 clk_ch cycles, 3162 outputs matched, 0 mismatched
    stop-restart summary ch3: 23 stops (3 with another channel, 5 right after a gain request, 3 right after a restart), 4 pauses not flagged, 8 gates, 23 restarts (1 at 40 MHz, 1 at 10 MHz, 14 at a new rate), stop shown within 24 core cycles, first output within 18 clk_ch cycles, 3159 outputs matched, 0 mismatched
    stop-restart summary: 92 stops, 92 restarts, 32 gates, stop shown within 24 core cycles (limit 32), first output within 23 clk_ch cycles (limit 64), 12638 outputs matched, 0 mismatched

The run fails with ``tests/cases/stop_restart_late_stop_flag.patch``, which sets the stop detector's idle count to
30 cycles::

    ERROR 9473.954 ns: ch1: stop shown 34 core cycles after the last clk_ch edge
    stop-restart summary: 68 stops, 68 restarts, 32 gates, stop shown within 34 core cycles (limit 32), first output within 19 clk_ch cycles (limit 64), 12448 outputs matched, 0 mismatched
    BENCH FAIL

Final netlists of top-final2
============================

After both levels were built again (ch-freeze1, top-final2, with commits 1030c43 and 20e1342 in the top), the same
script ran on their final netlists from nine starts, four threads::

   STARTS="1 2 3 4 5 6 7 8 ones" tb/run_netlists.sh <build>/erie_fce/10_final.v <build>/fce_channel/10_final.v \
     "+test=stop_restart +seed=1" "+test=seed_race"

Every run passed. From start 1::

   stop-restart summary: 92 stops, 92 restarts, 32 gates, stop shown within 24 core cycles (limit 32), first output
   within 23 clk_ch cycles (limit 64), 12638 outputs matched, 0 mismatched
   seed_race summary: 22 trials, 0 of 12 offsets off the stated outcome

The mixed sequence at offset 0 that the netlists of top-signoff3 gave (run bench-seed1) is gone. The sign-off's
``gatesim`` check of top-signoff5 passed its 24 items with this testbench (three random starts and all ones).

Final netlists of release 1.0
=============================

``make signoff`` of release 1.0 ran the final netlists of both levels (top-final4's layout, the partition of
ch-freeze1) from nine starts, eight threads, with the reset and full-rate runs added::

   STARTS="1 2 3 4 5 6 7 8 ones" OUT=build/netlist_bench tb/run_netlists.sh build/erie_fce/10_final.v \
     build/fce_channel/10_final.v "+test=stop_restart +seed=1" "+test=seed_race" "+test=reset" "+test=full_rate"

All 36 runs ended ``BENCH PASS`` in 597 s. Every stop-restart run made 92 stops, 92 restarts and 32 gates with 0
mismatched outputs; the stop was shown within 24 core cycles and the first output came within 23 to 28 ``clk_ch``
cycles, depending on the start. From start 1::

   stop-restart summary: 92 stops, 92 restarts, 32 gates, stop shown within 24 core cycles (limit 32), first output
   within 23 clk_ch cycles (limit 64), 12638 outputs matched, 0 mismatched

Every seed race run gave ``22 trials, 0 of 12 offsets off the stated outcome``.

Final netlists of release 1.1
=============================

``make signoff`` of release 1.1 ran the same 36 runs on the final netlists of top-final6 and the partition of
ch-freeze1 (the same command, eight threads). All 36 ended ``BENCH PASS`` in 702 s on a shared machine. Every
stop-restart run made 92 stops, 92 restarts and 32 gates with 0 mismatched outputs; the stop was shown within 24 core
cycles and the first output came within 23 to 28 ``clk_ch`` cycles, depending on the start. Every seed race run gave
``22 trials, 0 of 12 offsets off the stated outcome``.

Release 1.6
===========

On the RTL of 30b7af8 the bench check's build ran seeds 1 to 8 (``+test=stop_restart +seed=N +period_ns=7.142``),
and ``scripts/signoff.sh``'s netlist check ran the final netlists of release 1.6 (the top after its packet-input
sizing at 2d42f67) from nine starts, 36 runs at three jobs in 671 s. Every run ended ``BENCH PASS`` with 92 stops,
92 restarts and 32 gates and 0 mismatched outputs, and the stop was shown within 24 core cycles.

.. list-table::
   :header-rows: 1

   * - design
     - seeds, starts
     - first output within (``clk_ch`` cycles)
     - outputs matched per run
   * - RTL
     - seeds 1 to 8
     - 21 to 29
     - 12,769 to 13,816
   * - both final netlists
     - seed 1, starts 1 to 8 and all ones
     - 22 to 28
     - 12,838 to 13,642

Not run
=======

* The stop-restart run at other seeds on the final netlists; seed 1 only.
* The synthesized netlists were not run.
* Each restart comes at one of 10 MHz, 40 MHz or a random period between them; a restart at the period held before
  the stop is covered by ``+test=short_stop``, not by this run.
