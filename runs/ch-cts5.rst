Partition clock trees (ch-cts5)
===============================

``make fce_channel-cts`` placed the partition again and built its trees in 166 s. The core mux and the root gate
were moved to the centre of the gated sinks, the channel mux to the centre of its sinks by the channel edge, and
the tree builder clustered every branch in eights. The ungated branch came out 0.2 ns behind the gated one, so it
needed no delay. In shift the channel registers were 1.70 ns ahead of the core registers, and three delay cells were
put ahead of the channel mux's scan input::

   clock tree: 3 sg13g2_dlygate4sd3_1 of 0.574 ns ahead of u_clocking.u_mux_ch.u_cell/A1
   clock tree: 1.702 ns asked ahead of u_clocking.u_mux_ch.u_cell/A1, 1.698 ns added
   timing at cts_unrepaired: setup -2.244 ns (TNS -2.476) slow, hold -0.254 ns (TNS -22.647) fast
   timing at cts: setup -2.295 ns (TNS -2.295) slow, hold 0.020 ns (TNS 0.000) fast

Arrivals at the register clock pins after repair, in ns from the partition's pins, placement parasitics:

=============  =========  ======  ========  ======  ======  ======
branch         clock      sinks   earliest  latest  mean    spread
=============  =========  ======  ========  ======  ======  ======
core ungated   clk_core   313     3.259     3.460   3.391   0.201
core gated     clk_core   3,547   3.050     3.259   3.175   0.210
core banks     clk_core   4       3.241     3.243   3.242   0.002
channel        clk_ch     326     1.161     1.579   1.313   0.418
shift core     clk_scan   3,860   3.286     3.696   3.429   0.410
shift channel  clk_scan   326     3.350     3.769   3.502   0.418
=============  =========  ======  ========  ======  ======  ======

The one setup miss is the scan data pin behind the clk_ch lockup latch (``scan_lockup_1`` to
``u_cic.a_gain[0]/SCD``), which the latch launches at its opening edge, half a clk_ch period after the flop before
it. A 10 ns bound cannot hold such a path. The pins behind a lockup latch now take one converter period (25 ns), and
the latches' data pins keep 10 ns. The tree uses 951 ``sg13g2_buf_16``, which took the cell area from 552,349 to
599,837 um2 and the utilization from 46.9 to 49.9 percent.

===============  ============  ==========
figure           detail_place  cts
===============  ============  ==========
setup WNS, slow  0.011 ns      -2.295 ns
hold WNS, fast   -0.164 ns     0.020 ns
cells            33,312        34,531
utilization      46.9 %        49.9 %
===============  ============  ==========
