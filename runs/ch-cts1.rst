First partition clock tree (ch-cts1)
====================================

The partition was placed again with the new stages in the flow and the lockup latches' data and enable pins added to
the scan data bound, and ``make fce_channel-cts`` built its first tree. Detailed placement reported a setup miss of
37.9 ns, and the tree builder stopped after 24 s::

   Endpoint: scan_lockup_0/GATE_N (internal path endpoint)
     47.908   47.908   clock network delay
     10.000   10.000   max_delay
                       -37.908   slack (VIOLATED)

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell sg13g2_inv_8.

A ``set_max_delay -to`` on the latch's enable pin turns the clock's own arrival at that pin into a data path, which
the untreed net makes 47.9 ns long. The enable pin carries no data, so the bound now names the data pin alone. The
tree builder's dummy loads, which it adds to even out branch capacitance, have no usable master here, so the tree is
built with ``-dont_use_dummy_load`` and balanced by the flow's own delay matching.

=========================  ===========  =========
figure                     ch-cts1      after fix
=========================  ===========  =========
setup WNS at detail_place  -37.908 ns   0.009 ns
tree                       CTS-0118     built
=========================  ===========  =========
