Run 22: balanced scan chains at the top
=======================================

Release 1.0.1's top had two ``clk`` chains of 2,596 flops each beside sixteen
partition chains of 837 or 838, so a pattern took 2,596 shift cycles. This
run rebuilt the top with the chains balanced: each chain that leaves a
partition's ``scan_out`` pin goes on through a segment of the top's own
``clk`` flops before its port, and the rest of the top's ``clk`` flops form
chains 16 and 17. Ports, clocks, the partition and the locked limits did not
change. The run was made in the work tree, from the build of release 1.0.1
(run 21), at 8 threads for the layout stages, with the sources that were
then committed unchanged as fa38f47 to d4fafe7. The first rebuild below ran
without the net rename, the ``scan_en`` budget and the trunk ECO.

Chain plan
----------

The stitch runs at global placement, after the first placement by wire
length (``flow/scan.tcl``, ``flow/global_place.tcl``). At the top the 18
``clk`` chains share the 13,396 partition flops and the 5,192 top flops,
18,588 in all, so their totals are 1,033 (ports 0 to 11) and 1,032 (ports 12
to 17); a segment takes the total less its partition chain. The top's flops
are ordered in a serpentine over columns of 2.7 um, since they stand in the
spine's two 19 um strips beside the partitions and in the channel between
them, and the chains end at ports on the south edge. The segments and chains
16 and 17 take consecutive pieces of that order. The order of the pieces
starts from where each chain begins along the serpentine (the partition pin,
or the ``scan_in`` port) and is then improved by swapping and moving pieces
while the Manhattan stitch wire shrinks; each piece is threaded in the
shorter direction. ``clk_adc`` (port 18) and ``clk_reg`` (port 19) keep one
chain each, cut from the same column serpentine.

Before choosing the columns, the stitch wire of the ``clk`` chains was
estimated on a dump of release 1.0.1's first placement of the top (run 21's
build), Manhattan between cell centres and the pins' corners, by a one-off
script that was not kept; its figures run about 4% above the flow's own for
the same plan, and they served only to compare the serpentines:

.. list-table::
   :header-rows: 1

   * - Serpentine
     - Stitch wire (um)
   * - release 1.0.1's plan (rows of 10.8 um, partition chains straight to their ports)
     - 19,895
   * - balanced, rows of 10.8 um
     - 20,595
   * - balanced, rows of 2.7 um
     - 14,161
   * - balanced, columns of 5.4 um
     - 14,672
   * - balanced, columns of 3.24 um
     - 13,713
   * - balanced, columns of 2.7 um
     - 13,247
   * - balanced, columns of 2.16 um
     - 13,828

The flow's chain report (``build/trk_top/reports/scan_chains.rpt``) of this
run, with ``clk_adc`` and ``clk_reg`` included:

::

  clock port block block_flops own_flops flops wire_um
  clk 0 u_part_nw 837 196 1033 400.4
  clk 1 u_part_nw 837 196 1033 381.5
  clk 2 u_part_nw 837 196 1033 386.4
  clk 3 u_part_nw 838 195 1033 452.6
  clk 4 u_part_sw 837 196 1033 470.9
  clk 5 u_part_sw 837 196 1033 395.7
  clk 6 u_part_sw 837 196 1033 351.3
  clk 7 u_part_sw 838 195 1033 461.6
  clk 8 u_part_ne 837 196 1033 403.8
  clk 9 u_part_ne 837 196 1033 402.0
  clk 10 u_part_ne 837 196 1033 351.9
  clk 11 u_part_ne 838 195 1033 427.2
  clk 12 u_part_se 837 195 1032 530.3
  clk 13 u_part_se 837 195 1032 702.4
  clk 14 u_part_se 837 195 1032 495.9
  clk 15 u_part_se 838 194 1032 433.7
  clk 16 - 0 1032 1032 3785.3
  clk 17 - 0 1032 1032 1865.8
  clk_adc 18 - 0 186 186 749.9
  clk_reg 19 - 0 92 92 549.1
  # stitch wire 13997.7 um
  # stitch wire of release 1.0.1 21908.7 um, added -7911.0 um

The stitch wire of a segment includes the wire from the partition pin and
to the port, at least the 57 um (south partitions) or 155 um (north
partitions) between them. Against release 1.0.1's plan on the same
placement the stitch is 7.9 mm shorter, mostly because the columns give
shorter steps than release 1.0.1's rows. After routing, the top's whole
wire length is 407,714 um against 417,827 um in release 1.0.1 (sign-off's
routing figure, runs 19 and 21), 10.1 mm or 2.4% less.

.. list-table::
   :header-rows: 1

   * - Chains
     - Release 1.0.1
     - This run
   * - 0 to 15 (``clk``)
     - 837 or 838, the partition chain alone
     - 1,032 or 1,033: the partition chain and a top segment of 194 to 196
   * - 16, 17 (``clk``)
     - 2,596 each
     - 1,032 each
   * - 18 (``clk_adc``), 19 (``clk_reg``)
     - 186, 92
     - 186, 92
   * - shift cycles a pattern (longest chain)
     - 2,596
     - 1,033

Stages redone
-------------

The partition's flow settings and the stitch script changed, so the
partition ran again from its floorplan. Its databases, DEF, netlist, GDS,
LEF, timing views and parasitics came out byte for byte those of release
1.0.1 (compared with ``cmp`` against run 21's build). Neither level was
synthesized again. The top's floorplan ran again and its database is byte
for byte release 1.0.1's; global placement and every stage after it were
redone: placement, clock tree, routing, the ECO stage, GDS, the timing views
and the hand-off views.

First rebuild
-------------

The first rebuild of the top, with the stitch alone changed, failed three
checks:

* Sign-off's structure check found 16 nets with drivers that can fight:
  the net from each partition's ``scan_out`` pin to its segment kept the
  name of the port it had left, and a netlist reads a net of that name as
  the port's. The stitch now renames it ``scan_through_N``.
* Sign-off's slack check failed hold in the test mode by 24.2 ps (FF),
  from ``scan_en`` to the SE pin of ``u_dump_arb.out_sums[55]``, through
  a buffer that setup repair had put on the ``scan_en`` net. The layout's
  constraints gave ``scan_en`` no input delay, so its own paths had no hold
  check and no repair; release 1.0.1 met it by the chance of its buffer
  tree. The layout's constraints now give ``scan_en`` the test mode's early
  budget against each clock.
* The project's routed-rule script found one clock trunk segment, 0.13 um on
  M5 on ``clknet_6_1__f_clk``, 1.6 um from the nearest pin of its net. The
  flow's own count had passed it, since it counted only wires longer than
  1 um off the trunk layers. The flow now counts as the target script does,
  and the ECO stage removes the wire of such a net and routes it again with
  every other wire held. On that first routed database the ECO stage routed
  the net again in 2 min 25 s, leaving no trunk wire off its layers and no
  DRC marker, and the target script passed it. On the second rebuild the
  router left no such net, so the ECO stage had nothing to do.

The second rebuild, with the three fixes, is the one reported below.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure (flow reports)
     - Release 1.0.1
     - This run
   * - setup WNS after placement / the tree / the ECO stage
     - +40.3 / +27.7 / +69.5 ps
     - +45.2 / +37.5 / +67.9 ps
   * - hold WNS after the ECO stage
     - +9.3 ps
     - +8.9 ps
   * - hold cells at the top
     - 210, 16.2 um2
     - 221, 17.2 um2
   * - cells, cell area at the top
     - 35,443, 4,750.2 um2
     - 35,116, 4,717.4 um2
   * - SLVT cells at the top
     - 8.7%
     - 8.5%
   * - DRC markers, antennas, reserved-track wires, trunk segments off layer, padding faults
     - 0, 0, 0, 0, 0
     - 0, 0, 0, 0, 0

Sign-off
--------

``signoff run signoff/trk_top.toml --record`` on the rebuilt top:

::

  SIGNOFF PASS trk_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +77.0 ps (func, SS), hold +9.3 ps (func and shift, FF), every mode and
corner met; the test mode's worst setup is 5.63 ns (SS). The equivalence
check proved the final netlist equal to the synthesized one with
``scan_en`` = 0 (162 of 162 outputs, 5,470 of 5,470 registers; the scan
outputs are not compared), and so did the check against the RTL. Static IR
at the top 1.787% (VDD) and 1.802% (VSS), power 206.0 mW, wire 407,714 um.
``runs/signoff.csv`` took the top's new figures; the partition's are
unchanged. The partition's sign-off was not run again here, since its
inputs are byte for byte those of run 21; the release run signs off both
levels.

Crossings out of the partitions
-------------------------------

The 16 paths from a partition's last flop through its ``scan_out`` pin into
the first flop of its segment are timed in the test mode by sign-off's slack
check (hierarchical, with the partition's timing view) and by the project's
flat timing (``make targets``). Their worst slacks:

.. list-table::
   :header-rows: 1

   * - Test mode
     - Setup, hierarchical / flat
     - Hold, hierarchical / flat
   * - SS
     - +9,422.8 / +9,432.8 ps
     - +159.3 / +156.3 ps
   * - FF
     - +9,714.6 / +9,718.2 ps
     - +56.7 / +55.7 ps

The flat figures come from the flat timing script, which now reports them in
the test mode. The hierarchical ones come from an OpenSTA session on the
top's final netlist with the partition's timing view of the corner, the
parasitics of the sign-off run and the test mode's constraints, the same
inputs as sign-off's slack check; its worst hold over all paths, +9.3 ps at
FF, equals sign-off's. The session was:

::

  read_liberty <the kit's libraries of the corner and build/trk_part/abstract/trk_part_<corner>.lib>
  read_verilog build/trk_top/final.v
  link_design trk_top
  read_spef build/signoff_top_full/parasitics/<CORNER>.spef
  set ::clock_tree_built 1
  read_sdc constraints/trk_top.shift.sdc
  read_spef build/signoff_top_full/parasitics/<CORNER>.spef
  find_timing_paths -through [get_pins {u_part_*/scan_out*}] -path_delay max|min \
    -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint

No hold fix was needed on these paths: the partition's clock-to-output of
about 180 ps (FF) covers the skew between the partition's clock pin and the
segment's first flop.

Targets
-------

``make targets`` on both levels (the partition's checks on its unchanged
layout; the top's timing sessions also run separately beside it, with the
same results):

::

  targets of part: 0 of 7 checks failed
  targets of top: 0 of 6 checks failed

  setup func ss: wns 66.2 ps / hold func ss: wns 26.8 ps
  setup func ff: wns 283.4 ps / hold func ff: wns 8.8 ps
  setup shift ss: wns 4704.9 ps / hold shift ss: wns 26.8 ps
  setup shift ff: wns 5843.6 ps / hold shift ff: wns 8.8 ps
  clk insertion: 340.0 ps at most from the clk port of trk_top over 18588 flops (target 590): pass
  clk skew: 34.8 ps over flops (target 100): pass
  slvt block: 7.3% of cells (7060 of 97156, limit 35%): pass
  hold buffers trk_top: 0.4% of cell area (221 buffers, 17.2 of 4717.4 um2, limit under 10%): pass
  hold buffers block: 1.5% of cell area (2757 buffers, 214.9 of 14486.7 um2, limit under 10%): pass
  ir VDD summed over trk_top and trk_part: 2.364% (limit 3%): pass
  ir VSS summed over trk_top and trk_part: 2.399% (limit 3%): pass
  reserved tracks: 0 wires on the 1223 reserved M7 tracks: pass
  padding: 0 neighbours closer than one site to a padded cell: pass
  clock trunks: 0 segments of 40 trunk nets (of 337 clock nets) off M6 and M7: pass

Against release 1.0.1 (run 19): insertion 340.0 ps (339.9), skew 34.8 ps
(43.3), flat setup +66.2 ps and hold +8.8 ps (the same), SLVT 7.3% (7.4%),
the top's hold buffers 0.4% (0.3%) and the block's 1.5% (the same), IR
2.364% and 2.399% (2.36% and 2.40%).

Scan shift check
----------------

``make targets-top-scan`` on the routed netlists traced all 20 chains,
compared them with the flow's chain report row by row, checked the balance
and shifted random bits through every chain:

::

  chains trk_top: 20 chains hold 5470 of its 5470 scan flops: pass
  flow report of trk_top: clk chain 0, 837 flops through u_part_nw and 196 own, 1033 in all; traced 837 through u_part_nw and 196 own: pass
  ...
  flow report of trk_top: 20 chains listed, 0 of the netlist's 20 missing: pass
  balance clk: 18 chains of 1032 to 1033 flops, mean 1032.7, 0.06% from the mean (at most 5%): pass
  scan shift trk_top: 20 chains of 92 to 1033 flops, 23734 bits checked at the far end, 0 mismatches: pass

The check was seen to fail on three bad inputs of this change, each run with
``make targets-top-scan`` and overrides of the netlist or report:

* a segment one flop short: in a copy of the routed top netlist, the SI pin
  of ``u_meas.reg_rdata[23]`` (position 901 of chain 0) was connected to the
  SI net of the flop before it, ``u_meas.reg_rdata[2]``, which dropped out
  of the chain. It failed ``chains trk_top: 20 chains hold 5469 of its 5470
  scan flops`` and the row of chain 0 (traced 195 own flops, 196 listed).
* two segments swapped: a copy of the chain report with the rows of ports 0
  and 15 exchanged after the port. Both rows failed (chain 0 listed 838
  through ``u_part_se`` and 194 own, traced 837 through ``u_part_nw`` and
  196 own).
* release 1.0.1's chains: its routed netlists of run 21 with a report in the
  new format that lists its chains as they are. The rows agreed, and the
  balance failed: ``18 chains of 837 to 2596 flops, mean 1032.7, 151.39%
  from the mean``.

Hand-off
--------

``make handoff handoff-check`` rebuilt the top's views (netlist, DEF, GDS,
LEF, the Liberty of each mode and corner, SPEF, SDC and the scan chain CSV)
and read each back: 0 of 3 read-back checks failed, and the model of each
mode and corner agreed with flat timing. The shift-mode model's chain 0 now
runs through ``u_part_nw`` and a top segment, 1,033 flops.

Not run
-------

Test pattern generation and fault coverage, so the shift cycles above are
the chain lengths, not a measured test time. Gate-level simulation of the
shift with delays.
