Release notes
=============

Release 1.1
-----------

Release 1.1 balances the block's scan chains. In release 1.0.1 the top's two
``clk`` chains held 2,596 flops each and the sixteen partition chains 837 or
838, so a tester shifted every pattern 2,596 cycles where about 1,033 would
do with the same ports and flops. Now each chain that leaves a partition's
``scan_out`` pin goes on through a segment of the top's own ``clk`` flops
before its port, and the rest of those flops form chains 16 and 17. The 20
scan ports, their clocks, the function, the partition and the locked limits
did not change. The README names the release commit. The figures below come
from run 23, ``make release`` in a clean checkout of d4fafe7, unless marked;
run 22 is the rebuild in the work tree that the release repeats.

Changes
~~~~~~~

* Scan plan (S1 in the review table). The stitch at the top's global
  placement gives the 18 ``clk`` chains 1,033 flops (ports 0 to 11) or
  1,032 (ports 12 to 17): a segment holds the chain's total less its
  partition chain. The top's flops are ordered in a serpentine over 2.7 um
  columns, which follow the spine's strips towards the south-edge ports; the
  segments and chains 16 and 17 take consecutive pieces of it, in the order
  where each chain starts along it, improved while the Manhattan stitch wire
  shrinks. ``clk_adc`` and ``clk_reg`` keep one chain each, cut from the same
  columns. The net from a partition pin to its segment is named
  ``scan_through_N``.
* Chain report. The flow's report lists per port the partition chain, the
  top segment, the total and the stitch wire, and the stitch wire of
  release 1.0.1's plan on the same placement.
* Scan check. The scan shift check of ``make targets`` now fails on a row of
  the flow's report that differs from the traced netlist, on a chain that
  the report leaves out, and on chains of one clock more than 5% from their
  mean. Flat timing reports the paths out of the partitions' scan outputs.
* Layout constraints. ``scan_en`` takes the test mode's early budget against
  each clock, so that its own paths get hold repair. Release 1.0.1 met its
  hold by the chance of its buffer tree; the first rebuild of the top missed
  it by 24 ps (run 22).
* ECO stage. A clock trunk wire off the trunk layers and not within 1 um of a
  pin of its net now counts in the flow as in the target script, and the ECO
  stage routes such a net again with every other wire held. The first
  rebuild left one, 0.13 um on M5, which the ECO stage removed (run 22); the
  released layout has none before the ECO stage.

Only the top's layout changed: global placement and every stage after it,
the timing and hand-off views. The partition's layout, netlist and views
are byte for byte those of release 1.0.1.

Scan chains
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Chains
     - Release 1.0.1
     - Release 1.1
   * - 0 to 15 (``clk``), partition p on 4p to 4p+3
     - the partition chain: 837, 837, 837, 838
     - the partition chain and a top segment of 194 to 196 flops: 1,033
       (ports 0 to 11) or 1,032 (12 to 15)
   * - 16, 17 (``clk``)
     - 2,596 each
     - 1,032 each
   * - 18 (``clk_adc``), 19 (``clk_reg``)
     - 186, 92
     - 186, 92
   * - shift cycles a pattern (the longest chain)
     - 2,596
     - 1,033

The integration notes (Scan) list the chain of every port. The stitch wire at
the first placement is 14.0 mm against 21.9 mm for release 1.0.1's plan on
the same placement, and the routed top's wire is 407,714 um against 417,827
um (run 22; release 1.0.1's from runs 19 and 21).

Figures
~~~~~~~

Timing and power rest on the SRAMs' typical-only views and are estimates
where an SRAM takes part.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``trk_part``
     - ``trk_top``
   * - sign-off with the release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack, worst over modes and corners
     - +66.2 ps (SS)
     - +77.0 ps (SS), was +85.5
   * - hold slack, worst over modes and corners
     - +7.0 ps (FF)
     - +9.3 ps (FF), was +9.1
   * - paths out of the partitions' scan outputs, test mode (run 22)
     - 
     - setup +9,422.8 ps (SS), hold +56.7 ps (FF) hierarchically; +9,432.8
       and +55.7 ps flat
   * - scan shift, all chains (``make targets``)
     - 4 chains, 0 mismatches
     - 20 chains of 92 to 1,033 flops, 0 mismatches
   * - wire length
     - 140,757 um
     - 407,714 um, was 417,827
   * - power at TT (workload run)
     - 
     - 206.0 mW for the block, was 206.1

The block's targets, each with its new figure: core clock insertion at most
340.0 ps (was 339.9), skew 34.8 ps (was 43.3), flat setup +66.2 ps and hold
+8.8 ps, SLVT 7.3% of cells (was 7.4%), hold buffers 1.5% of cell area
(top 0.4%, was 0.3%), static IR summed over the levels 2.36% VDD and 2.40%
VSS, no wire on a reserved track, no padding fault and no clock trunk off its
layers at either level.

Known limits
~~~~~~~~~~~~

Those of release 1.0.1 stay. Added:

* Test time. The shift cycles above are chain lengths. No test patterns were
  generated, so the block's test time and fault coverage were not measured.
* Stitch estimate. The column width was chosen on an estimate of the stitch
  wire at release 1.0.1's first placement (run 22); the flow's chain report
  gives the stitch wire at each run's first placement, before timing-driven
  placement moves the flops.
* ECO route of clock trunks. It was seen to work on one database, the first
  rebuild of run 22; the released layout did not need it.

Not run
~~~~~~~

As for release 1.0.1. Also not run: test pattern generation, and a
gate-level simulation of the shift with delays.

Release 1.0.1
-------------

Release 1.0.1 closes the bench gaps that release 1.0 listed. The design, its
layouts and its hand-off views are those of release 1.0. No bench or proof
found a fault, so no RTL, constraint or layout script changed and no ECO was
made. The README names the release commit. The figures below come from run
19, ``make release`` in a clean checkout of e02f4b7, which rebuilt both
levels from the RTL byte for byte as run 17 and signed them off with the
release bars and the new benches.

Changes
~~~~~~~

* Sums. The interface derives the largest exponent of the sums' block
  floating point that inputs can give (Range of the sums): 9 over one epoch,
  10 across a strobe lost in a sample domain reset. A unit bench of the
  measurement unit, run by CI, checks the encoder over exponents 0 to 13 and
  every rounding edge, and fails on an inverted rounding bit. The top case
  ``sums_range`` drives strong, aligned signals onto the rounding edges of
  exponents 0 to 10 and compares all ten sums of every channel.
* Partition. The reference model times the partition's passes, turns and
  dump buffer, with ``overrun``, ``dump_overflow``, register 17, skipped
  blocks and dropped dumps, and the generator takes them from it. Three
  partition cases run an overrun across ring reads on both sides of each
  edge that the interface names, two swaps within one pass and a swap one
  cycle after the cycle between two passes.
* Mutants. ``sums_range`` kills the top's stuck bit 9 of the threefold
  carrier rate. ``make formal`` proves that the dump arbiter's retry arm for
  a missing beat 1 is never taken.
* Interface. Dumps across a skipped block are stated to be exact.

Run 18 records what each new bench and case covers and how each was seen to
fail on a bad input.

Figures
~~~~~~~

All from run 19 unless marked. Every figure of the layouts equals release
1.0's, since the layouts are byte for byte those of run 17. Timing and power
rest on the SRAMs' typical-only views and are estimates where an SRAM takes
part.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``trk_part``
     - ``trk_top``
   * - sign-off with the release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack, worst over modes and corners
     - +66.2 ps (SS)
     - +85.5 ps (SS)
   * - hold slack, worst over modes and corners
     - +7.0 ps (FF)
     - +9.1 ps (FF)
   * - line and branch coverage
     - 100% / 99.6%
     - 99.0% / 98.2%
   * - mutants killed, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - RTL bench, all runs (sign-off's bench check)
     - 4.3 s
     - 25.4 s of the 40 s allowed
   * - encoder unit bench (run 18)
     - 
     - 1,093 vectors, exponents 0 to 13
   * - dump bus proof (run 18)
     - 
     - k-induction, closed at length 6

The targets of the block are those of release 1.0 (run 19 repeats each
figure of run 17): core clock insertion at most 339.9 ps, skew 43.3 ps, flat
setup +66.2 ps and hold +8.8 ps, SLVT 7.4% of cells, hold buffers 1.5% of
cell area, static IR summed over the levels 2.36% VDD and 2.40% VSS, no wire
on a reserved track, no padding fault, no clock trunk off its layers, and
all 20 scan chains shift with 0 mismatches.

Known limits
~~~~~~~~~~~~

The limits of release 1.0 below stay, except those on the sums, the
partition cases and the top's mutants, which this release closes. Added or
changed:

* Sums. Exponents 11 to 13 need two or more separate sample domain resets
  that each swallow a strobe within one integration, which the specification
  does not exclude. The top bench does not reach them (at least 29,120 words
  in one integration), so the unit bench alone checks them. The top case
  reaches only even sums, so the edges of odd sums are also checked by the
  unit bench alone.
* Mutants. One survivor stays at each level besides a control one: the
  partition's ``code_nco.sv:373`` label and ``ring.sv:35`` reset value
  (control), and the top's ``dump_arb.sv:117`` retry arm, now proved
  unreachable, and ``meas.sv:201`` load enable (control), each with the
  argument of run 15.
* Interface. Three passages stay open to more than one reading: the cycle in
  which register 17 steps, whether a register 8 write makes the dump after an
  unspecified turn exact, and whether unspecified turns keep the 264-cycle
  spacing of dumps. The model does not time the wait that a configuration
  access can add to an idle pass start.
* Bench time. The top bench's runs take 25 to 28 s together in sign-off's
  bench check (runs 18 and 19, each on a loaded machine), of the 40 s that
  sign-off allows them. On an idle machine after the release they took
  24.0 s, and the partition's 4.1 s (run 20).

Not run
~~~~~~~

As for release 1.0, and exponents 11 to 13 at the top.

Release 1.0
-----------

Release 1.0 hands the tracking correlator ``trk_top`` to chip integration as
one hard block: four placed copies of the partition ``trk_part``, 36 SRAMs,
one supply pair and 274 signal pins, in ASAP7 at 1.06 GHz. The README names
the release commit. The figures below come from run 17:
``make release`` in a clean checkout, which rebuilds both levels from the
RTL, signs them off with the release bars, and builds and reads back the
hand-off views. No design change went into the release after the closure of
run 15: the layouts of run 17 are byte for byte those of run 15.


Contents
~~~~~~~~

Committed, in the repository:

* the RTL of both levels (``rtl/``), frozen at e1654ad, and the bit-exact
  reference model (``model/``);
* the self-checking testbench and its generated cases (``tb/``, ``tests/``);
* the constraints of both levels in the functional and test modes
  (``constraints/``), the layout flow (``flow/``) and the tool include and
  synthesis script (``tools/``);
* the sign-off configuration, the specification's locked limits and the
  recorded figures (``signoff/``, ``runs/signoff.csv``);
* the specification, the interface, the signal processing, the review table
  and the integration notes (``doc/``), and the run records (``runs/``).

Built by ``make handoff`` into ``build/handoff``, not committed:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Files
   * - GDS
     - ``trk_top.gds`` (the block, the four partitions merged in, SRAMs as
       empty cells of their names), ``trk_part.gds``
   * - LEF
     - ``trk_top.lef`` (pins on the edges, M1 to M7 obstructed except the
       1,223 reserved M7 tracks), ``trk_part.lef`` as the top uses it
   * - Liberty
     - ``trk_top_ss.lib``, ``_tt``, ``_ff`` (functional mode) and
       ``trk_top_shift_ss.lib``, ``_tt``, ``_ff`` (test mode), with port arcs
       and the clock insertion delays as clock tree path arcs
   * - netlist
     - ``trk_top.v`` and ``trk_part.v``
   * - SPEF
     - ``trk_top_<corner>.spef`` and ``trk_part_<corner>.spef`` at SS, TT, FF
   * - SDC
     - ``trk_top.<mode>.<corner>.sdc`` for ``func`` and ``shift`` at SS, TT,
       FF, standing alone
   * - scan chains
     - ``trk_top.scan.csv``, ``trk_part.scan.csv`` (chain, ports, length,
       every flop in shift order) and their summaries
   * - rule reports
     - ``trk_top_rules.txt``, ``trk_part_rules.txt``

The integration notes say how to use them.


Figures
~~~~~~~

All from run 17 unless marked. Timing and power rest on the SRAMs'
typical-only views and are estimates where an SRAM takes part.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``trk_part``
     - ``trk_top``
   * - sign-off with the release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack, worst over modes and corners
     - +66.2 ps (SS)
     - +85.5 ps (SS)
   * - hold slack, worst over modes and corners
     - +7.0 ps (FF)
     - +9.1 ps (FF)
   * - cells after synthesis / routed
     - 13,097 / 15,510
     - 21,747 / 35,443
   * - power at TT (workload run)
     - 43.1 mW
     - 206.1 mW for the block
   * - static IR drop, VDD / VSS
     - 0.58% / 0.60%
     - 1.79% / 1.80%
   * - line and branch coverage
     - 100% / 99.6%
     - 99.0% / 98.1%
   * - mutants killed, all / control
     - 29 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - outline
     - 118.260 x 89.100 um, 52.0%
     - 312.876 x 192.240 um, 1.63:1, 60,147 um²

Targets of the block (the project's target scripts, run 17): core clock
insertion at most 339.9 ps (590 ps allowed), skew 43.3 ps (100 ps), flat setup
+66.2 ps and hold +8.8 ps, SLVT 7.4% of cells (35%), hold buffers 1.5% of cell
area (10%), static IR summed over the levels 2.36% VDD and 2.40% VSS (3%), no
wire on a reserved track, no padding fault, no clock trunk off its layers, and
all 20 scan chains shift with 0 mismatches.


Known limits
~~~~~~~~~~~~

* Size. The plan first estimated about 24,000 cells a partition. The
  partition has 13,097 cells after synthesis and 15,510 after routing. The
  planned sizes were corrected to the synthesized figures, and the design is
  neither padded nor cut to meet the estimate (design plan, Sizing parameter).
  The outline was sized again for the real partition (run 14).
* Eight lanes. This release builds the partition with eight lanes only. Four
  lanes stay an option of the reference model, with no RTL build.
* Spine. The top's spine is 72 um, wider than the plan's 50 um, to route every
  sum to the register port. The die is 1.63:1, inside the 1.55 to 1.65 of the
  outline check and the 62,000 um² goal.
* SRAMs. The kit has typical-only SRAM timing and no SRAM layout. Timing
  through SRAMs carries a 10% derate, SRAM power is an assumed figure, and the
  GDS holds the SRAMs as empty cells.
* Sums. The top bench reaches exponents 0 to 3 of the sums' block floating
  point only; larger exponents and rounding edges were checked only by a
  scratch test outside the repository.
* Partition cases. The partition's overrun across ring reads and two swaps
  within one pass are not run, and the reference model has no ``overrun`` or
  ``dump_overflow``.
* Mutants. Two mutants survive at each level; run 15 gives each with its
  argument. One of the top's (a stuck bit of the threefold carrier rate) is
  killed by the partition bench but not by the top bench.
* Test-mode timing. Until this release the test-mode constraints held
  ``scan_en`` at 1, which left the flops behind the clock gates without a
  rising clock edge in the timer, so sign-off did not check their test-mode
  paths (the project's flat timing script did, with the scan inputs
  selected). The constraints now time ``scan_en`` as an input (run 17); the
  layouts did not change, since the layout reads only the functional and flow
  constraints.
* Liberty model. Up to about 6 ps pessimistic against flat timing at
  ``obs_ready`` and ``reg_req``; at most 0.3 ps optimistic.


Not run
~~~~~~~

* Chip-level timing with the chip's own drivers, loads and clock arrivals.
* Test pattern generation and fault coverage; the scan chain files were read
  by the project's scripts only.
* Dynamic IR drop and electromigration.
* DRC and LVS with SRAM layout, which the kit does not have.
* Gate-level simulation with delays. Sign-off runs the bench on the
  synthesized and the final netlists of both levels without delays.
