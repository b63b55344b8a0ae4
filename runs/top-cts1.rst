First top clock trees (top-cts1)
================================

The top was placed again on the routed partition's views, with the converter clocks' ports moved to their channel
edges, and its trees were built: the clk_core and clk_scan port trunks to the partitions' pins and the core mux at
their centre, the register tree under the core mux, and the clk_bus trunk of nine ``sg13g2_buf_16`` at a 600 um
pitch from the bus mux at the west stage to a tap at the east stage. Arrivals after the tree, before matching, at
the slow corner::

   core registers   clk_core  slow  3375  4.185  4.420  mean 4.260
   core SRAMs       clk_core  slow     3  2.971  2.996  mean 2.984
   bus west         clk_bus   slow   129  1.221  1.254  mean 1.236
   bus east         clk_bus   slow   132  3.029  3.131  mean 3.119
   clock tree: 2.837 ns of clk_core and 3.044 ns of clk_scan insertion inside the partition
   clock tree: 3 sg13g2_buf_2 of 0.094 ns ahead of u_clocking.u_mux_core.u_cell/A0
   clock tree: 3 sg13g2_dlygate4sd3_1 of 0.661 ns ahead of clk_bus_west_tap/A

The core registers were matched to the partitions' registers (pin arrival plus the view's insertion) and the west
capture stage to the east one. The tree builder clocks the SRAMs from a macro branch of their own, which it does not
balance to the registers, so the SRAMs arrived 1.28 ns ahead of the core registers. The run was stopped and the SRAM
branch is now matched to the core registers as well.

The constraints also warned ``'place19738/A' is not a valid endpoint``: placement had buffered a lockup latch's
output, so the bound behind the latches named a buffer pin. The scan data pins behind a lockup latch are now found
through its fan-out to the endpoints, and the top was placed again.

The east stage arrives at 3.12 ns on the flow's estimate of clock wire (2.49 ohm/um), above the 2.7 ns limit for
clk_bus, and the trunk of nine buffers takes 1.9 ns of it.
