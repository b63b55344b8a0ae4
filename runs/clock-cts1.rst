Clock report across both levels at the top's tree (clock-cts1)
==============================================================

``scripts/clock_report.tcl`` was run with ``STAGE=7_cts PARTITION_STAGE=10_final``: the top at its tree database,
with parasitics estimated from placement, and the routed partition with its extracted parasitics. It fails five
limits::

   mode   corner clock      flops   earliest     latest       skew  limits
   func   slow  clk_core   18815      2.331      3.518      1.187 6.0/0.7   top 2.331..2.343, u_ch0 2.541..3.261,
                                                                           u_ch3 3.020..3.518
   func   fast  clk_core   18815      1.016      1.573      0.557 6.0/0.7
   func   slow  clk_ch0       326      0.876      1.002      0.126 4.6/0.5   (clk_ch1, clk_ch2 alike)
   func   slow  clk_ch3       326      0.980      1.237      0.257 4.6/0.5
   func   slow  clk_bus       261      1.225      2.611      1.386 2.7/0.5
   func   fast  clk_bus       261      0.533      1.129      0.596 2.7/0.5
   shift  slow  clk_scan    20380      1.855      3.949      2.094 none/0.5
   shift  fast  clk_scan    20380      0.811      1.763      0.952 none/0.5
   clock report: FAIL, 5 limits missed or figures missing (erie_fce 7_cts, fce_channel 10_final)

These figures disagree with the flow's own measurement on the same database. For the same top register
(``u_engine.busy_gp[0]``) the flow session gives 4.535 ns at the slow corner, and the flat session of the report
2.334 ns. Expanded, the flow session shows 0.565 ns at ``clk_core (in)``, 0.526 ns through the core mux and 0.15 to
0.19 ns a leaf buffer, where the flat session shows 0.022, 0.199 and 0.118 ns. The flat session also warns 8,339
times ``Warning 1652 ... pin clk_bus_trunk_7:0 not found`` and ``pin ch_out_data[24]:28 not found``: a SPEF node
``NAME:N`` of a net whose name is also an instance's name (the flow's trunk buffers and their nets, and the
registers that synthesis names after the output bits they drive) is read as an instance pin and dropped, so those
nets lose their wire. The two measurements are not reconciled yet, so neither the tree's matching nor this report
is taken as final. Only the channel clocks meet their limits in both.

What is open: nets and instances of the same name (the trunk's nets get a suffix of their own at the next tree run;
the output registers' names come from synthesis), the report on the routed top, and the matching checked against
it.
