Flat parasitics stitched across the partition's edge (clock-merge1, flat-merge1)
================================================================================

What was wrong
--------------

``scripts/flat_timing.tcl`` and ``scripts/clock_report.tcl`` time both levels flat from one SPEF, which
``scripts/merge_spef.py`` merged from the top's file and one copy of the partition's file per instance. A net that
crosses a partition's edge is one net in the flat design, but the merge kept its two parts as two ``*D_NET`` blocks:
the top's, which ends at the instance pin, and the partition's, which starts at its port. OpenSTA times the flat net by
the parasitics of its top-level part, on which the partition's loads (or driver) are no nodes, and joins them to the
driver without wire. The wire on both sides of the edge was lost.

It showed first at the partitions' ``clk_scan`` pins, read on the layout of release 1.0 (top-final4 on ch-freeze1) in
an own OpenSTA session with the earlier merge, slow corner, late arrival in ns::

   u_ch0 u_ch0/clkbuf_0_clk_scan/A max_rise 2.312184 slew 0.033605
   u_ch1 u_ch1/clkbuf_0_clk_scan/A max_rise 2.537997 slew 0.072896
   top net net27787
      wire27791/X output max_rise 2.312184 slew 0.033605
      partition_diode_109/A input max_rise 2.315061 slew 0.033670

The partition's first clock buffer got the top driver's own arrival and edge, while the diode beside the pin at the
top got 3 ps of wire. With the nets stitched (below), the same session read::

   u_ch0 u_ch0/clkbuf_0_clk_scan/A max_rise 2.376245 slew 0.114223
   u_ch1 u_ch1/clkbuf_0_clk_scan/A max_rise 2.772955 slew 0.360968
   u_ch2 u_ch2/clkbuf_0_clk_scan/A max_rise 2.575746 slew 0.364423
   u_ch3 u_ch3/clkbuf_0_clk_scan/A max_rise 2.878281 slew 0.362878

Fix (1f777b6)
-------------

The merge now stitches each partition net on a port into the top net on that instance pin: the instance pin becomes
an internal node that both parts share, and the partition net's connections, capacitances and resistances join the
top net's. It fails where a stitched pin has no wire to the net's driver, where a partition net joins two ports, and
where the files' units differ. On the release layout it stitched 664 instance pins (166 ports on four instances), and
every stitched net reached all its pins. ``scripts/merge_spef_test.sh``, a step of ``make ci``, passes on
``tests/cases/merge_spef_top.spef`` and ``merge_spef_partition.spef``, and fails on the earlier merge and on
``merge_spef_partition_open_port.spef``, whose port node stands apart from its port.

The release layout measured again
---------------------------------

``STAGE=10_final sta -exit scripts/clock_report.tcl`` and ``scripts/flat_timing.tcl`` on the build of release 1.0,
with the stitched merge (runs clock-merge1 and flat-merge1):

.. list-table:: Clock insertion and skew across both levels, slow corner (ns)
   :header-rows: 1

   * - Clock
     - earlier merge (clock-final4)
     - stitched (clock-merge1)
     - limit
   * - ``clk_core``, func
     - 4.891 to 5.454, skew 0.563
     - 4.993 to 5.454, skew 0.461
     - 6.0, 0.7
   * - ``clk_ch0`` to ``clk_ch3``, func
     - skew 0.202
     - skew 0.202
     - 4.6, 0.5
   * - ``clk_bus``, func
     - 1.122 to 1.465, skew 0.343
     - 1.122 to 1.465, skew 0.343
     - 2.7, 0.5
   * - ``clk_scan``, shift
     - 0.941 (0.353 fast)
     - 0.834 (0.343 fast)
     - 0.5

``clk_scan`` per level, slow, stitched: top 5.869 to 6.265, u_ch0 5.434 to 5.669, u_ch1 5.927 to 6.162, u_ch2 5.731
to 5.966, u_ch3 6.033 to 6.268 ns. So u_ch0 is 0.5 ns early, not the top's registers late, and three partitions'
pins take a 0.36 ns edge from the 2x buffers that end the tree's shift delay chains.

.. list-table:: Flat timing, worst slack (ns)
   :header-rows: 1

   * - Mode, corner, check
     - earlier merge (flat-final5)
     - stitched (flat-merge1)
   * - func, slow, setup
     - +0.029
     - +0.029 (``u_engine.u_coefficients.coef_capture[41]/D``; across the edge +1.719)
   * - func, fast, hold
     - +0.030
     - +0.030 (across the edge +0.223)
   * - shift, slow, hold
     - -0.077 (``u_gain_dist.consume_q[3]``)
     - +0.102 (across the edge +0.178, ``u_gain_dist.consume_q[1]``)
   * - shift, fast, hold
     - -0.059 (``pkt_data[16]`` into ``u_packet_rx.header_addr[0]``)
     - +0.019 (``u_packet_rx.header_addr[0]/D``; across the edge +0.083)
   * - verdict
     - FAIL
     - PASS

The shift hold misses of flat-final5 came from the lost wires: the partitions' flops were timed as launched up to
0.3 ns earlier than they are, and the tester's hold budget is referred to the mean ``clk_scan`` arrival, which the
partitions' flops had pulled early. The earlier records that used the merge (flat-final, flat-final5, clock-final1 to
clock-final4, reset-timing to reset-timing3) stand as they were run; their figures at the partition's edge are
optimistic in delay. The next layout (top-final6) is measured with the stitched merge only.
