Release 1.3
===========

Release 1.3 is the layout of commit d7f2ac3: the partition with a diode beside each input port (antenna-guard2), and
the top with useful skew at the multiplier's stage-1 registers (top-skew1) and 37.8 um edge channels for the channel
ports (runs/top-edge1.rst). It closes the strict antenna deck's marker at ``u_ch2``'s ``cfg_addr[4]`` that release
1.2 left.

How it was made
---------------

``SIGNOFF_ARGS=--record make signoff NUM_THREADS=8`` ran from a clean clone of commit d7f2ac3, with ``build`` linked
to an empty folder, from 23:59 (2026-12-21). ``--record`` made both ``signoff`` steps write their level's row of
``runs/signoff.csv`` instead of comparing it. For most of the time the machine also ran signoff-clean2 (the same
command at release 1.2's commit 88ca03a, 8 threads, runs/signoff-clean2.rst), and for part of it ``.ci/run`` (3
threads) and the strict antenna deck (4 threads), so the times are longer than on an idle machine. Then, in the same
clone and on the same build, ``signoff run signoff/NAME.toml --release`` ran at both levels, each with an output
folder of its own; the partition's started once its ``--record`` step had written its row, while the top was built.

.. list-table:: Verdicts and times
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make fce_channel`` from RTL (8 threads)
     - done; the partition's figures equal antenna-guard2's and top-skew1's
     - 2,189 s
   * - ``signoff run signoff/fce_channel.toml --record`` (6 threads, in the background)
     - SIGNOFF PASS, 29 checks, the record written: setup +0.077834 ns, hold +0.039735 ns, 60.352 mW, cell area
       594,610 um2, 8,572 excepted endpoints
     - 2,548 s
   * - ``make erie_fce`` from RTL (8 threads)
     - done; global route without overflow at its first route; ECO kept round 3 of 3, setup -0.108 -> +0.033 ns,
       hold +0.060 ns fast, 0 DRC markers, 0 antenna nets
     - 8,915 s
   * - ``signoff run signoff/erie_fce.toml --record`` (8 threads)
     - SIGNOFF PASS, 30 checks (DRC, LVS and antennas of the block with the partitions' GDS), the record written:
       setup +0.032912 ns, hold +0.059961 ns, 300.24 mW, cell area 590,393 um2, die 12,943,567 um2
     - 5,473 s
   * - ``signoff run signoff/fce_channel.toml --release`` (4 threads)
     - SIGNOFF PASS, 30 checks, the record compared
     - 2,027 s
