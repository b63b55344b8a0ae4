Partition global route (ch-grt1)
================================

The routed layers are Metal2 to Metal5, with 0.65 of Metal2's and 0.5 of Metal3's capacity held back for the cell
pins and 0.15 above. The partition routed globally in 13 s with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          124622         59463           47.71%             0 /  0 /  0
   Metal3          220044        103394           46.99%             0 /  0 /  0
   Metal4          309074         19978            6.46%             0 /  0 /  0
   Metal5          372900         32383            8.68%             0 /  0 /  0
   timing at global_route_unrepaired: setup -0.453 ns (TNS -10.175) slow, hold -0.021 ns (TNS -0.133) fast
   timing at global_route: setup -0.062 ns (TNS -0.213) slow, hold 0.038 ns (TNS 0.000) fast

The routed wires cost 0.45 ns against placement's estimate, in the Farrow and CIC paths. One round of repair at
global route (36 buffers, 33 cells sized up, 21 hold buffers) brought setup to -0.062 ns. Since setup reads worse at
global route than once extracted, detailed routing was started on this result. Antenna repair found no violation.
The stage ran straight on the database of ch-cts5, with the constraints that raised the bound behind the lockup
latches, so the make stamps of the earlier stages were not renewed by this run.

=================  ===========  ===========
figure             cts          global_route
=================  ===========  ===========
setup WNS, slow    -2.295 ns    -0.062 ns
setup TNS, slow    -2.295 ns    -0.213 ns
hold WNS, fast     0.020 ns     0.038 ns
overflow           (none)       0
cell area          599,837 um2  600,933 um2
=================  ===========  ===========
