Run 26: release 1.2 from a clean checkout
=========================================

Release 1.2 adds spare cells to the base layers of both levels and a
metal-only ECO stage (runs 24 and 25). This run rebuilt both levels from a
clean checkout, signed them off with the release bars, ran the target
scripts, and built and read back the hand-off views. It also shows that a
later fix can get the released routed databases from the release commit.

Release run
-----------

``make release THREADS=8 ROUTE_THREADS=8`` ran in a fresh clone of 9c7261f
with an empty build folder, from 13:16 to 14:46 on 2026-12-21 (89 min 48
s), and exited 0. It rebuilt both levels from the RTL. Then:

::

  SIGNOFF PASS trk_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS trk_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  targets of part: 0 of 8 checks failed
  targets of top: 0 of 7 checks failed
  model against flat: pass
  hand-off read-back: 0 of 3 checks failed

The lock check had nothing to compare in the clone, which has no copy of the
locked limits beside it. In the work tree ``signoff lock`` gave LOCK PASS (0
of 2 locked files missing or changed), and ``signoff run --release`` on the
work tree's build of the same design files (run 24's, byte for byte the
same) gave:

::

  SIGNOFF PASS trk_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS trk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff/pending`` is empty, and no check was waived. The record check
compared the figures of both levels with ``runs/signoff.csv`` (run 24) and
passed; a first release run from 8e8fe4a, before those figures were
recorded, failed it at the partition (``cell_area_um2: 2505.5, recorded as
2442.3``) and was stopped.

Rebuilt byte for byte
---------------------

The released routed databases are not kept in the repository; a later fix
rebuilds them from the release commit at 8 threads. The clean checkout's
build and the work tree's build (run 24, from an empty build folder)
gave byte for byte the same files, compared by SHA-256: at the partition the
synthesized netlist, final DEF, database, netlist and GDS, the LEF and the
slow and fast Liberty views; at the top the synthesized netlist, final DEF,
database, netlist and GDS. The 30 files of the hand-off folder (384 MB),
built in both places, are byte for byte the same (``cmp``).

``make eco-rehearsal THREADS=4 ROUTE_THREADS=2`` at 8e8fe4a on the work
tree's rebuilt partition (12:51 to 13:08) repeated run 25: the same seven
edits on ``spare_16_nand2_1``, the same five nets routed again, 0 routing
violations, 0 other nets with changed wires, 82,725 instances before and
after, and

::

  PASS  frozen       3 of 3 items passed, 65 s
  PASS  equiv        6 of 6 items passed, 85 s
  PASS  lvs          7 of 7 items passed, 109 s
  PASS  routing      6 of 6 items passed, 258 s
  PASS  rtl          7 of 7 items passed, 286 s
  PASS  slack        36 of 36 items passed, 428 s
  PASS  bench        15 of 15 items passed, 595 s
  PASS  drc          3 of 3 items passed, 1002 s
  SIGNOFF PARTIAL trk_part.eco (not signed off): 8 passed; not run: lock, design, ...

Release 1.1
-----------

``make top-gds THREADS=8 ROUTE_THREADS=8`` in a fresh clone of 4c56adc
(release 1.1) with an empty build folder, 14:47 to 14:56, exited 0. Its
flow reports give release 1.1's figures: the partition 15,510 cells and
2,442.3 um2, the top 35,116 cells and 4,717.4 um2 with setup +67.9 ps and
hold +8.9 ps after the ECO stage, as run 22. Its partition netlist and
floorplan are byte for byte those of release 1.2. Sign-off was not run on
this rebuild.

Figures
-------

Figures of the release run against the README's before the release
(release 1.1, run 23) and the work tree's build (run 24):

.. list-table::
   :header-rows: 1

   * - Figure
     - README before (run 23)
     - Run 26
   * - setup / hold, ``trk_part``
     - +66.2 / +7.0 ps
     - +49.3 / +4.5 ps, as run 24
   * - setup / hold, ``trk_top``
     - +77.0 / +9.3 ps
     - +68.5 / +8.9 ps, as run 24
   * - flat setup / hold, worst over modes and corners (target script)
     - +66.2 / +8.8 ps
     - +49.3 / +2.2 ps (hold: shift, FF, at ``scan_in[17]``; run 24 says
       why it is below sign-off's +8.9 ps on the same path)
   * - flat test mode, top, setup / hold at SS (target script)
     - +4,704.9 / +26.8 ps
     - +4,865.0 / +24.5 ps
   * - core clock insertion / skew, all ``clk`` flops
     - 340.0 / 34.8 ps over 18,588
     - 350.0 / 47.7 ps over 18,844, the 256 spare flops included
   * - IR drop summed, VDD / VSS
     - 2.364 / 2.399%
     - 2.368 / 2.403%
   * - SLVT share, block
     - 7.3%
     - 6.8% (6,859 of 100,840 cells)
   * - hold buffers, block
     - 1.5%
     - 1.7% (3,294 buffers, 251.4 of 14,870.9 um2)
   * - power, partition / block
     - 43.1 / 206.0 mW
     - 43.19 / 206.65 mW
   * - wire length, partition / top
     - 140,757 / 407,714 um
     - 141,888 / 419,724 um
   * - cell area, partition / top
     - 2,442.3 / 4,717.4 um2
     - 2,505.5 / 4,848.7 um2
   * - cells after synthesis / routed, top
     - 21,747 / 35,116
     - 21,866 / 36,484
   * - spare groups, partition / top
     - none
     - 22 / 40, every kind within 22.1 and 18.4 um
   * - bench ``block_cycles``
     - 16,896
     - 16,896
   * - scan chains, ``clk``
     - 18 of 1,032 or 1,033 (0.06% from their mean)
     - the same
   * - scan shift
     - 0 mismatches over 20 chains
     - 0 mismatches over 20 chains (23,734 bits at the far ends)
   * - reserved-track wires, padding faults, off-layer trunks
     - 0, 0, 0 at both levels
     - 0, 0, 0 at both levels
   * - Liberty model against flat timing, largest difference
     - 6.2 ps pessimistic at ``reg_req``
     - 6.2 ps pessimistic at ``reg_req`` (hold, func, SS)

Coverage and mutants were run by sign-off at both levels with the release
bars and passed, as in release 1.1; the testbench did not change.

CI
--

``.ci/run`` in a fresh clone of 8e8fe4a (the design files of this release)
with an empty home gave 9 passed, 0 failed in 13 minutes (12:39 to 12:52).

Not run
-------

Chip-level timing, test pattern generation, dynamic IR drop and
electromigration, DRC and LVS with SRAM layout, gate-level simulation with
delays, exponents 11 to 13 of the sums at the top (run 18), an ECO at the
top, and a fix that uses a spare flop.
