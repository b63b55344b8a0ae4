========================
ERIE-FCE design review
========================

The plan was reviewed against the requirements before design work began. Each row gives a case that fails under the
plan as first written, how the plan was fixed, the testbench run or script that covers it, and where the fix stands in
the design as built. Rows 9 to 11 come from a second review of the fixed plan.

Faults that verification found in the design itself are listed in the ERIE-FCE verification document.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 18 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - After the chip reset a running 10 MHz ``clk_ch`` is taken for a stopped clock. The core side counts 20 idle
       cycles before the toggle flop leaves its own reset, so the channel is reset again and its first input samples
       are lost.
     - high
     - The chip reset sets the stop flag. A channel counts as stopped until its first toggle is seen, and chip reset and
       clock restart share one release sequence.
     - ``+test=reset``
     - fixed
   * - 2
     - A CFG write to a gated channel is accepted, but the registers behind the root gate never clock it, and the
       channel mismatches after the ungate. Holding ``pkt_ready`` instead would block the GATE(0) packet.
     - medium
     - The ``cfg_*`` input stage and the configuration registers sit on the ungated branch, and a stop never resets
       configuration.
     - ``+test=config``, ``+test=gate_pulse``
     - fixed
   * - 3
     - When a channel stops, its credits come back at once and its gains go to a partition held in reset. After the
       restart the channel runs one interpolator output ahead of the model, and a job in flight writes state after the
       reinitialization.
     - medium
     - While the stop flag is set the credits are held at zero, jobs in flight finish without writing, and the state
       and seeds are reinitialized before credits return.
     - ``+test=stop_restart``
     - fixed
   * - 4
     - An integer delay of 1,023 needs sample ``n - 1,026``, which is already overwritten, so delays of 1,021 to
       1,023 return the newest samples.
     - medium
     - The taps are ``n - D - 3`` to ``n - D``, and ``D`` saturates at 1,020 on write in the RTL and the model.
     - ``+test=config``
     - fixed
   * - 5
     - At ``PATHS`` = 8 the core sustains 7.0 MS/s, so a workload at 8.75 MS/s overflows the eight-entry input buffer
       after about 40 samples.
     - medium
     - The sustained rate is 140 MHz / (2 x PATHS + 4), and ``PATHS`` is at most 6. It is 4 as built (11.67 MS/s), and
       the workload runs at that rate.
     - ``+test=workload``
     - fixed
   * - 6
     - Sizing the partition from synthesized area at 52 percent leaves out the 15 to 20 percent that clock tree and
       timing repair add, so the placed partition ends at 58 to 62 percent.
     - medium
     - The core is sized as (1.2 x synthesized scan area + macro area) / 0.52, and utilization is measured on the
       final placed design.
     - ``scripts/check_floorplan.tcl`` in CI, ``scripts/utilization.tcl`` on the routed design
     - fixed: 51.27 percent on the final placed design at the freeze outline (release 1.2, ``scripts/utilization.tcl``
       PASS against 52 percent). It had been 49.9 percent at ch-eco1's larger outline and 52.08 percent at the freeze
       outline (ch-signoff4, releases 1.0 and 1.1), because the clock tree took the root's ``sg13g2_buf_16`` for every
       buffer; the partition's leaves are now ``sg13g2_buf_8`` (util-leaf1, top-leaf2)
   * - 7
     - In shift mode ``clk_scan`` reaches the top's core flops through the balanced ``clk_core`` tree (about 6 ns) and
       the capture flops through the ``clk_bus`` trunk (2.7 ns or less). The skew of 3.3 ns or more breaks the 0.5 ns
       limit and fails shift hold between roots.
     - medium
     - ``clk_scan`` has a 0.5 ns skew limit across both levels. The early roots' muxes get matched delay on their scan
       input, and a lockup latch joins chain segments where a chain changes root or level.
     - ``scripts/clock_report.tcl`` in shift mode, ``scripts/scan_shift.sh``, shift-mode hold at the fast corner in
       ``scripts/flat_timing.tcl``
     - fixed, by the fix of row 10 of the second review below: in release 1.2 ``clk_scan`` spreads 0.350 ns at the
       slow corner (5.976 to 6.326 ns) and 0.226 ns at the fast across both levels, shift hold is met in flat timing
       (+0.088 ns slow, +0.031 ns fast) and ``scripts/scan_shift.sh`` passes at both levels (release-1.2). On the
       routed levels of run clock-final1 it had spread 2.60 ns, from the ``clk_bus`` root, whose reset synchronizer
       and its lockup latch sat at the bus mux ahead of the west stage's matching delay
   * - 8
     - The engine's worst round was understated. One Doppler job per channel in the same round takes 560 cycles at six
       paths and about 620 with the pipeline tail and a reinitialization, and the tightest case is four paths after
       reset.
     - low
     - Doppler jobs are staggered over the global path index, and the worst cases at four paths are tabulated and fit
       their deadlines.
     - ``+test=full_rate``
     - fixed
   * - 9
     - A stop only just longer than the detection time restarts the channel before its fading state is
       reinitialized.
     - high
     - Each stop is latched in the top, and credits are reloaded only after the reinitialization is done.
     - ``+test=short_stop``
     - fixed
   * - 10
     - After the chip reset the engine runs jobs on coefficients that have not been loaded.
     - medium
     - No job or sample period runs for a channel before its START packet.
     - ``+test=start``
     - fixed
   * - 11
     - Changing ``R1`` or ``R2`` on a running channel leaves a constant error in every path gain, because the last
       integrator of each CIC holds ``R`` times the gain.
     - medium
     - A CFG_RATE write that changes the rate restarts the channel.
     - ``+test=rate_change``, ``+test=gate_pulse``
     - fixed


Review of the design as built
=============================

The design as built at RTL freeze was reviewed once more, against its specification, interface and integration
documents, floorplan and clock scripts, constraints and run records. Its rows are numbered 9 to 15 in that review,
apart from the rows above, and each has the test or run named here.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 18 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 9
     - ``clk_bus`` insertion: with the capture stages at the two ends of a 5.25 mm spine, everything but the trunk
       costs 1.21 ns, so a minimum-width trunk cannot reach 2.7 ns (3.94 ns extracted in clock-final1).
     - high
     - Both capture stages and the bus synchronizer sit at the west end beside ``cap_in_*`` and ``clk_bus``, so the
       tree is local, and the second stage's outputs are repeated along the capture corridor to ``cap_out_*``
       within the 4.7 ns left by the output budget.
     - ``scripts/clock_report.tcl`` on extracted parasitics at both corners; the ``cap_out`` output budget in
       sign-off and in ``scripts/reset_timing.tcl``
     - fixed: 1.053 to 1.150 ns at the slow corner over all 261 sinks, the synchronizer included, skew 0.097 ns
       (clock-final2 on top-final1, extracted); against 3.94 ns and 2.60 ns in clock-final1
   * - 10
     - ``clk_scan`` skew: the shared ``clk_core`` trees spread 0.59 ns (clock-final1), and delay cells do not track
       buffered trees across corners, so a match made at slow leaves the channel registers early at fast.
     - high
     - The top's core registers hang in 600 um bands behind taps matched to one another, the partition's gated and
       ungated branches are matched both ways, and every matching delay is a chain of clock buffers, built and
       checked at both corners.
     - ``scripts/clock_report.tcl`` in shift at slow and fast; ``scripts/scan_shift.sh`` at both levels; shift hold
       at the fast corner in ``scripts/flat_timing.tcl``
     - fixed: ``clk_scan`` spreads 0.389 ns at the slow corner and 0.267 ns at the fast across both levels, and
       ``clk_core`` 0.459 ns (clock-final6 on top-final6, cd48a7d); shift hold in flat timing +0.102 ns slow and
       +0.030 ns fast (flat-final6). Every match is a chain of clock buffers. The tree stage matches the partitions'
       ``clk_scan`` pins on the placement estimate, and the top's ECO matches them once more on the extracted layout,
       each pin driven by an ``sg13g2_buf_8`` beside it. Three builds before had missed (0.883, 0.718 and 0.941 ns by
       the earlier flat merge, 0.834 ns for the last once its parasitics were stitched across the partitions' edges,
       clock-merge1); the earlier shift hold misses in flat timing came from that merge, which lost the wire on both
       sides of each partition pin
   * - 11
     - A SEED write to a started channel can meet that channel's draw. The draw returns the old sequence's value and
       leaps the new seed, so the lane gives one old value and then the new sequence from its second value, which is
       neither the seed taken before the draw nor after it.
     - medium
     - The live state takes the seed register a second time, ahead of any draw, so a draw that meets the write
       returns the old value and the new sequence starts whole at the next draw. The interface (Where requests meet)
       states the outcome, and the model follows it.
     - ``+test=seed_race``
     - fixed in the RTL (commit 1030c43): SEED on both lanes at offsets -2 to +3 core cycles around a draw gives a
       whole sequence every time (run bench-b1). The final netlists of top-signoff3 predate the change and give the
       mixture at offset 0 on both lanes (run bench-seed1)
   * - 12
     - The top blocks its four bays (about 5 mm2) and widened the spine to 500 um because about 1,300 of the noise
       lanes' nets cross the middle of their strip, and the failing setup paths run from the packet registers at the
       west edge into the noise lanes 1 to 2.5 mm east.
     - medium
     - The noise lanes' cells are kept at the west end by a placement region, with the west bays open, and the spine
       is back at 350 um.
     - trials top-capwest1 and top-bays1 at global route (runs/top-bays1.rst), then the top's full build
     - fixed: the worst cut through the noise lanes carries 1.8 nets per um against 2.7, global route has no
       overflow, and the die is 12.60 mm2 against 14.61 (runs top-bays1, top-final1); 12.94 mm2 in release 1.3,
       whose edge channels are 37.8 um for the channel ports' cells (run top-edge1)
   * - 13
     - The documents put ``clk_ch0`` to ``clk_ch3`` on the west edge, but the floorplan places each beside its
       partition's channel pins on the north and south edges.
     - low
     - The specification (Top) and the integration notes give the placed sides.
     - ``scripts/check_floorplan.tcl`` on the routed top, and the top's pins read from its routed database
     - fixed: the check passes its pin sides on the database of top-signoff3 (``clk_ch0`` and ``clk_ch1`` north,
       ``clk_ch2`` and ``clk_ch3`` south), which has each ``clk_chN`` on Metal2 within its channel's pin span
   * - 14
     - The specification's partition port budgets (converter 14.0 ns, spine 3.57 ns) differ from the constraints
       that the partition is signed off with (14.5 ns, 3.5 ns, and 3.0 ns for ``ctl_gate_en``).
     - low
     - The specification (Clock trees and timing budgets) gives the constraints' figures and their derivation.
     - reading the specification against the partition's constraints, and ``scripts/reset_timing.tcl``, which times
       each budget as the constraints state it
     - fixed: the figures agree, and the partition meets every budget at both corners (worst setup 1.064 ns on the
       spine inputs, worst hold 0.068 ns at the fast corner, run reset-timing1)
   * - 15
     - The engine load after the chip reset (607 cycles) leaves out the four reinitializations of 34 cycles, one per
       channel. The last channel's first gain arrives at about 742 cycles against a need at about 790, so the margin
       is about 50 cycles, not 161.
     - low
     - The specification (Engine load) gives the corrected figure.
     - ``+test=full_rate``: the gain buffer assertion, and for each channel the cycle at which sample 64 needs its
       first new gain, with that sample's latency against the samples before it
     - fixed in the specification. In run bench-b1 sample 64 came about 800 core cycles after the release on every
       channel and none waited for its gain. The gain bus is not visible at the ports, so the engine's lead is not
       measured
