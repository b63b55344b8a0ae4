Useful skew at the multiplier's stage 1, on the partition with input diodes (top-skew1)
=====================================================================================

Antenna-guard2 (runs/antenna-guard2.rst) put a diode beside each of the partition's input ports, which removed the
strict antenna deck's worst net, but the top built on that partition ended its ECO 0.019 ns short of setup. This run
reads why, adds a fix in the top's clock tree stage, and tries both changes together in a clean ``make signoff``.
Neither change is in the flow on ``main``; they are commit 854d951 on the branch ``rel13``.

Diagnosis
---------

The top's worst class in antenna-guard2 is stage 1 of the engine's two-stage Booth multiplier, from the coefficient
and operand registers through the radix-4 recoding and the 3:2 tree into ``partial_sum`` and ``partial_carry``
(22 to 33 cells). ``eco_round3_worst_paths.txt``::

   slack     depth  startpoint                        endpoint
   -0.019    22     u_engine.coefficient_q[7]/CLK     u_engine.u_mac_q.u_multiplier.partial_sum[16]/D
   0.006     33     u_engine.coefficient_i[9]/CLK     u_engine.u_mac_i.u_multiplier.partial_sum[14]/D
   0.035     24     u_engine.coefficient_i[8]/CLK     u_engine.u_mac_i.u_multiplier.partial_carry[22]/D

Release 1.2's top had the same class worst at global route, detailed route and before its ECO
(``u_engine.u_mac_i.u_multiplier.partial_sum[24]``). An OpenSTA session on antenna-guard2's ECO result (its round 3
extraction, all 160 stage-1 registers) read:

* setup slack at the registers' D pins: -0.019 ns at worst, 16 registers under +0.15 ns;
* setup slack from their Q pins, through stage 2 (the 42-bit carry-propagate add into ``product``): +1.255 ns at
  worst;
* hold slack at their D pins, both corners: +0.391 ns at worst.

In release 1.2's clock report (func, slow) the stage-1 registers' clocks arrive at 5.139 to 5.223 ns, while the top's
core registers reach 5.374 ns. The stage boundary is unbalanced, and a later clock at stage 1 costs neither stage 2's
setup nor stage 1's hold.

Change
------

At the end of ``flow/erie_fce/clock.tcl``, after the bands, SRAMs, partitions and shift roots are matched, the 160
registers matching ``u_engine.u_mac_*.u_multiplier.partial_*`` are grouped by the leaf net that clocks them (29
groups). Each pass puts one ``sg13g2_buf_2`` ahead of every group that the least delay seen so far keeps within
0.1 ns past the top's latest core register, legalizes, measures every group, and takes a buffer out again where its
group then lies past that limit. The limit keeps ``clk_core`` skew (0.439 ns in release 1.2, limit 0.7 ns) and
``clk_scan`` skew (0.350 ns, limit 0.5 ns) inside their limits. The specification (Clock trees and timing budgets)
gets a paragraph on it. In a first try the buffers were asked for by pin names with the netlist's escapes doubled and
none was inserted; ``insert_buffer`` also appends a number to the name it is given, so the stage now takes the cell
that it returns, and stops with an error where a pin, an arrival or a buffer's delay is missing.

Clean run
---------

``SIGNOFF_ARGS=--record make signoff NUM_THREADS=8`` from a clean clone of 854d951 (both changes), from 19:16:

* ``make fce_channel`` (1,972 s): the partition's ``10_final.def`` and its three Liberty views are byte for byte those
  of antenna-guard2. ``signoff run signoff/fce_channel.toml --record``: SIGNOFF PASS, 29 checks, setup +0.077834 ns,
  hold +0.039735 ns, 60.352 mW, excepted endpoints 8,572 (the record written in the clone, not committed).
* ``make erie_fce``: the tree stage gave::

     clock tree: useful skew pass 0, 29 buffers tried ahead of stage-1 multiplier registers, 0.096 to 0.180 ns each, 3 taken out again past 5.073 ns
     clock tree: useful skew pass 1, 6 buffers tried ahead of stage-1 multiplier registers, 0.094 to 0.099 ns each, 1 taken out again past 5.073 ns
     clock tree: useful skew pass 2, 1 buffers tried ahead of stage-1 multiplier registers, 0.101 to 0.101 ns each, 1 taken out again past 5.073 ns
     clock tree: 160 stage-1 multiplier registers at 4.903..5.070 ns slow behind 31 buffers, the top's core registers at 4.711..5.070 ns (latest 4.973 ns before)

  (4.846 to 4.911 ns without the buffers, from the first try on the same tree.) Setup before the tree stage's repair
  went from -0.281 ns (TNS -2.653) in antenna-guard2 to -0.186 ns (TNS -2.240); after it, +0.044 ns against +0.041.
* Global route then failed::

     [ERROR GRT-0116] Global routing finished with congestion.
     violation type: Horizontal congestion
         srcs: net:ch2_out_valid net:net198 ... net:clk_ch2 net:net28036 ...
         comment: capacity:25 usage:26 overflow:1
         bbox = (1713.6000, 7.2000) - (1720.8000, 14.4000)

  one overflow on Metal5 after 20 and again after 60 iterations, in the 22.68 um channel between the die's south
  edge and ``u_ch2``. ``u_ch2``'s 67 channel ports stand at 0.96 um pitch from x = 1,729.8 to 1,793.2 um, each below
  the partition pin that it drives, and output port buffers (``output518`` to ``output529``) were legalized up to
  40 um west of them (x = 1,690 to 1,703 um), so their nets run along the channel. Antenna-guard2, with the same
  partition, the same placement up to the tree stage and the same 680 diodes at the partitions' pins, routed
  without overflow; the tree stage is the only input that differs, and the channel's placement was not compared
  between the two. The top's build stopped after 2,614 s, and the run ended with 6 of 14 steps passed.

Trial from global route
-----------------------

To see whether the two changes close the top, the clean run's build was copied and its global route run again with a
third route that leaves the congestion to the detailed router (``-allow_congestion``, a trial edit that is not
committed): one overflow left, setup -0.450 ns before repair and +0.029 ns after it; detailed route 813 s, no
marker, one antenna net; then the ECO::

   eco: before: setup -0.339 ns (TNS -0.698 ns), hold -0.007 ns fast and 0.067 ns slow, 125 slew, 2 capacitance and 0 fanout misses (1 more with the diodes; 15 slew misses against the library's limits)
   eco: round 1: setup -0.338 ns (TNS -0.692 ns), hold 0.039 ns fast ...
   eco: round 2: setup -0.003 ns (TNS -0.003 ns), hold 0.036 ns fast ...
   eco: round 3: setup 0.024 ns (TNS 0.000 ns), hold 0.036 ns fast ...
   eco: kept round 4 of 4
   DRC markers 0, antenna nets 0

The worst endpoint before the ECO is still a stage-1 register (``u_mac_i ... partial_sum[14]``, -0.339 ns, behind
one of the new buffers, ``clock_borrow_33``), but only six endpoints are below zero (antenna-guard2: 16 within 0.15 ns, TNS
-1.204 ns). The ECO closed the top at +0.024 ns setup and +0.036 ns hold (fast), with 14 transitions over the flow's
own 1.0 ns and none over the library's limits.

On that database (projects' scripts, 10_final of both levels):

* ``scripts/clock_report.tcl``: PASS; clk_core 4.907 to 5.453 ns, skew 0.546 ns slow (release 1.2: 0.439 ns),
  0.222 ns fast; clk_scan skew 0.361 ns slow, 0.225 ns fast; clk_bus 0.343 ns; clk_ch 0.200 ns.
* ``scripts/flat_timing.tcl``: PASS; func setup +0.024 ns slow (``partial_sum[14]``), hold +0.040 ns fast; shift hold
  +0.147 ns slow and +0.040 ns fast.

``signoff run signoff/erie_fce.toml -j 8`` on the trial's build (started 21:48): of its checks, 26 passed (among them
slack, clocks, electrical, antenna, routing, ir, gatesim, bench and crossings) and ``lvs`` stopped with an error,
because the partition had been signed off in the clean run's build folder, not in the trial's (``inside/fce_channel:
nothing shows that this macro is clean``). Its ``drc`` was still running at 23:36, when this record was written, and
the run had given no verdict; its ``record`` check compares against release 1.2's row and would fail on the new
figures. The trial is therefore not signed off.

The strict antenna deck (``signoff help closing``; 4 threads, 1,004 s) on the trial's top GDS finds the same one net
as in antenna-guard2: two gates at (686.29, 817.13) and (686.29, 818.93) um in the top's standard-cell area, at a
cumulative ratio of 200.6 on Metal3, within the 220 that may stand. Nothing inside the partitions is flagged.

Result
------

The two changes together close the top's timing once global route gets through, but the clean run stopped at a single
Metal5 overflow in the south edge channel by ``u_ch2``'s ports, so neither change is taken into the flow. Next: keep
the output port buffers of the channel ports inside their pins' span (for example a placement region per channel
port group over the edge channel, or the channel pins spread over a wider span of the partition's edge), judged at
global route on the clean run's build, then one clean ``make signoff`` with ``--record`` for both levels.
