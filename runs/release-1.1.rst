Release 1.1
===========

Release 1.1 is top-final6 on the partition of ch-freeze1: the layout of release 1.0 with the ECO of commit cd48a7d,
which matches the partitions' shift clock on the extracted layout (runs/top-final6.rst), and with the flat checks'
SPEF merge of commit 1f777b6, which stitches the nets across the partitions' edges (runs/clock-merge1.rst).

How it was made
---------------

``make signoff NUM_THREADS=8`` ran from a clean clone of commit cd48a7d, with ``build`` linked to an empty folder.
The machine was shared with other runs for most of it (a trial of the next partition, below, and the record run of
top-final6), so its times are longer than on an idle machine. Then ``signoff run signoff/NAME.toml --release -j 4``
ran at both levels on that build, in the same clone, each with an output folder of its own.

.. list-table:: Verdicts and times (8 threads)
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make fce_channel`` from RTL
     - done; database, netlist, SPEF and views the same files as ch-freeze1 and release 1.0
     - 1,800 s
   * - ``signoff run signoff/fce_channel.toml`` (in the background, 6 threads)
     - SIGNOFF PASS, 30 checks, the record compared
     - 1,637 s
   * - ``make erie_fce`` from RTL
     - done; database, netlist, DEF and SPEF the same as top-final6 (the SPEF apart from its date line)
     - 4,993 s
   * - ``signoff run signoff/erie_fce.toml``
     - SIGNOFF PASS, 31 checks (DRC 0, LVS clean, antennas, the record compared)
     - 2,857 s
   * - ``make views``
     - PASS at both levels
     - 519 s
   * - project checks
     - 9 pass, utilization fails (``signoff/pending``)
     - 2,150 s
   * - ``make signoff`` in all
     - 13 passed, 1 failed (utilization)
     - 205 min

The project's checks in that run::

   scan_shift_fce_channel   passed in 52 s
   scan_shift_erie_fce      passed in 250 s    4 chains traced and shifted
   four_state               passed in 6 s
   netlist_starts           passed in 702 s    the final netlists from nine starts (1 to 8 and all ones), 4 tests each
   mac_equivalence          passed in 6 s      3,605 cells proven against 2162c07
   flat_timing              passed in 522 s    func setup +0.004 ns slow, hold +0.030 ns fast; shift hold +0.102 ns
                                               slow, +0.030 ns fast
   clock_report             passed in 346 s    clk_scan 0.389 ns slow, 0.267 ns fast; clk_core 0.459 ns
   reset_timing             passed in 264 s
   utilization              FAILED in 2 s      fce_channel 52.08 percent against 52 percent

The release bars, in the same clone (commit cd48a7d, whose record holds top-final4's figures; top-final6's are within
its tolerance), each level on 4 threads beside the other::

   signoff run signoff/fce_channel.toml --release -j 4 --out build/signoff/fce_channel_release
   SIGNOFF PASS fce_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults      (about 1,280 s)
   signoff run signoff/erie_fce.toml --release -j 4 --out build/signoff/erie_fce_release
   SIGNOFF PASS erie_fce: 31 passed; not applicable: frozen, rebuilt, faults                 (about 1,715 s)

The release runs note what they leave out: the kit's extra DRC rules ("not run: this is a release of over 10,000
cells"), density, the SRAMs and the partitions inside the top's LVS and DRC (black boxes, the partition passed in its
own report), and antennas at the partitions' inputs (no antenna values in their LEF).

``.ci/run`` with an empty HOME on a clean clone of commit 6b8c259 (flow files as cd48a7d) passed 10 of 10 steps in
18.5 minutes, the SPEF merge test included.

Figures
-------

Every figure of the top equals top-final6's sign-off (runs/top-final6.rst) to the digits printed: setup +0.004148 ns,
hold +0.037431 ns, 325.93 mW, IR drop 0.205 percent, die area 12,599,397 um2, 27,467 synthesized cells. The
partition's equal ch-signoff5's: setup +0.080 ns, hold +0.030 ns, 67.06 mW, 39,101 synthesized cells.
