=========================================
top-place1: first placement of the top
=========================================

The top was placed with the partitions' abstracts and placement-stage Liberty views.
Setup at the slow corner after detailed placement missed by 1.69 ns::

    setup_wns_ns -1.690
    setup_tns_ns -10.628
    setup_failing_endpoints 25

All of the worst paths ran from the engine's ``noise_ch`` register through the four-way
state mux and the twelve-byte adder tree of ``u_noise`` into ``sum_q``, 43 to 51 cells deep
with six ``sg13g2_buf_16`` stages for the select fanout::

    -2.055  48  noise_ch[0]/CLK  noise_i[19]/D

The draw path was restructured in two steps. First each channel's state is summed every
cycle, so that a draw only selects a finished sum. That path was still 27 to 41 levels
(``u_noise.ahead`` to ``u_noise.sum_ahead``), so the reduction now stops at two carry-save
rows per state, registered every cycle, and the draw selects the two rows and adds them.
The rows trail their state by one cycle, and an assertion holds that no channel is drawn
in the cycle after its state moved.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS (ns)
     - setup TNS (ns)
   * - top-place1
     - detailed placement
     - -1.690
     - -10.628
   * - top-noise2
     - global placement
     - +0.006
     - 0.000

The bench passed 12 of 12 runs after each step. Hold was not judged here, because the
clocks are ideal before the clock tree.
