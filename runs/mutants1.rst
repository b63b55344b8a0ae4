====================================================
mutants1: the Yosys reading of the RTL did not match
====================================================

The first mutant run failed before drawing a mutant, because the unmutated design as Yosys
reads it failed 9 of 15 runs::

    ERROR 16150.347 ns: ch3: output 128 after the last reset is (1000, 934), model gives (1000, 935)

Modules were compared side by side (RTL against its Yosys reading, same stimulus). The noise
lanes and the engine matched. The first difference in the whole design was ``prof_nd`` in the
packet receiver at 3,753 ns. The profile section counts were written through a slice at a
variable offset (``prof_nd[addr*3 +: 3]``), which Yosys turns into a shift by a negative
amount. Verilator simulates that shift as a right shift, so profiles 1 to 7 kept zero
sections in the reading and their gains came out slightly wrong. A loop over the profiles
with a fixed slice each removed the construct.

.. list-table::
   :header-rows: 1

   * - run
     - all mutants caught
     - control mutants caught
   * - mutants1, after the fix
     - 27 of 30
     - 18 of 20
   * - after the gate-pulse run and busy-engine coefficient writes
     - 29 of 30
     - 19 of 20

The two survivors are described in the verification document. The synthesized gates were
not in question, since Yosys's shift cell is correct; the change keeps the check's
simulation of the reading exact.
