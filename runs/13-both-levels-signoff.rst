Run 13: both levels rebuilt, the top's grid and the partition's SRAM vias
=========================================================================

The RTL changes of run 12 rebuilt both levels from synthesis. Three layout
changes went in with them: a denser top grid over the partitions for IR drop,
an ECO stage after routing, and the removal of SRAM grid vias that broke M4
spacing. Both levels were then signed off whole.

Top grid
--------

Run 11 left the top at 5.3% (VDD) and 5.7% (VSS) against 2%, worst at the
partitions' supply terminals. Each partition draws 43 mW, 172 of the block's
205 mW, and reached its one-track M6 pins through one-track M7 straps at a
2.56 um pitch (12.5 ohm/um each at the kit's 0.401 ohm a square) and an M8/M9
mesh of 1.6 um straps at 10.8 um.

Before any layout run the grid was rebuilt on the run-11 routed database in a
scratch session and judged by OpenROAD's static analysis with sign-off's
layer resistances, the instance powers of run 11's power check and its bump
feed points. That session read 5.15% and 5.70% for the run-11 grid, against
sign-off's 5.26% and 5.70%, so it served to compare grids. It was not kept in
the project.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - run 11 (M7 two tracks of 40, mesh 1.6 um at 10.8 um)
     - 5.15%
     - 5.70%
   * - mesh 2.0 um at 6.4 um alone
     - 3.45%
     - 3.60%
   * - M7 tracks 1 and 3 of every four over the whole die, run-11 mesh
     - 1.77%
     - 1.97%
   * - M7 tracks 1 and 5 of every eight over the partitions, mesh 2.0 um at 6.4 um
     - 1.41%
     - 1.50%
   * - the same with M7 tracks 1 and 3 of every four
     - 1.13%
     - 1.20%
   * - tracks 1 and 5 of eight, 21.6 um clear of the spine-side edges
     - 1.41%
     - 1.49%

The fourth row went into the flow. It leaves half of M7 over the partitions to
the top's wires. The first route with it had two slew misses (0.43 and
0.35 ns against 0.32 ns) on nets in the band beside the spine, where the
dump buses run on M7 and had spread over the partitions' edges before. The
dense straps now keep 21.6 um off the spine-side edge, which costs no drop
(last row), and the route after that had none.

ECO stage
---------

Routing now saves ``routed``, and ``flow/eco.tcl`` extracts the wires, buffers
any slew or capacitance miss without margin, routes the changed nets again and
saves ``final``. A trial on the first route above did not converge: it
repaired 2 misses with margin, routed 143 nets again and left 6 misses, the
worst 0.56 ns, and setup at -0.2 ps. The stage now repairs without margin, and
on the final layouts of both levels it found no miss, so it only saved the
database.

SRAM grid vias
--------------

The eight M4.S.2 markers of run 10 came back at the same place. A full-die run
of the deck on the partition's GDS found ten 26 nm end-to-end gaps, all at the
band 1 ring SRAMs. An M5 VSS strap across the SRAM's pin edge drops an M4 via
landing 26 nm short of the router's wire on the pin beside it. The router takes
the landing for the SRAM rail pin under it and does not check two pins of one
macro against each other, and the partition's own sign-off draws the SRAM's
LEF pins over the landing. At the top the partition's SRAMs are not drawn, so
the gap shows. The partition's grid now obstructs V4 over each M4 signal pin
of the SRAMs while it repairs its vias, which removes 38 vias. The deck's M4
rules, run over the whole final GDS of both levels, then found no M4.S.2 (the
partition before the change had 20 marker edges). The other rules that the
full-die run listed, M4.S.3 to M4.S.5 among them, are among those that stock
blocks also break, which sign-off does not judge.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - trk_part
     - trk_top
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack (SS)
     - +55.7 ps
     - +59.8 ps
   * - hold slack (FF)
     - +9.7 ps
     - +8.9 ps
   * - static IR drop, VDD and VSS
     - 0.58%, 0.60% (limit 1%)
     - 1.42%, 1.49% (limit 2%)
   * - power
     - 43.15 mW
     - 205.2 mW
   * - mutants (all, control)
     - 28 of 30, 17 of 20
     - 26 of 30, 18 of 20
   * - coverage (lines, branches)
     - 98.9%, 98.3%
     - 99.0%, 98.0%
   * - cells after synthesis, placed
     - 13,097, 15,675
     - 18,124, 28,782
   * - die
     - 109.620 x 96.120 um
     - 287.604 x 206.010 um

Both runs were whole ``signoff run`` calls with ``--record`` (the partition
at 6 cores in 14 minutes, the top at 9 cores in 29 minutes, while the CI ran
beside it). The surviving mutants are the same as in run 07, where they are
listed as weaknesses that no port distinguishes.

::

  SIGNOFF PASS trk_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS trk_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  ir drop/VDD 1.4247 % (at most 2), 9.97 mV at u_part_ne (230.634, 156.304)
  ir drop/VSS 1.494 % (at most 2), 10.5 mV at u_part_sw (56.97, 51.728)

The project's target scripts on these runs: flat setup +55.7 ps at SS and hold
+6.5 ps at FF over the block, clk insertion 346.8 ps at most (limit 590) and
skew 58.0 ps (limit 100), SLVT 7.3% of the block's cells, hold buffers 2.5% of
its cell area, IR drop summed over the levels 2.00% (VDD) and 2.09% (VSS)
against 3%, and no wires on reserved tracks, padding faults or trunk segments
off their layers at either level. The scan shift simulation passes through
every chain at both levels.

The partition is 0.92 um wider than before, since its outline follows the
synthesized area at 52% utilization, and the die is 287.604 x 206.010 um
(1.40:1).
