Top, fourth and fifth builds (top-final4, top-final5)
=====================================================

top-final3 left six endpoints of lane I's multiplier at -0.484 ns, after the ECO. Their Booth stage is 3.5 ns of
logic on ideal clocks and 7.2 ns extracted, and the global-route estimate read it 0.45 to 0.6 ns better than
extraction, so repair at global route stopped at -0.158 ns and had no margin left for the extracted wires.

Causes and fixes
----------------

Mapping target (1e58764). ABC times only the logic between registers, with no clock-to-output, setup, uncertainty
or wires, and it trades depth for area on any path that it finds shorter than its target, which was the full 7.142
ns period. In the synthesized netlist on ideal clocks (slow corner) a 5 ns target gave:

.. list-table:: Slack on ideal clocks, synthesized netlist (ns)
   :header-rows: 1

   * - Paths
     - 7.142 ns target
     - 5 ns target
   * - ``u_mac_q.accumulator`` to ``state_write_q``
     - 2.274
     - 3.571
   * - ``u_mac_q.shifted`` to ``gain_out_q`` (the rounding of ``y``)
     - 2.767
     - 3.708
   * - ``u_mac_i.shifted`` to ``gain_out_i``
     - 2.388
     - 3.049
   * - ``coefficient_i`` to ``u_mac_i.u_multiplier.partial_*``
     - 2.847
     - 3.399

The top's cells rose from 26,721 to 27,474 (buffers 2,191 to 2,268). A 5.7 ns target gave the same cell count.
Mapping only the MAC lanes at the tighter target was tried first and does not work here, because ``read_slang``
flattens the design before synthesis, and a ``keep_hierarchy`` attribute on the module does not stop it.

Repair margin (1e58764). Repair after global route aims 0.2 ns inside the period (top-final4); top-final5 tried 0.5
ns on the same clock tree.

ECO (7ee03fb, 7253fb1). The ECO sizes for setup again while a round gains at least 10 ps, three rounds at most, and
judges each round on the library's limits. In top-final4 the third round took setup from -0.022 to +0.030 ns and was
dropped for one more transition over the flow's own 1.0 ns limit, which sign-off does not apply.

Results
-------

.. list-table:: Slow-corner setup and fast-corner hold (ns)
   :header-rows: 1

   * - Stage
     - top-final3
     - top-final4
   * - global placement, repaired
     - -0.168
     - +0.009
   * - clock tree, repaired
     - +0.010 / +0.060
     - +0.014 / +0.051
   * - global route, repaired
     - -0.177 / +0.039
     - +0.098 / +0.002
   * - detailed route, the flow's estimate
     - -0.007 / -0.069
     - +0.111 / -0.185
   * - ECO input, extracted
     - -0.615 / +0.038
     - -0.209 / +0.037
   * - ECO round 1 (electrical, hold)
     - -0.615
     - -0.211
   * - ECO round 2 (setup)
     - -0.484
     - -0.022
   * - ECO round 3 (setup)
     - not run
     - +0.030, dropped

The misses before the ECO were spread over lane I's multiplier (-0.209 ns), lane Q's multiplier from its operand
register (-0.201 ns), the operand select (-0.115 ns), the noise lanes (-0.101 ns) and the coefficient SRAM's read
registers (-0.090 ns).

top-final5 (repair margin 0.5 ns) reached +0.165 ns at global route against +0.098 ns for top-final4, with twice
the resized cells (399 against 189) and inserted buffers (168 against 88), and entered the ECO at -0.157 ns. It was stopped in the ECO's
first round, once top-final4 showed that the ECO closes the remainder, and the margin stays at 0.2 ns.
