Run 07: mutants at both levels
==============================

The mutant check first stopped before drawing any mutant, at both levels:

::

  run: with no mutant on, run test=workload of trk_tb does not pass on the RTL as
  Yosys reads it: ... 1020 records left the observation port that the model does not expect

The bench passed on the RTL itself and on both netlists. A differential test of
each unit, the RTL against the RTL as the check reads it, found three writes
with a variable-offset part-select (chan_seq's read-modify-write of SRAM A,
meas's register write into an entry half, ring's epoch index). Each became a
part-select with a negative base on a narrower vector, which simulates as
zeros, so SRAM A words 1 to 7, entry words 1 to 3 and the upper epoch index
were written as zeros. The three writes were spelled out as loops over constant
indices (ba49e32). Synthesis gives the same partition netlist byte for byte.

On a patched copy the first draws left survivors in both benches. The bench
gained a run (codes) and stronger checks in five runs, and a partition
testbench (trk_part_tb) that compares both dump beats bit for bit, because nine
of the ten sums never reach a port of the top (ee2c5cb).

.. list-table::
   :header-rows: 1

   * - Level and bench
     - All, before (bar 26 of 30)
     - Control, before (bar 14 of 20)
     - All, after
     - Control, after
   * - trk_top, top bench
     - 20 of 30
     - 17 of 20
     - 26 of 30
     - 18 of 20
   * - trk_part, top bench
     - 19 of 30
     - 17 of 20
     - 24 of 30
     - 18 of 20
   * - trk_part, partition bench
     - not run
     - not run
     - 28 of 30
     - 17 of 20

The after figures on the recoded RTL come from ``signoff run --only
coverage,mutants`` at b0bd188: the top took 662 s and the partition 249 s at
four cores. Coverage was 98.9% of lines and 97.8% of branches at the top, and
98.8% and 98.3% in the partition.

Survivors that no port can distinguish: the early tap's slot 1 and the
quadrature product (they never reach a top port; the partition bench catches
them), a 2^-23-cycle error in one lane offset, a branch of dump_arb that the
partition's timing never takes, a carry label that code_rate below 2^30 rules
out, and the reset value of fill_half (the halves are symmetric). An enable
write in exactly one turn cycle (partition survivor 98) cannot be placed to the
cycle by either bench. These stay as listed weaknesses.
