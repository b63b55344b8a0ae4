==================================================================
ch-eco1 and ch-signoff2: the partition rebuilt with an ECO stage
==================================================================

The partition was rebuilt from RTL on a new machine (``make fce_channel``, 8 threads, commit 5b85cc7) with two flow
changes over ch-fix2: design repair aims 10 percent inside the slew and 20 percent inside the capacitance limits, and
a new stage, ``eco``, runs between detailed routing and fill.

The eco stage extracts the routed database in a session of its own (extraction in the same session rewrote the
router's patches into non-orthogonal wires, and the first attempt's detailed route stopped on ``DRT-1010``), reads
each corner's scaled copy, and repairs what the extracted wires show. Design repair alone did not move the one SRAM
output over its limit, because it estimates the wires: the stage therefore buffers every driver that the
capacitance report lists, beside its pin. It then reroutes only the nets whose pins changed or moved::

   eco: before, setup 0.158 ns, hold -0.020 ns, 1 electrical misses
   eco: 1 drivers over their capacitance limit buffered
   eco: 6 cells more, 4 changed or moved, 12 nets to route again
   eco: routed with 0 markers, 0 nets over the antenna ratio
   eco: after, setup 0.157 ns, hold 0.032 ns, 0 electrical misses

The miss was ``u_delay_line.u_bank1.u_macro/A_DOUT[17]``: 66.5 fF against the SRAM's 60 fF, a 222 um wire to
``read_word[49]``.

``signoff run signoff/fce_channel.toml`` on the result (ch-signoff2) passed every check. Slack, electrical,
parasitics, power and ir were reported as failures only because their rows were still in ``signoff/pending`` with
nothing failing under them; the rows were removed and the run repeated with ``--record``.

=================================  ==================
figure (ch-signoff2)               value
=================================  ==================
setup slack, func, slow            +0.157 ns
hold slack, fast                   +0.032 ns
setup slack, shift, slow           +1.054 ns
DRC, LVS                           0, clean
utilization (cells and macros)     49.9 percent
workload power                     66.7 mW
static IR drop                     0.10 percent (1.25 mV)
coverage, lines and branches       99.2 and 99.5 percent
mutants, all and control           96.7 and 100 percent
=================================  ==================
