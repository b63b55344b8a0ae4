Top, third build at the new floorplan (top-final3)
==================================================

top-final2 missed setup by 0.742 ns on 76 endpoints, from the MAC lanes' accumulators through the rounding into
the state write registers, with 0.128 ns more on the coefficient SRAM's read registers and 0.197 ns on the noise
lanes. This build took the top from synthesis with the fixes below, on the partition of ch-freeze1 (its stages ran
again where their scripts changed and gave the same outputs, so the cascade stopped each time).

Causes and fixes
----------------

Rounding (e1bc2da). In the synthesized netlist the path ran 31 cells with 2.27 ns to spare on ideal clocks, and
placement and routing took it to 37 levels and -0.742 ns. Its logic was a 33-bit increment followed by a range test
on the incremented sum, so the range test waited for the whole carry chain. The range test now reads the bits above
the state width and the carry that rounding brings into them (``t + c`` must be 0 or -1), in parallel with the 23-bit
increment below them. The lane before and after the change was proven sequentially equivalent by
``scripts/mac_equivalence.sh`` (Yosys ``equiv_simple`` and ``equiv_induct``, 3,605 equivalence cells proven, 0
unproven), which fails on ``tests/cases/mac_round_carry_dropped.sv`` (4 cells unproven). Bench, coverage and mutants
passed on the RTL; the one surviving mutant in the new range test led to the round_edges run (bench-round1).

SRAM read registers (8fb9ff9). ``coef_capture[34]`` had 0.83 ns of wire after the coefficient SRAM's pin, because
timing-driven placement pulled the register towards its loads. Global placement now puts each register whose D is
an SRAM output beside that pin (144 registers), as the engine pipeline assumes.

Transitions (8fb9ff9). In the noise lanes a ``nand3_1`` drove 162 fF with a 2.25 ns transition and a 2.35 ns delay
(noise_req to ``u_noise.ahead[205]``, -0.197 ns), inside the library's 2.5 ns limit. The flow's constraints now hold
every transition to 1.0 ns; sign-off keeps the library's limits.

ECO (903bdeb, f0e9240). The incremental route of a setup round now leaves its overflow to the detailed router, whose
markers judge the round; in top-final2 GRT-0116 had stopped that round. A port within the slew margin stopped the
ECO once (``get_nets -of_objects`` refuses ports) and was fixed in the same stage.

Global route (1e58764). Removing rebuffer chains after repair, inside the incremental route, crashed the router
(signal 11 in ``GlobalRouter::removeNet``); the chains are now removed only before the first route.

Results
-------

.. list-table:: Slow-corner setup and fast-corner hold (ns)
   :header-rows: 1

   * - Stage
     - top-final2
     - top-final3
   * - global placement, repaired
     - -0.325
     - -0.168
   * - clock tree, repaired
     - -0.738 / +0.047
     - +0.010 / +0.060
   * - global route, repaired
     - -0.830 / -0.086
     - -0.177 / +0.039
   * - detailed route, the flow's estimate
     - -0.080 / -0.116
     - -0.007 / -0.069
   * - ECO input, extracted
     - -0.742 / -0.066
     - -0.615 / +0.038
   * - ECO, extracted, kept round
     - -0.742 / +0.025
     - -0.484 / +0.038

The rounding paths left the list of misses: the worst of them, ``u_engine.u_mac_q.accumulator[15]`` to
``u_engine.state_write_q[44]``, met with +0.035 ns after repair at global route. The coefficient registers and the
noise lanes met too. ECO rounds: round 1 (electrical and hold) removed the antenna nets (0 left, 4 in top-final2),
round 2 sized for setup, -0.615 to -0.484 ns, and routed with 0 markers.

What is left are six endpoints of lane I's multiplier, from ``u_engine.coefficient_i[5]`` through the Booth
recoding and the 3:2 tree into ``u_engine.u_mac_i.u_multiplier.partial_sum[25]`` (30 levels)::

   slack     depth  startpoint                       endpoint
   -0.484    30     u_engine.coefficient_i[5]/CLK    u_engine.u_mac_i.u_multiplier.partial_sum[25]/D
   -0.451    30     u_engine.coefficient_i[5]/CLK    u_engine.u_mac_i.u_multiplier.partial_carry[26]/D
   -0.396    30     u_engine.coefficient_i[5]/CLK    u_engine.u_mac_i.u_multiplier.partial_sum[24]/D

This path is 3.5 ns of logic on ideal clocks, 5.0 ns with the placement estimate of its wires and 7.2 ns extracted:
its nets carry 20 to 70 fF extracted against 3 to 16 fF estimated, because the engine shares the 350 um spine with
the buses between the partitions and the SRAMs. The global-route estimate read it 0.45 to 0.6 ns better than
extraction. The next builds (top-final4, top-final5) map the logic at a tighter ABC target and repair at global route
with more margin.

The top was not taken to its final stage or signed off; the database is kept in the build folder for comparison.
