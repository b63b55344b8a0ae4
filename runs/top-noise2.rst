Top placement after the noise lane fix (top-noise2)
===================================================

The top was placed again from synthesis with the corrected noise lanes (``make erie_fce-detail_place``). Before the
fix one noise path missed setup by 1.69 ns at placement. Global placement and its repair now close setup at the slow
corner::

   timing at global_place_unrepaired: setup -0.134 ns (TNS -1.349) slow, hold -0.245 ns (TNS -5.196) fast
   timing at global_place: setup 0.006 ns (TNS 0.000) slow, hold -0.245 ns (TNS -5.196) fast

The worst path is now the engine's accumulator (``u_engine.phase[1]`` to ``u_engine.u_mac_q.accumulator[43]/D``,
29 cells), which has no margin for the clock tree and routing. Hold is left to the repair after the tree.

The stage then stopped before writing its database (``invalid command name "bal_place"``), because the placement
script was edited while the run read it. The figures above are the stage's own report and stand, and the top was
placed again in the next full build.

======================  ==========  ==========
figure                  before      after
======================  ==========  ==========
setup WNS, slow         -1.690 ns   0.006 ns
setup TNS, slow         -10.628 ns  0.000 ns
hold WNS, fast          -0.245 ns   -0.245 ns
cells                   33,300      32,110
cell area               528,368 um2 525,347 um2
======================  ==========  ==========
