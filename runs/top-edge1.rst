Edge channels sized for the channel ports (top-edge1)
====================================================

The clean run of top-skew1 stopped in the top's global route with one Metal5 overflow in the edge channel south of
``u_ch2`` (runs/top-skew1.rst), and top-final2 had stopped with three in the north edge channel beside ``u_ch0``'s
port buffers. This record reads why, gives the fix, and compares the two floorplans at detailed placement and global
route on this machine, in two clean ``make signoff`` runs of the same session: signoff-clean2 (commit 88ca03a,
release 1.2's flow, 22.68 um channels) and release-1.3 (commit d7f2ac3, this change with top-skew1's two changes).

Diagnosis
---------

Each partition has 67 channel ports (``chN_*`` and ``clk_chN``), placed straight above or below the partition pin
that each drives or reads, at 0.96 um pitch over 64 um. Their nets and the nets between their cells and the partition
carry, at global route, 66 port buffers (``sg13g2_buf_1``, 1.92 um wide), 33 hold delay cells on the inputs
(``sg13g2_dlygate4sd3_1``, 4.32 um) and 34 diodes (``sg13g2_antennanp``, 1.44 um): 318.2 um of row for each
partition (322.1 um at ``u_ch0`` in signoff-clean2, where two port buffers are ``sg13g2_buf_4``). The
``edge_margin`` of 20 um rounded up to a 22.68 um channel, and the 3.78 um core margin and the 8 um halo around the
partition left two whole rows under the pins, 128 um of row. The legalizer put the rest aside along the channel, and
their nets then ran horizontally along it on Metal5 (top-skew1: capacity 25, usage 26 at (1713.6, 7.2) um).

Offsets of the cells on each channel port's net from the port, read by an OpenSTA/odb script on each database (not
committed; it walks every ``chN_*`` and ``clk_chN`` port and measures the x distance of each standard cell on its
net):

.. list-table::
   :header-rows: 1

   * - Database
     - Channel
     - Cells
     - Median
     - 90th percentile
     - Largest
     - Over 10 um
   * - signoff-clean2, ``6_detail_place``
     - 22.68 um
     - 264
     - 3.8 um
     - 9.6 um
     - 16.3 um
     - 26
   * - release-1.3, ``6_detail_place``
     - 37.8 um
     - 264
     - 2.9 um
     - 6.7 um
     - 9.6 um
     - 0
   * - signoff-clean2, ``8_global_route`` (diodes and repair in)
     - 22.68 um
     - 268
     - 14.6 um
     - 54.7 um
     - 74.6 um
     - 174
   * - release-1.3, ``8_global_route``
     - 37.8 um
     - 268
     - 3.6 um
     - 9.1 um
     - 16.3 um
     - 23

Fix
---

``edge_margin`` in ``flow/erie_fce/settings.tcl`` is 37.8 um, the widest whole number of rows inside the 40 um that
the requirements allow a channel, which leaves six rows (384 um of row under each partition's pins). The die grows to
5,088.00 x 2,543.94 um, 12.94 mm2 against the goal of 14.13 mm2 (release 1.2: 12.60 mm2). The specification (Floorplan,
Top) gives the derivation.

Global route
------------

signoff-clean2 (release 1.2's floorplan) left congestion after its first route's 20 iterations and passed on the
second route of 60 (``global route: congestion left after 20 iterations (GRT-0116); routing again``). release-1.3's
first route ended without overflow after 3 extra iterations::

   Total          5982104        512968            8.58%             0 /  0 /  0

Timing at global route, slow setup and fast hold:

.. list-table::
   :header-rows: 1

   * - Run
     - Before repair
     - After repair
   * - signoff-clean2
     - setup -0.594 ns (TNS -10.733), hold -0.155 ns
     - setup -0.146 ns, hold -0.041 ns
   * - release-1.3
     - setup -0.488 ns (TNS -5.903), hold -0.122 ns
     - setup +0.110 ns, hold +0.047 ns

After global route
------------------

Release-1.3's build went on without a change: detailed route 0 markers (setup +0.225 ns, hold -0.008 ns fast, on the
router's estimate); ECO before its rounds -0.108 ns setup (TNS -0.517 ns) and +0.003 ns hold on the extracted wires,
against -0.339 ns in top-skew1's trial on the 22.68 um channels; round 2 (setup) reached +0.033 ns, round 3 (electrical
and hold) kept it, hold +0.060 ns fast, 0 DRC markers and 0 antenna nets. ``signoff`` then gave SIGNOFF PASS
(runs/release-1.3.rst). signoff-clean2, on release 1.2's floorplan and flow, reproduced release 1.2's figures
(runs/signoff-clean2.rst).

Cost
----

The die grows by 344,170 um2 (2.7 percent), inside the goal. Against release 1.2, with all three changes of release
1.3 together, the top's power is 300.24 against 299.75 mW (signoff's figures at the typical corner, the partitions
included) and its wire 3.752e6 against 3.729e6 um; the changes were not measured one at a time.
