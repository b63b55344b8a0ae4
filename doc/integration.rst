==============================
ERIE-FCE integration notes
==============================

ERIE-FCE is delivered as one hard block, ``erie_fce``, which contains four copies of the hard partition
``fce_channel`` (``u_ch0`` to ``u_ch3``). You place ``erie_fce`` in the chip, connect its clocks, reset, packet port,
channel ports and capture bus, and feed its supply pins. Everything inside the block, the partitions included, is
routed and checked at the block level.

The block that is released is release 1.6, built from RTL in a clean checkout (runs/release-1.6.rst). Against
release 1.3 every output sample uses one value of each channel register (release 1.4), a channel's converter side is
reset only on its own clock's edges, a clock stop's flag clears only once that reset is seen, and the partition's
outline grows to 1,515.36 x 1,084.86 um, which makes the block 5,194.56 x 2,596.86 um and moves every pin. The
outline, the partitions' and SRAMs' placement, the pins below, the reset timing and the port budgets' slacks were
read from release 1.6's routed databases. The other figures here, the flat timing, clock, power and model figures, were measured on release
1.2 or top-leaf2 unless their run says otherwise, and were not measured again, apart from those that release 1.6's
own record gives. Release 1.2's partition takes ``sg13g2_buf_8`` leaf buffers in the clock tree (util-leaf1), which
later releases keep. The flat runs merge the two levels' parasitics, stitched across the partitions' edges
(runs/clock-merge1.rst).

.. list-table:: Sources of the figures
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it gives here
   * - release-1.6
     - the routed top database, read with OpenROAD (outline, pins, the partitions' and SRAMs' placement), and both
       levels timed flat in func mode: recovery and removal at every reset pin, the core reset's release and the port
       budgets' slacks (``scripts/reset_timing.tcl``)
   * - release-1.2
     - the routed databases of both levels, read with OpenROAD (supply straps), and the sign-off of both levels (IR
       drop, workload power)
   * - top-leaf2
     - both levels timed flat on the same layout: clock insertion and skew from the block's pins
       (``scripts/clock_report.tcl``) and both modes at both corners (``scripts/flat_timing.tcl``)
   * - scan-final3
     - the scan chains traced on both routed databases of release 1.0 and shifted in simulation
       (``scripts/scan_shift.sh``)
   * - top-final4, ch-freeze1
     - the flat netlists after synthesis, which release 1.2 repeats by the sign-off's cell and register counts
   * - unit-area1
     - cells and area of each unit, from a synthesis of earlier RTL that keeps the hierarchy


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 32 15 35

   * - Clock
     - Source in the chip
     - Frequency
     - Notes
   * - clk_core
     - chip clock pad
     - 140 MHz
     - the main clock
   * - clk_ch0 to clk_ch3
     - each channel's converter interface
     - 10 to 40 MHz
     - may stop and restart at any time and at any rate in the range
   * - clk_bus
     - the capture-bus neighbour
     - 100 MHz
     - runs the capture retimer only
   * - clk_scan
     - test pad
     - 25 MHz
     - shift mode only

The clocks are asynchronous to one another. None is divided or generated inside the block, and the block needs no
phase relation between them. A running channel clock can change its period at an edge, within its range, without
stopping, and ``clk_scan`` can keep running in func mode. Neither affects the block. In func mode you hold
``test_mode`` and ``scan_en`` low, and ``test_mode`` must not change while any clock runs.

The table gives the insertion of each clock from the block's pin to the clock pins of its registers, with the 5
percent late derate, at both corners. Balance your own tree to these figures. The port budgets below count from the
mean register arrival, which lies between the two figures of a row.

.. list-table:: Clock insertion from the block's pins in ns, earliest to latest register (top-leaf2)
   :header-rows: 1
   :widths: 16 10 22 22 30

   * - Clock
     - Mode
     - Slow corner
     - Fast corner
     - Limit of the specification
   * - clk_core
     - func
     - 4.935 to 5.374 (SRAMs 5.114 to 5.298)
     - 2.112 to 2.315 (SRAMs 2.186 to 2.248)
     - 6.0 ns, skew 0.7 ns
   * - clk_ch0 to clk_ch3
     - func
     - 1.025 to 1.241
     - 0.429 to 0.527
     - 4.6 ns, skew 0.5 ns
   * - clk_bus
     - func
     - 1.125 to 1.475
     - 0.472 to 0.610
     - 2.7 ns, skew 0.5 ns
   * - clk_scan
     - shift
     - 5.976 to 6.326 (SRAMs 6.130 to 6.220)
     - 2.473 to 2.699 (SRAMs 2.549 to 2.632)
     - skew 0.5 ns

The SRAMs are the block's three and the partitions' sixteen. The skew of ``clk_core`` is 0.439 ns at the slow corner
and 0.203 ns at the fast corner, with the top's own registers latest (5.124 to 5.374 ns) and the partitions at 4.935
to 5.330 ns. Each channel clock spreads 0.203 ns at the slow corner and 0.094 ns at the fast corner, and ``clk_bus``
0.350 ns and 0.138 ns.

In shift mode ``clk_scan`` spreads 0.350 ns at the slow corner and 0.226 ns at the fast corner, within 0.5 ns. The
top's own registers arrive at 5.976 to 6.326 ns and the partitions' flops at 5.999 to 6.268 ns, each partition
within 0.03 ns of the others, because the block's ECO matches the partitions' ``clk_scan`` pins to the middle of the
top's registers on the extracted layout.


Reset
=====

``rst_n`` is the chip reset, active low. You can assert it at any time, with or without running clocks, and its edges
need no timing relation to any clock. Inside the block it asserts every flop asynchronously, and the constraints bound
its path to every synchronizer to 5 ns. Each domain releases it on its own clock through its own synchronizer.

.. list-table:: Reset release after ``rst_n`` rises
   :header-rows: 1
   :widths: 16 12 40 32

   * - Reset
     - Clock
     - Released
     - Seen at the ports
   * - rst_core_n
     - clk_core
     - at the second ``clk_core`` edge
     - ``pkt_ready`` rises one cycle later
   * - rst_bus_n
     - clk_bus
     - at the second ``clk_bus`` edge
     - ``cap_out_valid`` is 0 until then, and a word in the first cycle after is taken
   * - rst_ch_tog_n
     - clk_chN
     - at the second ``clk_chN`` edge, after which the stop detector's toggle runs
     - none
   * - rst_ch_n
     - clk_chN
     - two ``clk_chN`` edges after the channel's clock is first seen running
     - ``pkt_status[N]`` falls within six core cycles of the toggle's first flip (the third ``clk_chN`` edge), and
       ``chN_in_*`` samples are taken from this release on
   * - rst_dp_n
     - clk_core
     - one ``clk_core`` cycle after the channel's clock is first seen running
     - none
   * - rst_buf_n
     - clk_core
     - with ``rst_dp_n``
     - none

After the release the block clears its state SRAMs (256 core cycles) and reinitializes the channels before it runs
any job. From the rise of ``pkt_ready`` you can load coefficients, profiles and seeds and start the channels with
START packets. A channel whose clock is not running stays in reset with ``pkt_status[N]`` high. The effects of each
reset are given in the ERIE-FCE interface document (Resets, clock stops and gates).

Every asynchronous reset pin of both levels was timed flat in func mode at both corners on release 1.6
(``scripts/reset_timing.tcl``). Of the 22,164 reset pins, 22,150 have a recovery check, and the other 14 belong to the
lockup latches, whose reset is tied off. The 12 synchronizer stages that take ``rst_n`` have no removal check, because
the constraints cut the hold path from ``rst_n`` and bound it by the 5 ns maximum delay only. ``rst_ch_n`` is
``rst_ch_tog_n`` gated by ``ch_run``, the stop flag's synchronizer, so each of its pins has recovery and removal paths
from both registers. In release 1.6 every worst recovery path of those pins starts at ``rst_ch_tog_n``'s register and
every worst removal path at ``ch_run``, so their recovery checks are counted with ``rst_ch_tog_n``. Every timed pin
meets both checks.

.. list-table:: Recovery and removal, worst slack in ns (release-1.6)
   :header-rows: 1
   :widths: 16 18 8 14 14 14 14

   * - Reset
     - Level
     - Pins
     - Recovery, slow
     - Recovery, fast
     - Removal, slow
     - Removal, fast
   * - rst_core_n
     - top
     - 3,504
     - 0.056
     - 4.357
     - 0.987
     - 0.343
   * - rst_core_n
     - partitions
     - 1,284
     - 2.303
     - 5.166
     - 2.049
     - 0.753
   * - rst_bus_n
     - top
     - 258
     - 5.759
     - 8.205
     - 1.488
     - 0.519
   * - rst_ch_tog_n
     - partitions
     - 1,292 (12 for removal)
     - 18.335
     - 22.063
     - 1.178
     - 0.396
   * - rst_ch_n
     - partitions
     - 1,280
     - with rst_ch_tog_n
     - with rst_ch_tog_n
     - 1.340
     - 0.484
   * - rst_dp_n
     - partitions
     - 14,656
     - 2.723
     - 5.244
     - 0.956
     - 0.401
   * - rst_buf_n
     - partitions
     - 1,144
     - 3.228
     - 5.453
     - 1.212
     - 0.478
   * - rst_n (synchronizer stages)
     - both
     - 12
     - 1.679
     - 3.779
     - not timed
     - not timed

The core reset is synchronized once in the top and reaches every partition. At the slow corner its release leaves the
synchronizer 5.598 ns after the ``clk_core`` edge at the block's pin and reaches the farthest partition flop
(``u_ch0/los_q[47]``) 3.924 ns later, with 2.314 ns of recovery slack there (release-1.6). The least slack of the core
reset is inside the top, 0.056 ns at ``u_engine.u_mac_i.state_capture[12]``, at the end of a chain of placement
buffers from the synchronizer. Because the release and its capture ride the same balanced tree, a longer insertion
moves both together, and what the release must fit into one core period is its own path and the skew between the
synchronizer and the flops that it releases.


Clock stop and gate
===================

A channel clock can stop at any time. Within 25 core cycles of its last rising edge the channel is flagged stopped,
``pkt_status[N]`` rises, and its core datapath is held in reset. Its ``clk_chN`` logic keeps its state while the clock
stays stopped, so ``chN_out_valid`` and ``chN_out_data`` hold their last values. It is reset at the second rising edge
of the returning clock, up to two samples of the stopped run come out before that, and the samples offered before the
release are dropped without setting the overflow flag. The other channels run on undisturbed. When the clock returns, the channel leaves reset as after the chip reset, and
its first output follows its first accepted input within 64 ``clk_chN`` cycles (under 20 at 40 MHz).

A GATE packet stops the channel's core side with its state kept, and nothing at the ports shows the gate itself.
While gated, the input buffer fills to eight samples and then drops samples and sets the overflow flag
(``pkt_status[N+4]``), and the output drains on ``clk_chN`` and then stays idle. Up to three samples that had started
when the root gate closed stay in the stopped datapath and come out only after GATE(0), in order. After GATE(0) the
channel runs on from its kept state. The packets are given in the ERIE-FCE interface document (Packets).


Placement in the chip
=====================

The block is twice as wide as tall, 5,194.56 x 2,596.86 um (13.49 mm2, release-1.6). Each partition is 1,515.36 x
1,084.86 um (1.64 mm2). The partitions sit in two rows, 20.16 um apart within a row and 37.80 um from the north and
south edges, with a spine of 351.54 um between the rows (the specification's 350 um, rounded up to whole rows).

.. list-table:: Partition placement (release-1.6)
   :header-rows: 1

   * - Instance
     - Position
     - Lower-left corner (um)
     - Orientation
     - Channel edge
   * - u_ch0
     - north row, west of centre
     - 1,071.84, 1,474.20
     - R0
     - north
   * - u_ch1
     - north row, east of centre
     - 2,607.36, 1,474.20
     - MY
     - north
   * - u_ch2
     - south row, west of centre
     - 1,071.84, 37.80
     - MX
     - south
   * - u_ch3
     - south row, east of centre
     - 2,607.36, 37.80
     - R180
     - south

The bays west and east of the partition rows are 1,071.84 um wide. The west bays are open, and a placement region
(x below 1,055.84 um, the block's full height) keeps the noise lanes there, where they spread over the west end of
the spine and the bays above and below it. Both capture stages sit at the west end of the spine beside ``cap_in_*``
and ``clk_bus`` (x below 305 um in release 1.2), and the bus synchronizer is also at the west end. The engine's three SRAMs sit
along the spine's north side east of the centre (x = 3,046.56 to 4,876.64 um). The engine's registers spread along
the spine from x = 519 to 4,759 um in release 1.2, and most of them, the MAC lanes among them, lie west of the SRAMs. The capture
corridor, 40 um tall, runs along the spine's south side from the capture stages to the east edge. The east bays are
blocked and hold no logic.

The pins below were read from the block's routed database (the database of release 1.6, read with OpenROAD).
Positions are the pin centres in um from the block's lower-left corner.

.. list-table:: Signal pins of erie_fce by side and layer (release-1.6)
   :header-rows: 1
   :widths: 10 10 50 30

   * - Edge
     - Layer
     - Ports
     - Position
   * - west
     - Metal3
     - ``cap_in_data[127:0]``, ``cap_in_valid``, with ``scan_out[3:0]`` among them
     - y = 1,123.1 to 1,234.0 (``scan_out`` at 1,139.0 to 1,141.6)
   * - west
     - Metal3
     - ``clk_bus``
     - y = 1,270.9
   * - west
     - Metal3
     - ``pkt_data[31:0]``, ``pkt_valid``, ``pkt_ready``, ``pkt_status[7:0]``
     - y = 1,271.8 to 1,306.2
   * - west
     - Metal3
     - ``test_mode``, ``scan_en``, ``rst_n``, ``clk_scan``, ``clk_core``, ``scan_in[3:0]``
     - y = 1,467.5 to 1,474.2
   * - east
     - Metal3
     - ``cap_out_data[127:0]``, ``cap_out_valid``
     - y = 1,123.1 to 1,230.6
   * - north
     - Metal2
     - ``ch0_*`` and ``clk_ch0``
     - x = 1,797.6 to 1,861.0 (``clk_ch0`` at 1,810.1)
   * - north
     - Metal2
     - ``ch1_*`` and ``clk_ch1``
     - x = 3,333.6 to 3,397.0 (``clk_ch1`` at 3,384.5)
   * - south
     - Metal2
     - ``ch2_*`` and ``clk_ch2``
     - x = 1,797.6 to 1,861.0 (``clk_ch2`` at 1,810.1)
   * - south
     - Metal2
     - ``ch3_*`` and ``clk_ch3``
     - x = 3,333.6 to 3,397.0 (``clk_ch3`` at 3,384.5)

Each channel port, its clock included, is placed on Metal2 straight above or below the partition pin that it drives,
at the same x, so that the 37.80 um edge channel needs no horizontal wire. The west and east pins are within the spine,
which spans y = 1,122.66 to 1,474.20. Inside the block each partition has its channel pins, ``clk_ch`` included, on
Metal2 in the middle of its channel edge (x = 725.8 to 789.1 in the partition, ``clk_ch`` at 738.2), and its spine
pins on Metal2 on the east quarter of the edge that faces the spine (x = 1,136.6 to 1,234.6).

Place the block so that the packet source and the capture-bus input are to its west, the capture buffer memory to its
east, and the converters of channels 0 and 1 to its north and of 2 and 3 to its south. The second capture stage's
outputs have 4.7 ns to cross the full width of the block to ``cap_out_*``, the 10 ns cycle less the 5.0 ns output
budget and 0.3 ns of uncertainty.


Port budgets
============

The constraints assume the input and output delays below outside the block. Each is the maximum, counted from the
mean clock arrival at the block's registers, and the minimum is 0 ns. Your paths to and from the ports must fit them.
The slacks are the block's own side, timed flat with both levels' extracted parasitics.

.. list-table:: Port budgets and worst slack in ns (release-1.6)
   :header-rows: 1
   :widths: 26 12 12 12 12 12 14

   * - Ports
     - Clock
     - Budget
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - ``pkt_data``, ``pkt_valid`` in
     - clk_core
     - 3.2
     - 0.575
     - 2.459
     - 0.660
     - 0.199
   * - ``pkt_ready``, ``pkt_status`` out
     - clk_core
     - 3.2
     - 1.703
     - 2.922
     - 0.670
     - 0.274
   * - ``chN_in_data``, ``chN_in_valid`` in
     - clk_chN
     - 13.5 (54 %)
     - 5.611
     - 8.774
     - 1.137
     - 0.454
   * - ``chN_out_data``, ``chN_out_valid`` out
     - clk_chN
     - 13.5 (54 %)
     - 9.742
     - 10.385
     - 0.543
     - 0.193
   * - ``cap_in_data``, ``cap_in_valid`` in
     - clk_bus
     - 4.5
     - 3.617
     - 4.599
     - 0.731
     - 0.277
   * - ``cap_out_data``, ``cap_out_valid`` out
     - clk_bus
     - 5.0
     - 0.738
     - 3.088
     - 2.296
     - 0.876

A channel row gives the worst of the four channels. ``rst_n`` has no budget, ``test_mode`` and ``scan_en`` are
static, and ``scan_in`` and ``scan_out`` are timed in shift mode only, against a tester that drives and strobes within
10 ns of the ``clk_scan`` edge.

The capture bus output has the least setup margin, 0.738 ns of its 5.0 ns budget at the slow corner, because it
crosses the full width of the block. The packet input has 0.575 ns of setup at the slow corner and 0.199 ns of hold at
the fast corner, so the minimum delay of your packet source, counted as the budgets are, must not fall below 0 ns. The
partition's own boundary budgets, timed on the partition alone under its constraints in the same run
(``scripts/reset_timing.tcl``), are met with at least 0.102 ns of hold (spine inputs, fast corner) and 0.784 ns of
setup (spine inputs, slow corner).


Power
=====

The supply nets are ``VDD`` and ``VSS``. The block's main straps are horizontal on TopMetal2, 4.0 um wide, across
the full width of the block, at a pitch of 75.6 um per net. They join every partition's vertical TopMetal1 straps,
which are the partition's supply pins, and the grids over the SRAMs. The top's own vertical TopMetal1 straps, 2.2 um
wide at the same pitch, run the full height west and east of the partition rows and in the channel between the two
partitions of a row (one VSS strap at x = 2,511.14 um), across the spine, and in the 22.68 um margins at the north
and south edges. The block routes signals up to TopMetal1 only.

.. list-table:: Supply pins of erie_fce (release-1.2, unchanged from top-final1; release 1.3's straps follow its larger outline and were not read again)
   :header-rows: 1
   :widths: 10 14 16 60

   * - Net
     - Layer
     - Edges
     - Straps
   * - VSS
     - TopMetal2
     - west, east
     - 33, centred at y = 33.78 + k x 75.6 um
   * - VDD
     - TopMetal2
     - west, east
     - 33, centred at y = 71.58 + k x 75.6 um
   * - VSS
     - TopMetal1
     - north, south
     - 67, at x = 16.34 + k x 75.6 um (left edge)
   * - VDD
     - TopMetal1
     - north, south
     - 66, at x = 54.14 + k x 75.6 um (left edge)
   * - VSS, VDD
     - TopMetal2
     - none
     - 3 inside the edge margins over the partition rows, 4.0 um wide: VSS centred at y = 10.0 um and VDD at
       y = 18.0 um (x = 961.34 to 4,063.14 um), VSS at y = 2,502.0 um (x = 999.14 to 4,025.34 um)

TopMetal2 is the kit's top metal. Continue your TopMetal2 straps into the block's at the west and east edges, at the
same heights, or join the TopMetal1 strap ends at the north and south edges. A strap of yours that crosses the block
must lie exactly on one of its straps of the same net.

The static IR-drop limit of 3 percent per rail is shared by the levels, 1.5 percent (18 mV at 1.2 V) for the top from
its own pins and 1.5 percent for each partition from its TopMetal1 pins. Your own drop to the block's pins is outside
this budget.

.. list-table:: Static IR drop, worst of VDD and VSS
   :header-rows: 1

   * - Level
     - Drop
     - Share of the limit
     - Run
   * - erie_fce, own grid
     - 2.26 mV (0.19 %), VDD
     - 1.5 %
     - release-1.2
   * - fce_channel
     - 1.38 mV (0.11 %), VSS
     - 1.5 %
     - release-1.2

Both drops are estimates, because they rest on the typical corner's power (1.20 V, 25 C) from the workload run. The
block's VSS drop is 2.01 mV (0.17 %) in the same run. The top's grid analysis loads the grid with the top's own
cells and SRAMs and gives each partition instance no power, so the current that the four partitions draw through the
top's TopMetal2 straps is not in the block's figure.

On the workload at the typical corner the whole block draws 299.75 mW (release-1.2). Of this, 242.02 mW is the
power of its macros, which counts each partition at the 60.41 mW of the partition's own sign-off (241.6 mW for the
four) and adds the top's three SRAMs. The top's own cells draw the remaining 57.7 mW.


Scan
====

Each level has four chains, and the top concatenates every partition's chains with its own. The chains shift on
``clk_scan`` at 25 MHz with ``test_mode`` and ``scan_en`` held high. The clock muxes then put ``clk_scan`` on every
root, the root gates stay open and ``test_mode`` holds every reset off except ``rst_n``, which still clears the 20
scan flops of the reset synchronizers that take it. Hold ``rst_n`` high and the functional clocks still while you
shift.

.. list-table:: Scan chains (scan-final3, top-final4 on the partition of ch-freeze1)
   :header-rows: 1

   * - Chain
     - Ports
     - Flops
     - In each partition
     - In the top
     - Lockup latches
   * - 0
     - ``scan_in[0]`` to ``scan_out[0]``
     - 5,151
     - 1,052
     - 943
     - 3 in the top, 2 in each partition
   * - 1
     - ``scan_in[1]`` to ``scan_out[1]``
     - 5,105
     - 1,041
     - 941
     - 1 in the top
   * - 2
     - ``scan_in[2]`` to ``scan_out[2]``
     - 5,105
     - 1,041
     - 941
     - 1 in the top
   * - 3
     - ``scan_in[3]`` to ``scan_out[3]``
     - 5,141
     - 1,050
     - 941
     - 1 in the top

Each chain passes through ``u_ch0`` to ``u_ch3`` in that order. No chain is inverted, and a synchronizer's first
stage drives only its second stage, on both its data and its scan input. A full load takes 5,151 ``clk_scan`` cycles
(206 us at 25 MHz). In run scan-final3 the chains were traced on the routed databases of both levels
(``scripts/scan_shift.tcl``), and a pattern was shifted through all four chains of the netlists written from them
(``scripts/scan_shift.sh``, PASS). That simulation (Verilator) checks the order and length of every chain without
cell delays, so shift timing rests on the flat timing of top-leaf2, which meets hold in shift mode with 0.088 ns at
the slow corner and 0.031 ns at the fast corner.

The chains are stitched along the first placement, ahead of the clock tree. Release 1.2 changed the partition only
from its clock tree on, so the partition's chains are those of scan-final3. The chains were not traced again on the
top of release 1.2.


Area by unit
============

The flow synthesizes each level flat, so its netlist names no unit. The table below comes from run unit-area1, a
synthesis with the flow's steps and the slow corner's Liberty that keeps the hierarchy. It was made on the RTL of
top-signoff3 with ABC mapping at the full 7.142 ns period, and no script in the repository repeats it. The
partition's RTL and synthesis steps have not changed since, and its ABC target is still the period. The top's rows do
not describe the released top, because the noise lanes and the biquad engine have changed since (commits 1030c43,
20e1342 and e1bc2da, the last of them the rounding's range test in the MAC lanes), and the flow maps the top at a 5
ns ABC target. Read the top's rows as the split between its units, not as their size in the released block. Area is
standard-cell area, and the SRAMs are listed apart.

.. list-table:: Flat netlists after synthesis, as the flow counts them
   :header-rows: 1

   * - Level
     - Run
     - Cells
     - Buffers
     - Without buffers
     - Flops
     - Area with the SRAMs (um2)
   * - erie_fce
     - top-final4
     - 27,474
     - 2,268
     - 25,206
     - 3,766
     - 623,656
   * - fce_channel
     - ch-freeze1
     - 39,105
     - 8,699
     - 30,406
     - 4,184
     - 750,654

The cell counts include the SRAMs (three in the top, four in the partition), and the top's count includes its four
partition instances, whose area it leaves out. The sign-off of release 1.2 counts the same synthesized cells as that
of release 1.1 (27,467 in the top and 39,101 in the partition, by its own count) and the same 3,766 and 4,184
registers. The hierarchical totals below differ from the flat ones because a flat synthesis optimizes across the
units' boundaries.

.. list-table:: Cells and area by unit, hierarchical synthesis (unit-area1, RTL of top-signoff3)
   :header-rows: 1
   :widths: 14 28 12 12 10 12 12

   * - Level
     - Unit
     - Cells
     - Without buffers
     - Flops
     - Area (um2)
     - SRAMs
   * - erie_fce
     - packet receiver
     - 1,085
     - 986
     - 306
     - 22,867
     -
   * - erie_fce
     - noise lanes
     - 12,251
     - 11,044
     - 1,737
     - 186,937
     -
   * - erie_fce
     - biquad engine
     - 11,459
     - 10,828
     - 1,163
     - 152,831
     - three 256x48, 212,550 um2
   * - erie_fce
     - gain distributor
     - 842
     - 824
     - 163
     - 14,785
     -
   * - erie_fce
     - capture retimer
     - 258
     - 258
     - 258
     - 13,575
     -
   * - erie_fce
     - clocking
     - 10
     - 10
     - 4
     - 283
     -
   * - erie_fce
     - total
     - 25,905
     - 23,950
     - 3,631
     - 391,279
     - 212,550 um2
   * - fce_channel
     - channel clocking, stop detector, status
     - 92
     - 92
     - 27
     - 2,021
     -
   * - fce_channel
     - elastic buffers
     - 2,635
     - 2,427
     - 572
     - 47,808
     -
   * - fce_channel
     - gain interpolators and gain buffers
     - 9,252
     - 8,723
     - 1,845
     - 158,041
     -
   * - fce_channel
     - delay line
     - 1,691
     - 1,634
     - 379
     - 31,733
     - four 256x32, 197,954 um2
   * - fce_channel
     - Farrow and tap
     - 21,095
     - 19,733
     - 1,016
     - 232,300
     -
   * - fce_channel
     - configuration
     - 951
     - 887
     - 291
     - 20,593
     -
   * - fce_channel
     - sample sequencer and port
     - 194
     - 189
     - 51
     - 4,195
     -
   * - fce_channel
     - partition level
     - 33
     - 29
     - 3
     - 399
     -
   * - fce_channel
     - total, each of four
     - 35,943
     - 33,714
     - 4,184
     - 497,091
     - 197,954 um2

The noise lanes in the top, and the Farrow filter with its tap multipliers in the partition, hold about half of
their level's standard-cell area in unit-area1.


Hand-off views
==============

``make views`` writes the views of both levels from each level's final routed database into
``build/<level>/handoff/``, with a manifest that gives each file's size and SHA-256. No view is committed. Before the
manifest is written, every view is read back: the LEF's pins are compared with the database shape by shape, the
netlist with the flow's, the Liberty models' delays must fall from the slow to the typical to the fast corner, each
clock's least tree path must be no longer than its longest, and
OpenSTA on the hand-off files alone must give the slacks of the session that wrote them. The record of the
stop-restart run (``+test=stop_restart``) in ``runs/`` goes with the views. The partition's LEF and its Liberty views
at the three corners are also written from its routed and extracted database for the top's own flow.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - View
     - Levels
     - Notes
   * - GDS
     - erie_fce, fce_channel
     - the top's GDS contains the partitions
   * - LEF
     - erie_fce, fce_channel
     - abstract with pins, supply pins and obstructions
   * - Liberty
     - erie_fce, fce_channel
     - one per corner, slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C), without OCV derates
   * - netlist
     - erie_fce, fce_channel
     - final Verilog after routing, with and without supply pins
   * - SPEF
     - erie_fce, fce_channel
     - one per corner, with maximum RC at slow and minimum RC at fast
   * - SDC
     - erie_fce, fce_channel
     - one per mode, func and shift, written by the timer from the level's constraints with propagated clocks and the
       port budgets counted from the built clock trees

The SRAM models of the kit have a fast view at -55 C, not -40 C. The fast corner pairs them with the standard cells at
-40 C, which is the nearest corner that the kit gives.

The block's Liberty model is written by OpenSTA's ``write_timing_model``, which leaves out the constraints' 5 percent
derates and gives each output one delay for early and late paths, so the model carries no OCV margin. Against flat
timing of both levels at 15 of the block's ports (``flow/handoff_flat.tcl``), the model read up to 0.453 ns
optimistic, at the hold check of ``ch0_out_data[31]`` at the slow corner. This was measured on the views written from
the databases of top-signoff3 and ch-signoff3. On the views of release 1.2 (``make views`` at commit 4bda2f2 on the
release build, runs/release-1.2.rst) the same comparison read the model up to 0.350 ns optimistic, at the hold check
of ``pkt_ready`` at the slow corner, and at most 0.007 ns pessimistic (``ch0_out_data[31]`` setup, slow); the
packet ports are the furthest off (0.26 to 0.35 ns at slow, 0.11 to 0.14 ns at fast), the capture ports 0.04 to
0.25 ns. Derates that an integrator would give the model cell itself do not cover it: with ``set_timing_derate
-early 0.95 -late 1.05`` on the model's cell delays (a copy of ``flow/handoff_flat.tcl`` run on the same views), the
model still read up to 0.347 ns optimistic (``pkt_valid`` setup, slow), and with its timing checks derated as well
up to 0.477 ns (``pkt_data[0]`` hold, slow), because the setup and hold arcs at the inputs fold the late data path and
the early clock path into one value. It is an open item of the views. Until it is closed, time your paths to and
from the block's ports with the block's netlists and SPEF of both levels, not with the model.

Each clock port's ``min_clock_tree_path`` and ``max_clock_tree_path`` in the block's model is the clock's least and
greatest latency to its sinks as OpenSTA's ``report_clock_latency -include_internal_latency`` gives it, with the
partitions' own trees counted and without the derates, rise and fall (``flow/handoff_liberty.tcl``).
``write_timing_model`` alone picks the same sinks but writes a partition sink's pin arrival without the partition's
tree: on the release 1.2 build its top model gave ``clk_ch0`` 0.0006 ns for 0.80 to 1.08 ns at the slow corner,
``clk_core`` a falling maximum of 2.05 ns for 5.22 ns, and ``clk_scan`` at the typical corner a maximum of 1.71 ns
under its minimum of 3.47 ns, which failed the views check. Where the writer picked a flop, the two agree to five
digits, as they do for all 12 values of the partition's model.


Not checked
===========

These are open or were not checked, and you should not rely on the block for them:

* OCV in the block's Liberty model. The model leaves out the 5 percent derates and read up to 0.350 ns optimistic
  against flat timing on the views of release 1.2 (0.453 ns on top-signoff3's; see Hand-off views).
* Crosstalk. Timing reads the extracted coupling capacitance as capacitance to ground, so it includes no glitch
  noise and no delay change from switching neighbours.
* Electromigration. The grid analysis writes each supply resistor's current, but no current-density limit is judged,
  and signal wires are not checked at all.
* Metal and active fill. No fill is inserted, and the kit's density check (``run_drc.py --density_only``) fails on
  the partition's GDS of release 1.2: Metal1 26.1 percent, Metal2 11.4, Metal3 14.8, Metal4 7.8 and Metal5 5.0
  against a 35 percent minimum, Activ 34.1 against 35, and TopMetal1 5.8 and TopMetal2 0 against 25. You must fill
  the block, and its timing does not include the fill's capacitance.
* Antennas under a stricter rule. The kit's antenna deck, made stricter so that a diode joined only through a higher
  metal does not count, finds two nets over the ratio of 200 in release 1.2. The input gates of ``u_ch2``'s
  ``cfg_addr[4]`` inside the partition reach a cumulative ratio of 269.5 on Metal2, from the top's wire; the net's diode
  (``partition_diode_343``) is not in the Metal2 wiring joined to the gates; an input of the SRAM ``u_engine.u_coef.u_macro``
  reaches 204.0. The partition's own GDS has no marker under that deck.
* Power and IR drop at the slow or fast corner. Both rest on the typical corner only and are estimates, and the
  block's sign-off counts each partition at the 60.41 mW of the partition's own workload run.
* The block's IR drop with the partitions' current. The top's grid analysis gives the partition instances no power
  (release-1.2), so its 0.19 percent leaves out the current that the partitions draw through the top's straps, and
  the drop of the top and a partition together was not analyzed.
* The typical corner in flat timing. Setup, hold, recovery, removal and the port budgets were timed flat at the slow
  and fast corners only. The sign-off of release 1.2 times the typical corner with the partitions' Liberty views
  (setup +1.689 ns, hold +0.047 ns).
* Reset timing in shift mode. Run top-leaf2 covers func mode, and in shift mode every reset but ``rst_n`` is held
  off and ``rst_n`` is held high. The ports' tester budget in shift mode is timed by the flat timing of top-leaf2
  only.
* The top's own side of the partition's boundary budgets. The partition was timed against its budgets alone, and the
  paths across its pins were timed whole in the flat runs.
* The pin and strap figures above were read from the routed database, not from the LEF that ``make views`` writes
  (its own check passed at both levels in release 1.1).

