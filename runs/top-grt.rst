Top global route (top-grt1, top-grt2, top-grt-diag)
===================================================

The top's global route did not clear its overflow. The first run put 603 antenna diodes beside the partitions' pins
and then spent 20 to 90 s on each congestion iteration; it was stopped after 11 of 50. The second held back less
capacity (0.5 on Metal2, 0.35 on Metal3, 0.1 above) and was stopped after 12 of 20 for the same reason. A third run
on the tree database, with two iterations and the congestion allowed, gave the picture::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          805163         91972           11.42%             1 /  5 / 5847
   Metal3         1311188        276726           21.10%            12 /  1 / 50194
   Metal4         1482764         81409            5.49%             1 /  7 / 4220
   Metal5         1811517        288677           15.94%            12 /  1 / 23926
   TopMetal1       238602          9832            4.12%             1 /  3 / 1946
   Total          5649234        748616           13.25%            27 / 17 / 86133

The demand is 13 percent of the capacity, so the design fits, but not where it is placed. The overflow is horizontal,
and two thirds of it (31,965 of 48,286 overflow in the report's gcells) lies in gcells of no capacity over the
partitions. By position it lies between x = 1,000 and 2,500 um and on both sides of the spine (y = 800 to 1,100 um
and 1,450 to 1,700 um), beside the western half of the spine, where the three SRAMs take its northern part. Of the net
names in those gcells, 87,613 are buffer nets of placement repair and 18,271 the noise lanes' state
(``u_noise.ahead``, ``u_noise.seed_ahead``), against 798 of the engine. The spine's western half is too low for that traffic once the SRAMs and
their halo are taken out, and the router detours over the partitions, which their abstracts block on every layer.

The fix is in the top floorplan, not in the router: a taller spine (the floorplan's ``spine_height``, now 350 um),
or the SRAMs moved east of the noise lanes so that the noise state and the engine share the spine's full height.
Either means placing the top again. That was left open, because the top could not then be routed inside this pass;
the top stands at its tree database (``7_cts.odb``).
