Partition placement with the endpoint-only scan bound (ch-cts3)
===============================================================

With the scan bound written as ``set_max_delay -to $scan_data`` in every functional mode, placement of the partition
could not close setup, and the run was stopped once the tree stage started::

   timing at global_place: setup -0.681 ns (TNS -2.067) slow, hold -0.166 ns (TNS -4.998) fast
   -0.673    0      scan_in[3]    u_tap_sum.pp2_low[16]/SCD

In flow the scan inputs carry the tester's 10 ns input delay on clk_scan, and a bound that names no clock also
covers that shift path, so the 10 ns bound was already spent at the port. The endpoint-only form is now kept to
func, where only the functional clocks exist. In flow each scan data pin is timed on its own root's clock, and only
the lockup latches' data pins and the scan data pins behind them, where a chain changes root, take the bound and the
hold cut, with the functional clocks in ``-from``. Those lists are a few pins long, so the tags stay short.

==========================  =========  =========
figure                      ch-cts3    after fix
==========================  =========  =========
setup WNS at global_place   -0.681 ns  (ch-cts4)
constraints read, untreed   14 s       14 s
==========================  =========  =========
