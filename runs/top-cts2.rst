Top clock trees (top-cts2)
==========================

The second run of the top's tree stage finished in 330 s. The tree builder left the two capture stages' roots with 32
leaf buffers each, because the stages are smaller than one of its wire segments. Eight buffers now split those nets
to eight loads, as the kit's fanout limit asks. The matching then ran on the built tree, at the slow corner::

   clock tree: 8 buffers split nets of more than 8 loads
   clock tree: 2.837 ns of clk_core and 3.044 ns of clk_scan insertion inside the partition
   clock tree: 0.265 ns asked ahead of u_clocking.u_mux_core.u_cell/A0, 0.282 ns added
   clock tree: 1.276 ns asked ahead of clkbuf_0_clk_core_root/A, 1.221 ns added
   clock tree: 1.908 ns asked ahead of clk_bus_west_tap/A, 1.787 ns added
   clock tree: 0.698 ns asked ahead of u_clocking.u_mux_core.u_cell/A1, 0.671 ns added
   clock tree: shift bus -0.185 ns early at u_clocking.u_mux_bus.u_cell/A1
   timing at cts_unrepaired: setup -0.204 ns (TNS -7.671) slow, hold -0.369 ns (TNS -93.907) fast
   timing at cts: setup 0.041 ns (TNS 0.000) slow, hold 0.034 ns (TNS 0.000) fast

Arrivals after repair, placement parasitics, in ns from the top's ports:

==============  ========  =====  ======  ========  ======  ======  ======
branch          clock     sinks  corner  earliest  latest  mean    spread
==============  ========  =====  ======  ========  ======  ======  ======
core registers  clk_core  3,375  slow    4.472     4.702   4.537   0.230
core SRAMs      clk_core  3      slow    4.510     4.534   4.521   0.024
bus west        clk_bus   129    slow    2.986     3.010   2.994   0.024
bus east        clk_bus   132    slow    2.975     3.051   3.022   0.076
bus west        clk_bus   129    fast    1.263     1.288   1.273   0.025
bus east        clk_bus   132    fast    1.683     1.775   1.709   0.092
shift core      clk_scan  3,375  slow    4.602     4.831   4.667   0.230
shift bus       clk_scan  261    slow    4.838     4.914   4.870   0.076
==============  ========  =====  ======  ========  ======  ======  ======

The partitions' registers sit at their pin arrival plus the view's insertion, 4.54 ns on the same estimate, so the
core registers and the SRAMs now meet them. The west stage's delay is made of delay cells, which scale less than the
trunk's buffers between corners: the stages agree at slow and are 0.44 ns apart at fast, where the spread of clk_bus
is 0.51 ns against the 0.5 ns limit. Matching with chains of clock buffers would track the trunk. The east stage
arrives at 3.05 ns against the 2.7 ns insertion limit on the flow's clock wire estimate. 774 hold buffers mended the
boundary paths that the balanced tree left short.

The first global route on this tree stopped after 17 s on ``invalid command name "pin_centre"``, a helper of the
tree stage that the antenna step had used; the step now takes the pin's box itself.
