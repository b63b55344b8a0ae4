Top with a taller spine (top-spine500)
======================================

To test whether the spine's height causes the overflow of top-grt, the top was built again from synthesis with a
500 um spine (die 5,390 x 2,695 um, utilization 50.1 percent after the tree). Global route still ran its extra
iterations (``Start extra iteration 6/20``) and was stopped, so the height alone is not the cause, and the spine is
back at 350 um. The next step is the congestion report of this run's kind (two iterations, congestion allowed) read
against the partitions' pin rows and the 20 um gaps, before the floorplan is changed again.

The tree stage of this run showed a fault of the flow's delay matching::

   clock tree: 1.050 ns asked ahead of clkbuf_0_clk_core_root/A, 1.992 ns added
   clock tree: 11 sg13g2_buf_2 of 0.026 ns ahead of clk_bus_west_tap/A
   clock tree: 2.214 ns asked ahead of clk_bus_west_tap/A, 2.682 ns added
   timing at cts: setup -0.804 ns (TNS -56.903) slow, hold -0.020 ns (TNS -0.061) fast

The first cell of a kind was measured and the rest counted from it, but each new cell also unloads the cell before
it, so the first one's delay misleads (a clock buffer measured 0.026 ns and added about 0.09 ns). The SRAMs came out
1.1 ns behind the core registers, and their read paths missed by up to 0.804 ns. The matching now inserts one cell
at a time and measures after each. That version has not run yet.
