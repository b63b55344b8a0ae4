A diode beside each input port inside the partition (antenna-guard2)
=====================================================================

The strict antenna deck's worst net in release 1.2 is the top's wire into ``u_ch2``'s ``cfg_addr[4]``: the
partition's two input gates reach a cumulative ratio of 269.5 on Metal2, although the net has the top's diode
``partition_diode_343``, which the deck finds only through a higher metal (runs/antenna-guard1.rst). The partition's
abstract carries no antenna areas, so neither the top's router nor ``repair_antennas`` at the top sees those gates.

Change tried
------------

In a worktree of commit 7b479ba (flow as 2c007d8), ``flow/global_route.tcl`` places an ``sg13g2_antennanp`` at each input port's pin of
the level before global route (connected to the port's net, then legalized), ahead of the existing diodes beside the
partitions' pins at the top. Placed at every level first, the top's own 308 input ports overflowed the channel between
the north partitions and the die's edge in global route (33 overflows on Metal2 to Metal5 at ``ch0_*`` and ``ch1_*``,
y = 2,484 to 2,498 um; the stage stopped, GRT-0116), so the port diodes were then limited to the partition, whose
global route reran to the same database as before, and the top reran from global route.

Partition
---------

``make fce_channel NUM_THREADS=8`` on the release 1.2 build's partition from global route: 127 diodes beside the input
ports' pins; ECO kept round 1 of 1, setup +0.078 ns (release 1.2: +0.151 ns), hold +0.002 -> +0.040 ns fast.
``signoff run signoff/fce_channel.toml -j 6`` on it (1,589 s)::

   FAIL  record       15 of 16 items passed
           fail excepted_endpoints: 8572, recorded as 8570 (within 0.02)
   SIGNOFF FAIL fce_channel (not signed off): 29 passed; failed: record

Every other check passed (setup +0.077834 ns, hold +0.039735 ns, 60.35 mW, cell area 594,610 um2); the record fails
because two more endpoints fall under the timing exceptions than in release 1.2's record, which a release with this
change would write again.

Top
---

The top on the new partition's views, from the release 1.2 build's synthesis, at 8 threads: global route 418 s (680
diodes beside the partitions' pins, no overflow), detailed route 1,404 s, then the ECO::

   eco: before: setup -0.354 ns (TNS -1.204 ns), hold 0.053 ns fast and 0.146 ns slow, 126 slew, ... (8 slew misses against the library's limits)
   eco: round 1: setup -0.353 ns (TNS -1.102 ns), hold 0.052 ns fast ..., 20 slew, ... (0 slew misses against the library's limits)
   eco: round 2: setup -0.110 ns (TNS -0.110 ns), ...
   eco: round 3: setup -0.019 ns (TNS -0.019 ns), ...
   eco: round 4: setup -0.029 ns (TNS -0.029 ns), ...
   eco: round 4 dropped: ...
   eco: kept round 3 of 4

(ECO 2,025 s; final 111 s; 4,097 s from the partition's global route to the top's GDS.) The top ends 0.019 ns short
of setup at the slow corner, with 11 transitions over the flow's 1.0 ns and 3 fanout misses counting the diodes, so
it is not signed off; release 1.2 closed at +0.024 ns on the partition without the port diodes. The partition's
smaller setup margin (+0.078 against +0.151 ns) and the changed placement of the top on its views leave the top's
ECO a harder start (-0.354 ns, 126 slew misses, against -0.290 ns and 84).

The top's wire into ``u_ch2``'s ``cfg_addr[4]`` is ``net26145`` here, again with the top's diode
(``partition_diode_344``) 18 um from the pin.

The strict antenna deck on the top's GDS (4 threads, 26.4 minutes) no longer flags the gates inside ``u_ch2``: the
one net left is a pair of gates at (686.29, 817.13) and (686.29, 818.93) in the top's standard-cell area, at a
cumulative ratio of 200.6 on Metal3, within the 220 that may stand. Against release 1.2 (269.5 inside ``u_ch2`` and
204.0 at an SRAM input) the diodes at the partition's inputs remove the marker that mattered.

Result
------

The partition's input diodes cure the antenna finding, but the top built on that partition ends 0.019 ns short of
setup, so the change stays out of the flow for now. Taking it in needs the top closed on the new partition (its
ECO's last round was dropped at -0.029 ns for 11 transitions over 1.0 ns), then a clean ``make signoff`` with the
partition's record written again (two more excepted endpoints). The change, for that run: in
``flow/global_route.tcl``, ahead of the diodes beside the partitions' pins, when the level has no hardened block
(``[llength $block_masters] == 0``), create an ``sg13g2_antennanp`` named ``port_diode_N`` for each input port whose
net is a signal or clock net, connect its ``A`` pin to the port's net, place it at the centre of the port's pin,
then ``global_connect`` and ``detailed_placement``.
