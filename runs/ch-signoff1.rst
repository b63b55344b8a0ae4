===================================================
ch-signoff1: first sign-off of the routed partition
===================================================

``signoff run signoff/fce_channel.toml`` ran on the routed partition of ch-final1 (commit
7a48e37's flow before its sign-off fixes). Of 29 checks, 23 passed, DRC and LVS among them, with
the equivalence proof, gate-level simulation, crossings, clocks and routing::

    PASS  drc          3 of 3 items passed, 1258 s
    PASS  lvs          10 of 10 items passed, 347 s
    FAIL  slack        33 of 42 items passed
    FAIL  electrical   10 of 19 items passed
    FAIL  parasitics   0 of 3 items passed
    ERROR power        the parasitics do not fit the layout (pin sts_consume[0]:40 not found)
    SIGNOFF FAIL fce_channel (not signed off): 23 passed; failed: power, ir, parasitics, slack, electrical, record

The electrical misses had two causes. Synthesis mapped every constant to one tie cell
(``hilomap -singleton``), and that cell drove the 300 tied BIST inputs of the four banks at a slew of
1.77 ns. And 44 ports met logic with no buffer. The parasitics and power errors came from output
registers that synthesis names after the port bit they drive (``sts_consume[0]``): the port's wire
nodes ``sts_consume[0]:N`` then read as pins of that instance. Setup missed by 0.085 ns on three CIC
endpoints and hold by 0.044 ns on 16 bank data inputs, with the 0.05 ns margins of the flow.

The flow now buffers every port before global placement, maps each constant bit to its own tie cell,
repairs after the tree with a setup margin of 0.15 ns and a hold margin of 0.1 ns (also at global
route, which repaired to zero before), and renames a register that carries a port's name. A first run
with all but the renaming (ch-fix1) gave:

.. list-table::
   :header-rows: 1

   * - figure
     - ch-signoff1
     - ch-fix1
   * - setup WNS, slow (ns)
     - -0.085
     - +0.097
   * - hold WNS, all modes and corners (ns)
     - -0.044
     - -0.015 (one endpoint, shift at the fast corner)
   * - slew violations
     - 302 to 324 pins
     - 0
   * - capacitance violations
     - 2 pins (A_DOUT, 70.7 fF)
     - 1 pin (A_DOUT, 66.5 fF)
   * - ports without a buffer
     - 44
     - 0
   * - port nets with partial parasitics
     - 36
     - 36
   * - utilization without fill
     - 49.9 percent
     - not measured

The first renaming looked the register up by the port's name, but the instance names carry
escaped brackets (``sts_consume\[0\]``), so it renamed nothing and a check of ch-fix2 showed the same
36 nets. The lookup now escapes the brackets and renames all 36; that version has not yet been
through a sign-off run. Not run on this
level yet: ``--record`` (runs/signoff.csv has no row).
