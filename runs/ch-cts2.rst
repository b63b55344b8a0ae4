Partition clock tree, constraints read after the tree (ch-cts2)
===============================================================

The second run built the trees and matched the shift branch, then spent over 20 minutes reading the constraints
again with ``::clock_tree_built`` set, and was stopped after 1,289 s. The tree itself, measured on a sample of the
sinks at the slow corner before repair::

   core ungated   clk_core  slow  3.213  3.374  mean 3.324
   core gated     clk_core  slow  3.172  3.228  mean 3.199
   channel        clk_ch    slow  1.319  1.563  mean 1.486
   shift core     clk_scan  slow  mean 3.458
   shift channel  clk_scan  slow  mean 1.938
   clock tree: 1.519 ns asked ahead of u_clocking.u_mux_ch.u_cell/A1, 3 cells of 0.578 ns

A stack of the session showed the time in ``sta::Tag::to_string`` sorting the pin list of
``set_max_delay -from [get_clocks ...] -to $scan_data``. A clock in the ``-from`` of that exception puts it into the
tag of every clock path, and the mean-arrival helper of the constraints reads each tag as a string, so every
``at_mean_arrival`` sorted some 4,000 scan data pins once per path. The scan bound and its hold cut now name
endpoints only. In func the endpoints see the functional clocks alone, so the exceptions cover the same paths. In
flow the hold cut is kept to the scan data pins behind a lockup latch, where the chain changes root, and the shift
paths keep their hold check.

The sample also showed two faults of the flow's own measurement: instances with an index in their name were not
matched (the timer escapes the brackets), and the ungated branch has two roots after the tree (the builder splits
the root gate from the registers), so its delay was not matched. Both were corrected before the next run. A delay
cell (``sg13g2_dlygate4sd3_1``) is 0.578 ns at the slow corner, so the matching now trims with clock buffers.

===========================  ===========  =========
figure                       ch-cts2      after fix
===========================  ===========  =========
constraints read after tree  over 1,200 s 16 s
===========================  ===========  =========
