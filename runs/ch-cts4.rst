Crossing check before the chains were named (ch-cts4)
=====================================================

The new check that no path between two asynchronous clocks is timed as synchronous stopped the partition's global
placement after 10 s::

   clk_core to clk_ch at u_clocking.u_reset_ch.stage2/SCD
   clk_ch to clk_core at u_cic.a_gain[0]/SCD

Both pins sit behind a lockup latch. The placement stage read the constraints before it stitched the chains, so
``scan_lockup_*`` matched nothing and the crossing bound of the flow mode was empty. The same constraints read on the
placed database bound both paths (``scan_lockup_1`` to ``u_cic.a_gain[0]/SCD``: 9.67 ns required, 8.26 ns
arrival). The stage now reads the constraints again once the chains are stitched, before its checks.

The check was also seen to pass on the corrected database, so it fails on a bad input and passes on a good one.
