Run 24: spare cells in the base layers of both levels
=====================================================

Release 1.1 had no spare cells. This run put groups of spare cells into both
levels before their first placement (the design plan, Spare cells), routed
both levels again and signed them off. The function, RTL, testbench, ports,
scan ports and chain balance, outlines, floorplans and locked limits did not
change.

The first build of this run, made in the work tree as the spare cells were
written (commits c296348 to cc03a63), was lost with its machine before the
top's sign-off had been recorded. The figures below come from a rebuild of
commit 8e8fe4a, whose design files are those of cc03a63, from an empty build
folder in the work tree at 8 threads (``make top-gds THREADS=8
ROUTE_THREADS=8``, 12:30 to 12:50 on 2026-12-21), followed by ``signoff run
--record`` at both levels, ``make targets-part``, ``make targets-top`` and
``make runs-pictures``. A second build of the same commit in a fresh clone,
at the same thread counts and beside it, gave byte for byte the same
synthesized netlists, final DEF, database, netlist and GDS of both levels,
and the same partition LEF and slow-corner Liberty view (compared by
SHA-256). The partition's sign-off figures equal those that the lost build
had recorded.

Stages redone
-------------

* Partition: synthesis and the floorplan are byte for byte release 1.1's
  (compared with a build of 4c56adc to the floorplan, by SHA-256). The
  spare groups enter at global placement, so global placement and every
  stage after it ran again: placement, clock tree, routing, the ECO stage,
  GDS, the abstract and the timing views.
* Top: the partition's timing views changed, so the top was synthesized
  again (21,866 cells by sign-off's count, was 21,747) and every stage after
  synthesis ran again, the floorplan included (its database has the same
  outline, macros and partition places as release 1.1's).

The top's detailed routing took 13 min 18 s and ended with 0 violations;
its log shows 39 violations left before the last passes of iteration 17.

Spare groups
------------

The spare report of each level (``make targets``, from the routed DEF):

::

  spare cells of trk_part in build/trk_part/final.def
  groups: 22 found of 22, each exactly the mix of 23 cells, 0 other spare_ cells: pass
  ties: 880 inputs on a TIELO of their own group, 44 flop clocks on the clock tree, 418 outputs open, 88 tie outputs in use: pass
  placement: 506 of 506 spares FIXED: pass
  spare cells of trk_top in build/trk_top/final.def
  groups: 40 found of 40, each exactly the mix of 23 cells, 0 other spare_ cells: pass
  ties: 1600 inputs on a TIELO of their own group, 80 flop clocks on the clock tree, 760 outputs open, 160 tie outputs in use: pass
  placement: 920 of 920 spares FIXED: pass

.. list-table::
   :header-rows: 1

   * - Kind
     - A group
     - ``trk_part`` count / largest distance
     - ``trk_top`` count / largest distance
   * - ``SDFHx1``
     - 2
     - 44 / 21.76 um
     - 80 / 17.39 um
   * - ``INVx1``, ``INVx2``
     - 2, 1
     - 44, 22 / 21.98, 21.95 um
     - 80, 40 / 17.79, 17.95 um
   * - ``BUFx2``
     - 2
     - 44 / 21.82 um
     - 80 / 18.20 um
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - 44, 44 / 21.84, 21.84 um
     - 80, 80 / 18.04, 18.36 um
   * - ``AND2x2``, ``OR2x2``
     - 1, 1
     - 22, 22 / 21.84, 21.84 um
     - 40, 40 / 17.79, 18.12 um
   * - ``AOI22x1``, ``OAI22x1``
     - 1, 1
     - 22, 22 / 22.11, 21.73 um
     - 40, 40 / 18.12, 17.47 um
   * - ``AO21x1``, ``AO22x1``, ``XOR2x2``
     - 1, 1, 1
     - 22, 22, 22 / 22.00, 21.87, 21.92 um
     - 40, 40, 40 / 17.68, 18.14, 17.55 um
   * - ``TIELOx1``, ``TIEHIx1``
     - 4, 1
     - 88, 22 / 21.55, 22.09 um
     - 160, 40 / 18.20, 18.41 um
   * - all
     - 23 cells, 2.43 um2
     - 506 cells, 53.6 um2 (2.1% of 2,505.5 um2)
     - 920 cells, 97.4 um2 (2.0% of 4,848.7 um2)

The distance is from any logic cell to the nearest spare of that kind,
centre to centre along the axes, against the plan's 30 um. The block holds
128 groups, 2,944 spare cells and 311.7 um2 (2.1% of its 14,870.9 um2 of
cell area).

The check was seen to fail on a copy of this run's partition DEF with the
23 components of group 7 removed (exit status 1):

::

  groups: 21 found of 22, each exactly the mix of 23 cells, 0 other spare_ cells: FAIL
    group 7 is missing
  error: net clknet_leaf_21_clk reaches spare_7_flop_0, which is not a component

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure (flow reports)
     - Release 1.1 (run 23)
     - This run
   * - partition cells, flops, cell area
     - 15,510, 3,349, 2,442.3 um2
     - 16,089, 3,393 (44 spare), 2,505.5 um2
   * - partition setup / hold WNS after the ECO stage
     - 
     - +38.6 / +9.2 ps
   * - partition hold cells
     - 2.0% of cell area
     - 721, 54.3 um2, 2.2%
   * - top cells, flops, cell area
     - 35,116, 5,470, 4,717.4 um2
     - 36,484, 5,550 (80 spare), 4,848.7 um2
   * - top setup / hold WNS after the ECO stage
     - +67.9 / +8.9 ps (run 22)
     - +58.3 / +6.4 ps
   * - top hold cells
     - 221, 17.2 um2
     - 410, 34.1 um2
   * - DRC markers, antennas, reserved-track wires, trunk segments off layer, padding faults
     - 0 at both levels
     - 0 at both levels

Sign-off
--------

``signoff run signoff/trk_part.toml --out build/signoff_part_final -j 6
--record``, then the same for the top with ``-j 12``:

::

  SIGNOFF PASS trk_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS trk_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.1 (run 23)
     - This run
   * - ``trk_part`` setup / hold, worst over modes and corners
     - +66.2 / +7.0 ps
     - +49.3 ps (func, SS, ``u_carr_nco.carr_phase[1]`` to
       ``g_lane[5].u_lane.octant[2]``) / +4.5 ps (FF)
   * - ``trk_top`` setup / hold
     - +77.0 / +9.3 ps
     - +68.5 ps (func, SS, ``u_meas.s8_scaled[0]`` to
       ``u_meas.s9_smooth[40]``) / +8.9 ps (shift, FF, ``scan_in[17]`` to
       ``u_dump_arb.out_sums[50]``)
   * - power at TT, partition / block
     - 43.10 / 206.03 mW
     - 43.19 / 206.65 mW
   * - wire, partition / top
     - 140,757 / 407,714 um
     - 141,888 / 419,724 um
   * - cell area, partition / top
     - 2,442.3 / 4,717.4 um2
     - 2,505.5 / 4,848.7 um2

``runs/signoff.csv`` holds the new figures of both levels.

Equivalence and the ``rtl`` check, as sign-off ran them: at the partition,
``equiv`` proved 282 of 282 outputs and the next states, clocks and resets
of 3,349 of 3,349 registers equal to the synthesized netlist, and ``rtl``
the same against the RTL (59 of 11,117 compare points rest on 20,000 random
cycles, as in release 1.1); at the top, 162 of 162 outputs and 5,470 of
5,470 registers, both checks. The counts are the synthesized netlist's
registers: the spare flops are not in it, drive no pin of the final
netlist, and stand outside every compared cone, so both checks passed with
no ``[[allow]]`` entry. ``structure`` found no unlisted constant output,
unread input, undriven net or fighting drivers at either level.

Targets
-------

``make targets-part`` and ``make targets-top``:

::

  targets of part: 0 of 8 checks failed
  targets of top: 0 of 7 checks failed

  setup func ss: wns 49.3 ps / hold func ss: wns 29.2 ps
  setup func ff: wns 276.8 ps / hold func ff: wns 9.8 ps
  setup shift ss: wns 4865.0 ps / hold shift ss: wns 24.5 ps
  setup shift ff: wns 5897.8 ps / hold shift ff: wns 2.2 ps
  clk insertion: 350.0 ps at most from the clk port of trk_top over 18844 flops (target 590): pass
  clk skew: 47.7 ps over flops, u_part_se/u_cfg_slave.request_wdata[29]$_DFF_P_/CLK to u_obs_buf.drop_epoch$_SDFF_PP0_/CLK (target 100): pass
  slvt block: 6.8% of cells (6859 of 100840, limit 35%): pass
  hold buffers trk_part: 2.2% of cell area (721 buffers, 54.3 of 2505.5 um2, limit under 10%): pass
  hold buffers trk_top: 0.7% of cell area (410 buffers, 34.1 of 4848.7 um2, limit under 10%): pass
  hold buffers block: 1.7% of cell area (3294 buffers, 251.4 of 14870.9 um2, limit under 10%): pass
  ir VDD summed over trk_top and trk_part: 2.368% (limit 3%): pass
  ir VSS summed over trk_top and trk_part: 2.403% (limit 3%): pass
  reserved tracks: 0 wires (both levels): pass
  padding: 0 neighbours closer than one site to a padded cell (both levels): pass
  clock trunks: 0 segments off their layers (both levels): pass
  balance clk: 18 chains of 1032 to 1033 flops, mean 1032.7, 0.06% from the mean (at most 5%): pass
  scan shift trk_top: 20 chains of 92 to 1033 flops, 23734 bits checked at the far end, 0 mismatches: pass

The insertion and skew figures count every ``clk`` flop, the 256 spare
flops of the block included (18,844 against 18,588 in release 1.1). The
latest flop is 10 ps later than in release 1.1 (350.0 against 340.0 ps), and
the earliest partition flop arrives at 302.3 ps, so skew rose from 34.8 to
47.7 ps; the top's tree has 80 sinks more, and the cause inside the tree was
not traced further.

Flat hold in the test mode at FF is +2.2 ps on the path that sign-off
reports at +8.9 ps, from ``scan_in[17]`` to ``u_dump_arb.out_sums[50]``/SI.
Both take the port's budget at the mean clock arrival: the flat session
takes the mean over all 19,158 register clock pins, which falls on a flop
whose clock arrives at 165.2 ps, and sign-off, which sees the top alone,
takes one at 171.9 ps. The path itself is the same. In release 1.1 flat
hold in this mode was +8.8 ps, inside a partition.

Per level, the partition's SLVT share is 5.8% (931 of 16,089; 6.6% in
release 1.1) and the top's 8.6% (3,135 of 36,484; 8.5%). Static IR at the
partition 0.578% (VDD) and 0.597% (VSS), at the top 1.791% and 1.806%.

What the spares cost
--------------------

* Cell area: 53.6 um2 a partition and 97.4 um2 at the top, 311.7 um2 in the
  block. The partition's cell area rose by 63.2 um2 and the top's by 131.3
  um2; the rest of the rise is repair and hold cells of the new placement
  (the top's hold cells rose from 17.2 to 34.1 um2).
* Leakage of the spare cells at TT, from OpenSTA's ``report_power
  -instances`` on the final netlists (a one-off session, not kept): 50.7 nW
  a partition and 92.1 nW at the top, 0.29 uW in the block, against 1.043 mW
  of leakage in a partition (most of it in the SRAMs).
* Power at TT in sign-off's workload run: +0.09 mW a partition (43.10 to
  43.19 mW) and +0.62 mW for the block (206.03 to 206.65 mW). The spare
  flops' clock pins and the tree's added branches are most of it, since the
  spare inputs are tied and do not toggle.
* Timing: partition setup fell from +66.2 to +49.3 ps and hold from +7.0 to
  +4.5 ps, the top's setup from +77.0 to +68.5 ps and hold from +9.3 to +8.9
  ps; every mode and corner is met.

Not run
-------

Sign-off with the release bars (run 26), the hand-off views and their
read-back (run 26), and a trial of a spare at the top (the rehearsal of run
25 uses the partition's).
