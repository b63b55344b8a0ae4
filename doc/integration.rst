==============================
ERIE-FCE integration notes
==============================

ERIE-FCE is delivered as one hard block, ``erie_fce``, which contains four copies of the hard partition
``fce_channel`` (``u_ch0`` to ``u_ch3``). You place ``erie_fce`` in the chip, connect its clocks, reset, packet port,
channel ports and capture bus, and feed its supply pins on TopMetal2. Everything inside the block, the partitions
included, is routed and checked at the block level.

Both levels are routed to GDS (runs ch-eco1 and top-route1). The partition is signed off (ch-signoff3); the block
is not, and its open items are listed in the README and in ``signoff/pending``. The sizes below are from the routed
layouts, and the partition views that the top uses are written from the routed and extracted partition, one corner
a session.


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
     - the main clock, balanced inside the block to 6.0 ns insertion at most
   * - clk_ch0 to clk_ch3
     - each channel's converter interface
     - 10 to 40 MHz
     - may stop and restart at any time and at any rate in the range
   * - clk_bus
     - the capture-bus neighbour
     - 100 MHz
     - 2.7 ns insertion at most inside the block
   * - clk_scan
     - test pad
     - 25 MHz
     - shift mode only

The clocks are asynchronous to one another. None is divided or generated inside the block, and the block needs no phase
relation between them. For shift mode you hold ``test_mode`` and ``scan_en`` high and shift the four chains on
``clk_scan``. In func mode both are low and ``test_mode`` must not change.


Reset
=====

``rst_n`` is the chip reset, active low. You can assert it at any time, with or without running clocks. Inside the
block it asserts asynchronously and is released in each domain on that domain's own clock (two edges after ``rst_n``
rises). After the release the block clears its state SRAMs (256 core cycles) before it runs any job, and each channel
waits for its clock to be seen running. ``pkt_ready`` rises one core cycle after the release, and from then on you can
load coefficients, profiles and seeds and then start the channels with START packets. The effects of each reset and
of a clock stop are given in the interface document.


Hand-off views
==============

The Makefile builds every view from the repository into ``build/``. No view is committed. The record of the
stop-restart run (``+test=stop_restart``) in ``runs/`` goes with the views. The table lists the views that the block
is handed off with. The partition's LEF and its Liberty views at the three corners are written from its routed
and extracted database for the top's own flow.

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
     - one per corner, slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
   * - netlist
     - erie_fce, fce_channel
     - final Verilog after routing
   * - SPEF
     - erie_fce, fce_channel
     - one per corner, with maximum RC at slow and minimum RC at fast
   * - SDC
     - erie_fce, fce_channel
     - one per mode, func and shift

The SRAM models of the kit have a fast view at -55 C, not -40 C. The fast corner pairs them with the standard cells at
-40 C, which is the nearest corner that the kit gives.


Placement in the chip
=====================

The block is twice as wide as tall, 5,405.76 x 2,702.70 um (14.61 mm2) as routed. Each partition is 1,506.72 x
1,081.08 um (1.63 mm2). The partitions sit in two rows, 20 um apart within a row, with a spine of 495 um between the
rows. Their lower-left corners, in um from the block's lower-left corner, are these.

.. list-table::
   :header-rows: 1

   * - Instance
     - Position
     - Lower-left corner (um)
     - Orientation
     - Channel edge
   * - u_ch0
     - north row, west of centre
     - 1,186.08, 1,598.94
     - R0
     - north
   * - u_ch1
     - north row, east of centre
     - 2,712.96, 1,598.94
     - MY
     - north
   * - u_ch2
     - south row, west of centre
     - 1,186.08, 22.68
     - MX
     - south
   * - u_ch3
     - south row, east of centre
     - 2,712.96, 22.68
     - R180
     - south

The spine between the rows carries the noise lanes west of the centre, the engine under its three SRAMs east of the
centre along the spine's north side, and the capture corridor along its south side, from west to east. The regions west and east of the partition rows hold no logic.

.. list-table:: Pin sides of erie_fce
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Ports
   * - west
     - ``pkt_*``, ``clk_core``, ``clk_bus``, ``clk_scan``, ``clk_ch0`` to ``clk_ch3``, ``rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``, ``cap_in_data``, ``cap_in_valid``, all within the spine (1,104 to
       1,599 um from the south edge)
   * - east
     - ``cap_out_data``, ``cap_out_valid``, within the spine
   * - north
     - ``ch0_*`` over the channel pins of ``u_ch0`` and ``ch1_*`` over those of ``u_ch1``, each within 20 um of
       them
   * - south
     - ``ch2_*`` under ``u_ch2`` and ``ch3_*`` under ``u_ch3``, within a micron of the positions in the north row

Note that the channel clocks ``clk_ch0`` to ``clk_ch3`` enter on the west edge with the other clocks, not next to
their channels' sample ports. Inside the block each partition has its channel pins, ``clk_ch`` included, in the middle
of its channel edge, and its spine pins on the east quarter of the edge that faces the spine.

Place the block so that the packet source and the capture-bus input are to its west, the capture buffer memory to its
east, and the converters of channels 0 and 1 to its north and of 2 and 3 to its south. The capture bus uses its full
10 ns cycle to cross the block. The chip's paths to and from the ports must fit the budgets below.

.. list-table:: Port budgets the chip must meet
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay outside the block
   * - ``pkt_*``
     - clk_core
     - 3.2 ns
   * - ``chN_*``
     - clk_chN
     - 54 % of the period
   * - ``cap_in_*``
     - clk_bus
     - 4.5 ns
   * - ``cap_out_*``
     - clk_bus
     - 5.0 ns


Power
=====

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are horizontal straps on TopMetal2, which the chip
grid joins at its own TopMetal2 or above. Inside the block these straps join every partition's vertical TopMetal1
straps, which are the partition's supply pins, and the grids over the SRAMs. The block routes signals up to TopMetal1
and leaves TopMetal2 to power.

The block's share of the static IR-drop limit is 3 percent per rail, split as 1.5 percent in the top and 1.5 percent in
each partition, both measured from their own pins. The chip's own drop to the block's TopMetal2 pins is outside this
budget.


Not yet available
=================

The block's own sign-off has open items (README, ``signoff/pending``): its setup and hold, two capacitance pins, the
clock insertion and skew of ``clk_bus`` and ``clk_scan``, and the scan stitching after one reset synchronizer. The
hand-off SDC and the record of the stop-restart run for the block's views are not written yet. Until the block passes
sign-off at both levels, the README says that it is not signed off.
