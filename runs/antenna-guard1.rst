Diodes for the nets that repair splits at the partitions' edges (antenna-guard1)
===============================================================================

The kit's antenna deck, made stricter as ``signoff help closing`` gives it (a diode counts only where it is joined
to the gate below the layer being judged), run on the top's GDS of the release 1.2 build (1 thread, 22.6 minutes),
gives two nets over the ratio of 200::

   Ant.b_Metal2  gates at (2177.42, 1074.33) and (2177.42, 1076.29), inside u_ch2: m2_ratio 265.64, sum_m1_m2 269.50
   Ant.b_Metal3  gates at (3165.62, 1307.29) and (3165.62, 1308.89), u_engine.u_coef.u_macro: sum_m1_m3 203.98

(each also under Metal3 to TopMetal2 as the cumulative sum carries on). The same deck on the partition's own GDS
(9 minutes) gives no marker. The first net is the top's ``net26128``, from ``place26132`` (``sg13g2_buf_1``) to
``u_ch2``'s ``cfg_addr[4]``, with ``place26131`` and ``partition_diode_343`` on it; the diode stands 18 um from the
pin.

Idea tried
----------

The top places a diode beside each partition input pin before global route, but repair at global route and in the
ECO then puts buffers in front of some pins, and the diode stays on the driver's side. The trial made the guard a
procedure (``guard_partition_edges``) that skips every net that had a diode before the call, and called it again
after the repair at global route and in each ECO round, before the round's routing. Its first call places the same
678 diodes as before.

Run
---

In a worktree of commit 1b192da with that change, the top's stages from global route on, at 4 threads, on the
release build's partition, synthesis, placement and tree (the same files). Global route: 678 diodes, then 2 more
after repair; ECO: 4 in round 1, none later. The ECO kept rounds 2 to 4, setup -0.353 -> +0.028 ns, hold +0.032 ns
fast, no slew, capacitance or fanout miss, 0 router markers (global route 504 s, detailed route 1,557 s, ECO
2,653 s, final 78 s). The strict deck on its GDS (2 threads, 18.7 minutes)::

   Ant.b_Metal2  the same two gates inside u_ch2: sum_m1_m2 273.79

and the SRAM input no longer appears.

Result
------

Not the cause. ``net26128`` had its diode all along; the deck finds no diode in the Metal2 wiring joined to the gates,
so the diode is reached only through a higher metal. The change only guards the six nets that repair made, and
stays out of the flow. The next trial (antenna-guard2) places a diode beside each input port inside the level
itself, so that the wire from the pin to the gates passes a diode on the lower metals.
