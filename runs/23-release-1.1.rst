Run 23: release 1.1 from a clean checkout
=========================================

Release 1.1 balances the scan chains at the top (run 22). This run rebuilt
both levels from a clean checkout, signed them off with the release bars,
ran the target scripts, and built and read back the hand-off views.

Release run
-----------

``make release THREADS=8 ROUTE_THREADS=8`` ran in a fresh clone of d4fafe7
with an empty build folder, from 07:26 to 09:42 (2 h 16 min), and exited 0. It
rebuilt both levels from the RTL. The partition's netlist, DEF, GDS, LEF and
slow-corner Liberty view are byte for byte those of release 1.0.1 (run 21's
build), and the top's synthesized netlist too. The top's global placement
DEF, chain report, final DEF, final netlist and GDS are byte for byte those
of run 22. Then:

::

  SIGNOFF PASS trk_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS trk_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  targets of part: 0 of 7 checks failed
  targets of top: 0 of 6 checks failed
  model against flat: pass
  hand-off read-back: 0 of 3 checks failed

The hand-off folder holds 373 MB in 30 files, each byte for byte the file of
the same name that run 22 built; the partition's files (its GDS, LEF,
netlist, parasitics, scan chain files and rule report) are byte for byte
release 1.0.1's (run 21). The top's Liberty model stays within the read-back's
bounds against flat timing; its largest difference is again 6.2 ps
pessimistic, at ``reg_req`` (hold, func, SS).

The lock check had nothing to compare in the clone, which has no copy of the
locked limits beside it. In the work tree ``signoff lock`` gave LOCK PASS (0
of 2 locked files missing or changed), and ``signoff run --release`` on the
same layouts (run 22's build, byte for byte the same) gave:

::

  SIGNOFF PASS trk_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS trk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff/pending`` is empty, and no check was waived.

Figures of the release run against the README's before the release (run 19
for both levels) and run 22:

.. list-table::
   :header-rows: 1

   * - Figure
     - README before (run 19)
     - Run 23
   * - setup / hold, ``trk_part``
     - +66.2 / +7.0 ps
     - +66.2 / +7.0 ps
   * - setup / hold, ``trk_top``
     - +85.5 / +9.1 ps
     - +77.0 / +9.3 ps, as run 22
   * - flat setup / hold (target script, func)
     - +66.2 / +8.8 ps
     - +66.2 / +8.8 ps
   * - flat test mode, top, setup / hold at SS (target script)
     - +5,142.3 / +27.5 ps
     - +4,704.9 / +26.8 ps
   * - core clock insertion / skew
     - 339.9 / 43.3 ps
     - 340.0 / 34.8 ps
   * - IR drop summed, VDD / VSS
     - 2.364 / 2.399%
     - 2.364 / 2.399%
   * - SLVT share, block
     - 7.4%
     - 7.3% (7,060 of 97,156 cells)
   * - hold buffers, block
     - 1.5%
     - 1.5% (2,757 buffers, 214.9 of 14,486.7 um2)
   * - power, partition / block
     - 43.1 / 206.1 mW
     - 43.1 / 206.0 mW
   * - wire length, top
     - 417,827 um
     - 407,714 um
   * - coverage lines / branches, partition and top
     - 100 / 99.6%, 99.0 / 98.2%
     - the same
   * - mutants, each level
     - 29/30 and 19/20
     - the same, with the same survivors
   * - bench ``block_cycles``
     - 16,896
     - 16,896
   * - scan chains, ``clk``
     - 16 of 837 or 838 and 2 of 2,596
     - 18 of 1,032 or 1,033 (0.06% from their mean)
   * - scan shift
     - 0 mismatches over 20 chains
     - 0 mismatches over 20 chains (23,734 bits at the far ends; fewer than
       run 19's 86,254, since the bench shifts twice the longest chain)
   * - reserved-track wires, padding faults, off-layer trunks
     - 0, 0, 0 at both levels
     - 0, 0, 0 at both levels
   * - cells after synthesis / routed, top
     - 21,747 / 35,443
     - 21,747 / 35,116

The top's bench check took its RTL runs 32.5 s in the clone, beside the work
tree's sign-off runs, of the 40 s that sign-off allows (25.4 s in run 19 and
24.0 s on an idle machine in run 20).

CI
--

``.ci/run`` in a fresh clone of c7b01ba (the documents of run 22 on
d4fafe7) with an empty home gave 9 passed, 0 failed in 21.4 minutes (08:05
to 08:27), beside the release run.

Not run
-------

Chip-level timing, test pattern generation, dynamic IR drop and
electromigration, DRC and LVS with SRAM layout, gate-level simulation with
delays, and exponents 11 to 13 of the sums at the top (run 18).
