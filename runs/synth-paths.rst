======================================
synth-paths: first synthesis and PATHS
======================================

Both levels were synthesized with ``flow/synth.tcl`` (delay-mapped ABC at 7.142 ns, slow
corner) at 6, 5 and 4 paths, to set ``PATHS`` from the cell count as the plan asks.

.. list-table:: Cells without buffers
   :header-rows: 1

   * - PATHS
     - fce_channel
     - erie_fce
     - total with four partitions
   * - 6
     - 34,513
     - 22,266
     - 160,318
   * - 5
     - 32,716
     - 22,080
     - 152,944
   * - 4
     - 29,799
     - 21,770
     - 140,966

Every total is well above the planned 84,000 cells. The partition's time-shared datapath
does not scale with the path count, so the count falls slowly with ``PATHS``. Four paths
comes nearest and was chosen. The locked throughput goal of 8.75 MS/s allows at most six
paths, and four paths give 140 MHz / 12 = 11.67 MS/s. The plan's size is corrected to
about 144,000 cells rather than padded or cut.

Not run: placement at 5 and 6 paths, except one partition placement at 6 paths
(run place-p6).
