==============================================================
top-route1 to top-signoff2: the top routed to GDS and signed
==============================================================

Floorplan
---------

The top's first global routes (top-grt, top-spine500) overflowed. Reading where the nets go decided the fix, not
the router's settings. Two throwaway OpenROAD scripts, not kept in the repository, read the placed databases: one
counted the nets whose pins span each vertical cut of the die, the other found each unit's cells from its named
registers and their fan-in cones. On the first placement they showed:

- the engine's multiply-accumulate lanes at x = 3,500 to 4,500 um, 2 mm east of their three SRAMs, and the noise
  lanes' 15,000 cells (255,000 um2, half of the top's logic) spread over 2.75 mm under the SRAMs;
- about 1,500 nets across the spine's middle against about 1,280 horizontal tracks (Metal3 and Metal5) of a 350 um
  spine, less where the SRAMs stand.

Placement regions for the engine and the noise lanes failed twice (top-region1, top-region2: the placer counts every
blockage into every region, and scattered a region's cells over it). Moving the SRAM row east of the north-east
partition's spine pins put the engine under its SRAMs and the noise lanes in the western half (top-place3), but the
noise lanes' leap matrices still put 1,311 nets across the middle of their strip. The spine is therefore 500 um tall
(die 5,405.76 x 2,702.70 um), and Metal3 holds back 0.25 of its capacity instead of 0.35.

Route
-----

``make erie_fce`` (8 threads, commits 7ff46fe to f8de517), against the partition of ch-eco1:

=====================  ==========  ==========================================================================
stage                  time        result
=====================  ==========  ==========================================================================
global_place           446 s       setup -0.684 ns before the tree
cts                    487 s       setup -0.669 ns, hold +0.037 ns; clk_bus east stage 3.31 ns (estimate)
global_route           397 s       no overflow after 17 extra iterations (Metal3 12.7, Metal5 5.8 percent);
                                   the incremental route after repair left congestion and a full route
                                   cleared it; setup -0.626 ns; 668 diodes at the partitions' pins
detail_route           1,366 s     0 markers, 0 antenna nets after one repair round (27 nets)
eco                    675 s       extracted: setup -0.865 ns, hold -0.124 ns, 19 electrical misses before;
                                   setup -1.378 ns, hold -0.021 ns, 2 electrical misses after
final                  98 s        33,758 cells, 553,243 um2 of cells, utilization 50.0 percent of the spine
=====================  ==========  ==========================================================================

The ECO's setup repair made the top slower: the nets it rerouted came out longer than the wires it had estimated,
and weak buffers it put in for fanout drove long wires (``fanout18058``, a buf_1, drove 0.243 pF). Two further
trials on a copy of the build (top-eco2: rounds judged on new extraction, the best kept; weakest buffers barred;
setup repair left out) made setup worse still (-1.459 and -2.818 ns after their first round) and were not kept.
The top keeps the first ECO's result.

Sign-off findings that changed the flow
---------------------------------------

- LVS at the top (top-signoff1) found every mirrored partition off its place in the GDS. KLayout reads a relative
  LEF path from the DEF's folder and skipped the partition's abstract without an error, so the partition cell had no
  size and was mirrored about its corner. The stream now gives absolute paths and fails on a missing LEF.
- Gate-level simulation from a random power-up state (seed 2) fired two of the partition's RTL assertions before
  the first reset edge; they are now disabled in reset, which left both netlists byte-identical. The final netlist's
  run still fires ``out_room_check`` before the partition's internal reset has been clocked (listed in
  ``signoff/pending``).
- Crossings: the top's scan stitching follows ``u_clocking.u_sync_bus.stage1`` with a lockup latch, so the reset
  synchronizer's first stage feeds a second cell (listed in ``signoff/pending``).

Full sign-off (top-signoff3)
----------------------------

``signoff run signoff/erie_fce.toml`` (12 jobs) on the re-streamed top, after the partition's own run on the same
GDS and RTL (ch-signoff3) had passed. LVS of the whole block, with the partitions' GDS, passes (11 of 11 items), as do
equiv, rtl, structure, grid, ir, power, parasitics, corners, clocks, sdc, constrained, exceptions, routing, antenna,
macros, bench, coverage and mutants. Open, with their figures in ``signoff/pending``: slack (setup -1.378 ns, hold
-0.021 ns), electrical (two pins over 300 fF), crossings (the lockup latch after the clk_bus reset synchronizer's
first stage) and gatesim (the final netlist from random start seed 2). DRC passes in 4,321 s (0 violations), with
the partitions taken from their own run. One of the kit's extra decks marked a Metal4 shape under the minimum area
(M4.d, 0.114 um2) inside ``u_ch1``, 2.4 um from its spine edge; the check leaves it to the partition's run, which is
clean, and it was not looked into further. Verdict::

   SIGNOFF OPEN erie_fce (not signed off): 26 passed; open: gatesim, crossings, slack, electrical, record

Figures: static IR drop 0.25 percent (2.97 mV), workload power 320.0 mW, 144,055 cells at both levels, wire length
3.62 m, mean clock latency 4.35 ns.
