Release 1.0
===========

Release 1.0 is the layout of top-final4 on the partition of ch-freeze1, built again from a clean clone into an empty
build folder and signed off under the release bars at both levels.

How it was made
---------------

``SIGNOFF_ARGS="--release --record" make signoff NUM_THREADS=8`` ran from a clean clone of commit 7253fb1, with
``build`` linked to an empty folder. It rebuilt both levels, wrote the hand-off views and ran the project's checks.
Its two ``signoff`` steps stopped at once, because signoff takes the record in a run of its own::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record of the top was therefore written from top-final4 (same layout, below) in runs of its own, and the clone
was fast-forwarded to commit 573f8c5, which changes no RTL, constraint or flow file (``signoff/pending``,
``runs/signoff.csv``, the comment in ``scripts/signoff.sh`` that now passes ``--release`` alone, and documents). Then
``signoff run signoff/NAME.toml --release`` ran on that build at both levels, the partition first, since the top's
power, LVS and levels checks read the partition's report.

.. list-table:: Verdicts and times (8 threads, machine shared with other runs)
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make fce_channel`` from RTL
     - done, the same files as ch-freeze1 byte for byte (synthesis to ECO)
     - 1,728 s
   * - ``make erie_fce`` from RTL
     - done
     - 5,035 s
   * - ``signoff run signoff/fce_channel.toml --release``
     - SIGNOFF PASS, 30 checks
     - 997 s
   * - ``signoff run signoff/erie_fce.toml --release``
     - SIGNOFF PASS, 31 checks (DRC 0, LVS clean, antennas, record within 2 percent)
     - 963 s
   * - ``make views``
     - PASS at both levels
     - 378 s
   * - project checks
     - 6 pass, 3 fail as listed in ``signoff/pending`` (below)
     - 1,812 s

The top's database, netlist and SPEF came out identical to top-final4's (the SPEF apart from its date line). The GDS
files differ in 1,266 bytes and were not compared further; GDS records carry the time they were written.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - fce_channel
     - erie_fce
   * - setup slack, slow corner
     - +0.080 ns
     - +0.029 ns
   * - hold slack, fast corner
     - +0.030 ns
     - +0.037 ns
   * - static IR drop
     - 0.125 percent
     - 0.206 percent
   * - workload power (typical corner)
     - 67.1 mW
     - 325.9 mW, the partitions' 268.6 mW included
   * - die area
     - 1,563,722 um2
     - 12,599,397 um2
   * - synthesized cells (signoff's count)
     - 39,101
     - 27,467
   * - line and branch coverage
     - 99.2 and 99.5 percent
     - 98.9 and 98.6 percent
   * - mutants caught, all and control
     - 96.7 and 100 percent
     - 96.7 and 95 percent
   * - channel throughput
     - 11.667 MS/s
     - 11.667 MS/s

Every figure equals the README's before this run (ch-signoff5 for the partition, top-final4 and its record runs for
the top), to the digits printed.

The project's checks in the same ``make signoff`` run (8 threads, 00:45 to 03:14, 2 h 29 min in all)::

   scan_shift_fce_channel   passed in 37 s
   scan_shift_erie_fce      passed in 241 s
   four_state               passed in 3 s
   netlist_starts           passed in 597 s   36 runs on the final netlists from nine starts, all BENCH PASS
   mac_equivalence          passed in 4 s
   flat_timing              FAILED in 419 s   shift hold -0.077 ns slow, -0.059 ns fast; every functional check met
   clock_report             FAILED in 295 s   clk_scan skew 0.941 ns slow against 0.5 ns
   reset_timing             passed in 214 s
   utilization              FAILED in 2 s     fce_channel 52.08 percent against 52 percent

The three failures are the open rows of ``signoff/pending``, with the same figures as flat-final5, clock-final4 and
ch-signoff4 on the same layouts. The stop-restart summary lines of the netlist runs are in runs/stop-restart.rst.

Not done in this run: a ``--record`` run of the top on this build (the record comes from top-final4, whose
database equals this one), and the stricter antenna deck of the kit on the top's GDS.
