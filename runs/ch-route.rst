Partition routing and hand-off views (ch-drt2, ch-final1)
=========================================================

Detailed routing ran on the global route of ch-grt1. The first attempt (ch-drt1) stopped at once on
``[ERROR DRT-0509] -bottom_routing_layer is deprecated``, and the layers are now set with ``set_routing_layers``.
The router then converged in 637 s with one antenna round::

   [INFO ANT-0002] Found 4 net violations.
       Completing 100% with 79 violations.
       Completing 100% with 9 violations.
       Completing 100% with 3 violations.
       Completing 100% with 0 violations.
   detailed route: 0 markers, 0 nets over the antenna ratio
   timing at detail_route: setup -0.084 ns (TNS -0.155) slow, hold -0.176 ns (TNS -3.514) fast

The final stage placed fill cells only, wrote the database, DEF and netlist, streamed the GDS with the SRAM's own
layout (290 pin shapes copied to drawn metal) and extracted the parasitics, with sign-off's capacitance spread
(1.12 at slow, 0.88 at fast)::

   timing at final: setup -0.085 ns (TNS -0.172) slow, hold -0.044 ns (TNS -0.323) fast

Setup misses on three endpoints of the CIC (``rate_l1[0]`` to ``u_cic.d_u[16]/D``, 25 cells) and the tap sum. Hold
misses on 40 endpoints, mostly the banks' data inputs, whose hold time (0.29 ns) grows with the input slew after the
antenna diodes, and the removal of ``rst_core_n`` at the stop detector in shift. Both need an ECO round on the routed
database (hold cells at the bank inputs, one sizing pass on the CIC path), which was left until the top was routed.

The views were then written from the routed database, one corner a session, from the ``views`` mode of the
constraints and the corner's extracted parasitics. The slow view gives the clock insertion that the top's tree
balances against: 2.60 to 3.07 ns at ``clk_core`` and 0.93 ns upwards at ``clk_ch``. Reading the extracted
parasitics warns ``STA-1652`` on internal nodes of the port nets ``ch_out_data`` and ``sts_consume``, whose names
carry an index, so those nets are timed without their full wire network.

=================  ============  ============  ============
figure             global_route  detail_route  final
=================  ============  ============  ============
setup WNS, slow    -0.062 ns     -0.084 ns     -0.085 ns
setup TNS, slow    -0.213 ns     -0.155 ns     -0.172 ns
hold WNS, fast     0.038 ns      -0.176 ns     -0.044 ns
router markers     (none)        0             0
cells, no fill     34,639        34,652        34,652
cell area          600,933 um2   601,004 um2   601,004 um2
utilization        49.9 %        49.9 %        49.9 %
=================  ============  ============  ============

Timing at detail_route is on global-route estimates, at final on extracted parasitics.
