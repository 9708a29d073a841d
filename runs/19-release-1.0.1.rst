Run 19: release 1.0.1 from a clean checkout
===========================================

Release 1.0.1 adds the benches, cases and proof of run 18 to release 1.0 and
changes no design file. No new run found a fault, so there was no RTL fix and
no functional ECO, and the layouts are those of release 1.0. This run rebuilt
them from a clean checkout, signed both levels off with the release bars and
the new benches, and built and read back the hand-off views.

Release run
-----------

``make release THREADS=8 ROUTE_THREADS=8`` ran in a fresh clone of e02f4b7
with an empty build folder, from 22:52 to 01:09 (2 h 16 min), and exited 0. It
rebuilt both levels from the RTL. The synthesized netlists, the DEF and GDS of
both levels and the partition's LEF and slow-corner Liberty view are byte for
byte those of run 17. Then:

::

  SIGNOFF PASS trk_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS trk_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  targets of part: 0 of 7 checks failed
  targets of top: 0 of 6 checks failed
  model against flat: pass
  hand-off read-back: 0 of 3 checks failed

The lock check had nothing to compare in the clone, which has no copy of the
locked limits beside it. In the work tree, where it has, ``signoff lock``
gave LOCK PASS (0 of 2 locked files missing or changed), and ``signoff run
--release`` on the same layouts (the work tree's build of run 17, byte for
byte the same), with the sources of e02f4b7 and only documents changed since,
gave:

::

  SIGNOFF PASS trk_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS trk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff/pending`` is empty, and no check was waived.

The new benches ran inside these checks: the top's bench check played
``sums_range`` in its last run (17 of 17 items passed, RTL simulation 25.4 s
of the runs together in the clone), its gate-level check played every run on
the synthesized and the final netlist from three random starts and from all
ones (24 of 24 items passed), and the partition's bench and gate-level checks
played ``overrun_edges``, ``two_swaps`` and ``late_swap``.

Figures of the release run against the README's before the release (run 17):

.. list-table::
   :header-rows: 1

   * - Figure
     - README (run 17)
     - Run 19
   * - setup / hold, ``trk_part``
     - +66.2 / +7.0 ps
     - +66.2 / +7.0 ps
   * - setup / hold, ``trk_top``
     - +85.5 / +9.1 ps
     - +85.5 / +9.1 ps
   * - flat setup / hold (target script, func)
     - +66.2 / +8.8 ps
     - +66.2 / +8.8 ps
   * - flat test mode, top, setup / hold at SS (target script)
     - +5,142.3 / +27.5 ps
     - +5,142.3 / +27.5 ps
   * - core clock insertion / skew
     - 339.9 / 43.3 ps
     - 339.9 / 43.3 ps
   * - IR drop, top and partition, VDD / VSS
     - 1.787 / 1.802%, 0.578 / 0.597%
     - 1.787 / 1.802%, 0.578 / 0.597%
   * - IR drop summed, VDD / VSS
     - 2.364 / 2.399%
     - 2.364 / 2.399%
   * - SLVT share, block
     - 7.4%
     - 7.4% (7,171 of 97,483 cells)
   * - hold buffers, block
     - 1.5%
     - 1.5% (2,746 buffers, 213.9 of 14,519.5 um²)
   * - power, partition / block
     - 43.1 / 206.1 mW
     - 43.1 / 206.1 mW
   * - coverage lines / branches, partition
     - 100 / 99.6%
     - 100 / 99.6%
   * - coverage lines / branches, top
     - 99.0 / 98.1%
     - 99.0 / 98.2%
   * - mutants, partition
     - 29/30 and 19/20
     - 29/30 and 19/20 (survivors 24 and 108, control)
   * - mutants, top
     - 28/30 and 19/20
     - 29/30 and 19/20 (survivors 25 and 95, control)
   * - bench ``block_cycles``
     - 16,896
     - 16,896
   * - scan shift
     - 0 mismatches over 20 chains
     - 0 mismatches (86,254 bits at the far ends of 20 chains)
   * - reserved-track wires, padding faults, off-layer trunks
     - 0, 0, 0 at both levels
     - 0, 0, 0 at both levels
   * - cells after synthesis / routed
     - 13,097 / 15,510 and 21,747 / 35,443
     - the same

The hand-off folder holds 380 MB in 30 files, each byte for byte the file of
the same name that run 17 built, so the views of release 1.0.1 are those of
release 1.0. Their read-back passed as in run 17.

CI
--

``.ci/run`` in a fresh clone of e02f4b7 with an empty home gave 9 passed,
0 failed in 16.5 minutes (22:52 to 23:09), beside the release run. The two
new steps are ``sums-unit`` and ``formal``. The top's bench check took 41 s
there, of which 28.1 s were the RTL runs. After the release commit, a fresh
clone of 2c0b580 gave 9 passed, 0 failed in 17.7 minutes (01:13 to 01:31)
on an otherwise idle machine.

Not run
-------

Chip-level timing, test pattern generation, dynamic IR drop and
electromigration, DRC and LVS with SRAM layout, gate-level simulation with
delays, and exponents 11 to 13 of the sums at the top (run 18).
