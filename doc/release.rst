Release notes
=============

Release 1.3.1
-------------

Release 1.3.1 corrects the documents of release 1.3 on the observation port.
Its design is release 1.3's: the RTL, constraints, layout scripts, sign-off
configurations and testbench are those of 3a7e632, so the layouts, the
hand-off views and every figure of release 1.3 (run 31) stand unchanged. The
README names the release commit; run 32 records what was run for it.

Changes
~~~~~~~

* Interface of the tracking correlator, Observation port. A bank that
  becomes full while the other bank is not being read raises ``obs_valid``
  with its first record at the seventh ``clk`` edge after the edge that
  takes the block's word 255, and the first edge that can take the record
  is the eighth. Release 1.3 counted five edges from the edge at which the
  bank becomes full, which no port shows, and named a register that does not
  exist; the bank states are in ``OBS_STATE``.
* Same section. After a stall, the next record of the bank leaves at the
  fourth edge after the first edge that could have taken the waiting
  record, or at the edge after the waiting record leaves if that is later,
  and the rest one every four cycles. Release 1.3 said that the waiting
  record and the next always leave in consecutive cycles, which holds only
  after a stall of three edges or more.
* Signal processing, Observation banks. The block boundary acts on the bank
  states at the second ``clk`` edge after the edge that takes word 255, and
  the interface's bank paragraph points there.

Known limits
~~~~~~~~~~~~

Those of release 1.3. The corrected figures come from a trace of the RTL
(run 32); no bench checks the first-record latency or the timing after a
stall.

Not run
~~~~~~~

No layout, sign-off, simulation or hand-off run was made for this release,
since no input of the build changed (run 32). Everything release 1.3 did not
run stays not run.

Release 1.3
-----------

Release 1.3 mends the register port under a core reset of the minimum length
and gives ``scan_en`` a hold budget in the partition's layout constraints.
Both levels are laid out again from the RTL. No port, register address or
reset value changes, and the floorplans, outlines, scan ports and locked
limits are as in release 1.2.1. The README names the release commit. The
figures below come from run 31, ``make release`` in a clean checkout of
3a7e632, unless marked; run 30 is the same build in the work tree.

Changes
~~~~~~~

* Register bridge (R1 in the review table; Interface of the tracking
  correlator, Register port, Resets and Core reset alone). The core sets a
  reset mark on every core reset and keeps it until the register side
  returns it, each way through a two-flop synchronizer. While the register
  side sees the mark it holds ``reg_ack`` low and starts no request, and the
  core takes no request until the mark is clear and the return withdrawn.
  ``reg_ack`` therefore falls within its bound for a reset of 8 ``clk``
  cycles at any phase of ``clk_reg``, an access whose done the register side
  has taken is never performed again, and its read data stay unchanged until
  they are loaded into ``reg_rdata``. The two-flop sample of the core's
  reset in ``clk_reg`` is gone, and ``clk_reg`` has one flop more (scan
  chain 19 holds 93, was 92).
* Constraints. The bridge's crossing reasons name the mark and its return,
  and the reset pins' exceptions give their true reason: each pin reaches
  only the first flop of its synchronizer and the tester holds it while
  shifting and capturing. The partition's layout constraints give
  ``scan_en`` the test mode's early budget, as the top's do (R2).
* Testbench. ``bridge_reset_tb`` meets held reads and writes with core
  resets of 8 to 30 ``clk`` cycles at phases spread over a ``clk_reg``
  period and probes the bridge (``make bridge-reset``, in CI). The top
  bench counts the ``reg_ack`` bound from each fall of ``rst_n`` and adds
  the case ``rst_core_short``, which joins the run of ``rst_core``.
* Layouts. ``RELEASE_FROM=respin`` is the default, the ``[frozen]`` tables
  left both sign-off configurations, and ``signoff/pending`` is empty.
  Release 1.2.1's ECO path stays in the tree and runs at dbdf69d. The
  partition's overrun fix of release 1.2.1 is now synthesized logic, and
  the spare NAND2 that carried it is free again.
* Documents. The interface, signal processing, plan and integration notes
  close nine gaps and two false statements: the epoch strobe's merge rule,
  the channel field of registers 17 and 18, the cycle in which register 17
  steps, the index that ``Z`` takes, the gap bit after a core reset alone,
  the rated ``clk_adc`` period as the only one specified, the observation
  port's latency and its rate after a stall, the edge up to which an
  emptied bank serves the next epoch, the clear flag beside fresh, and what
  the tester controls of the resets.

Tests
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Test
     - Release 1.2.1's bridge
     - Release 1.3
   * - ``make bridge-reset``, ``ack``, seeds 1 to 4
     - 24 of 96 cases fail
     - 96 cases, 0 misses
   * - ``make bridge-reset``, ``replay``, seeds 1 to 4
     - 422 of 1,040 cases fail, 896 misses
     - 1,040 cases, 0 misses
   * - top bench, ``rst_core_short``
     - 6 of 20 phases fail
     - BENCH PASS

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
     - +49.6 ps (SS), was +49.3
     - +72.9 ps (SS), was +68.5
   * - hold slack, worst over modes and corners
     - +0.9 ps (FF, ``smp_data[88]``), was +4.5
     - +6.0 ps (FF), was +8.9
   * - equivalence with the synthesized netlist
     - 3,349 of 3,349 registers, 282 outputs
     - 5,473 of 5,473 registers, 162 outputs
   * - cells routed, cell area
     - 15,827, 2,493.8 um2
     - 35,832, 4,803.9 um2
   * - wire length
     - 142,341 um
     - 406,460 um
   * - power at TT (workload run)
     - 43.19 mW
     - 206.6 mW for the block
   * - coverage
     - lines 100%, branches 99.58%
     - lines 99.19%, branches 98.43%
   * - mutants caught, all and control draws
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20

The block's targets, each with its figure: core clock insertion at most
350.8 ps and skew 47.1 ps over all 18,846 ``clk`` flops; flat setup +49.6
ps and hold +6.0 ps; SLVT 5.8% of cells (partition 3.4%, top 10.1%); hold
buffers 1.3% of cell area (partition 1.6%, top 0.6%); static IR summed over
the levels 2.368% VDD and 2.403% VSS; no wire on a reserved track, no
padding fault and no clock trunk off its layers at either level; 18 ``clk``
chains of 1,032 or 1,033 flops and 0 mismatches over all 20;
``block_cycles`` 16,896; all 506 spares of the partition and 920 of the top
free, with reach of at most 22.22 um in the partition.

Known limits
~~~~~~~~~~~~

Those of release 1.2.1 stay, except the ones that came from its metal-only
layout: the top's ``frozen`` tool row and the 0.54 ps Liberty shifts. Added:

* The partition's hold margin is +0.9 ps, on input paths from
  ``smp_data`` whose capture clock passes the sample-data clock gate and
  arrives 29 ps after the mean arrival that the input delay takes. At the
  top, where the spine's registers drive those pins, flat hold is +6.0 ps
  over the whole block.
* ``reg_ack``'s bound after ``rst_n`` includes one edge for late
  resolution of the mark's synchronizer. For falls 6.4 to 10 ns after a
  ``clk_reg`` edge, ``reg_ack`` falls at the bound's edge itself if that
  synchronizer resolves late. Simulation has no metastability, so this edge
  is argued, not run.
* Sign-off's draw changed with the RTL, and two control mutants survive at
  the top, where release 1.2.1's draw left one. The draw of all mutants
  leaves the known one in the dump arbiter's retry arm, which ``make
  formal`` proves unreachable. Inverting the condition of the field load (``access_wdata``)
  makes it load in every cycle but the accept cycle, which changes nothing
  because the fields stay put from the accept until every use of the data,
  less than 20 cycles, and a new request needs a register reset of at least
  80 ns first. This one is argued, not proved. Inverting ``take_dump`` on
  ``s1_band`` changes nothing because the arbiter's band holds from the
  cycle before the dump is taken, and the next stage reads ``s1_band`` only
  at the edge after the take, since stages 4 to 9 carry dumps alone. ``make
  formal`` proves that the arbiter reaches OUT only through CHECK, so that
  its beat register, which loads only in ASK, holds in the cycle before
  every take. The measurement unit's half of the argument rests on reading
  its RTL.
* The bridge bench meets only top-register accesses with resets. Partition
  and measurement accesses in flight at a core reset, and short
  ``rst_reg_n`` pulses, are not in it, and the top bench checks
  ``obs_valid`` low only from the ninth ``clk`` edge of a core reset, later
  than the interface's bound.

Not run
~~~~~~~

As for release 1.2.1, except its ECO items. Also not run: the bridge bench
on the netlists, and any test of a reset at a late-resolving synchronizer.

Release 1.2.1
-------------

Release 1.2.1 takes one fix of the partition's function into the product
as a metal-only ECO on release 1.2's base layers. A swap in the one cycle
between two passes replaced the waiting block with no status bit set, so a
driver could not tell from register 16 that a block had been lost (run 25).
Such a swap now sets ``overrun`` as well. The RTL, model, bench and
interface change. The layouts of both levels are release 1.2's base layers
with the fix wired into a spare NAND2 of the partition: no cell was added,
removed, moved or resized at either level, and the ports, scan chains,
floorplans, outlines and locked limits are as in release 1.2. The README
names the release commit. The figures below come from run 29, ``make
release`` in a clean checkout, unless marked; run 27 is the same build in
the work tree and run 28 the rehearsal of an ECO at the top.

Changes
~~~~~~~

* Function (O1 in the review table; Interface of the tracking correlator,
  Overrun). ``overrun <= swap && (running || start_pending)`` in
  ``chan_seq``. A swap that finds a block waiting, while a pass runs or in
  the cycle between two passes, replaces that block and sets the sticky bit
  at the end of cycle P + 3, as a swap that finds a pass running does. Every
  skipped block now sets the bit. The model gives the new overrun event, and
  ``two_swaps`` expects register 16 to read 0x3 after the replacing swap and
  0x1 after the clearing write.
* Base layers. ``make base`` extracts release 1.2's commit (ee50959) into
  ``build/base/tree`` and runs that tree's own Makefile to the GDS of both
  levels at 8 threads, then checks 14 files against ``eco/base.sha256``
  (netlists, databases, DEF, GDS and the partition's views). The base is
  rebuilt rather than stored, because the project commits no netlist,
  database or GDS, and release 1.2's own files rebuild it byte for byte.
  Later changes to this tree's RTL or flow therefore cannot reach it.
* Release folders. ``build/release`` holds what a release signs off and
  hands over. With ``RELEASE_FROM=eco`` (the default) each level is the base
  with its committed ECO list (``eco/trk_part.eco``, none for the top)
  applied by the metal-only ECO stage, and the GDS and the views for the
  level above are written again. ``RELEASE_FROM=respin`` takes both levels
  from this tree's full flow instead, for a change that is not metal-only,
  and then the ``[frozen]`` tables leave both sign-off configurations.
* Synthesized netlist. ``build/release/trk_part/synth.v`` is the changed
  RTL's synthesis, which sign-off's ``equiv`` compares with the ECO's
  netlist. It is not laid out. The top's is release 1.2's, since the top's
  RTL did not change.
* Frozen layouts. Sign-off's ``[frozen]`` check holds the partition to
  release 1.2's routed DEF: ports, clock tree, placement, base layers, pins,
  pin order, outline, and the wires and vias of the ten layers that the fix
  does not reach. The top's layout is release 1.2's byte for byte, and
  sign-off refuses a start equal to the final layout, so ``signoff/pending``
  lists the top's ``frozen`` item as a tool row, and ``make frozen-top``
  compares the top's final DEF, netlist and database with release 1.2's
  sums instead.
* ECO stage. It reports the layers on which the changed nets' shapes
  differ. The spare report takes the ECO lists, lists the spares in use
  apart and measures reach to the free spares only. The flat timing
  sessions of ``make targets`` report the worst paths through every net
  that an ECO list connects.
* Top rehearsal. ``make eco-rehearsal-top`` repeats one fix of the top's
  status logic on release 1.2's routed top (run 28). No release contains
  it.

The ECO
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Result
   * - list
     - ``eco/trk_part.eco``: 7 edits on release 1.2's routed partition
   * - spare used
     - ``spare_16_nand2_1`` (``NAND2x1``, 3.0 um from the AND3 it feeds): A
       and B cut from ``spare_16_low_1`` and taken to the QN outputs of
       ``running`` (``_03116_``) and ``start_pending`` (``_03115_``), Y on
       the new net ``eco_overrun_waiting`` to pin A of ``_24040_``, which
       took ``_04169_`` (inverted ``running``)
   * - nets routed again
     - 5: ``_03115_``, ``_03116_``, ``_04169_``, ``eco_overrun_waiting``,
       ``spare_16_low_1``
   * - other nets whose wires changed
     - 0
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 at both levels
   * - masks touched
     - partition: 9, metal M1 to M5 and vias V1 to V4. Top outside the
       partitions: none. The four partitions share the one layout.
   * - routed partition's rules
     - 0 wires on reserved M6 tracks, 0 padding faults, 0 of 61 clock
       trunks off M5 and M6
   * - sign-off ``frozen``, partition
     - 17 of 17 items, each "0 changes" (ports, clock_tree, placement,
       base_layers, pins, pin_order, outline, and layers V0, V5, M6, V6, M7,
       V7, M8, V8, M9 and V9); cells_added, cells_removed, cells_resized and
       cells_moved 0, nets_rerouted 5
   * - sign-off ``frozen``, top
     - refused: "frozen.start is the final layout itself" (tool row in
       ``signoff/pending``); ``make frozen-top``: final DEF, netlist and
       database equal release 1.2's
   * - views for the top
     - partition LEF byte for byte release 1.2's; Liberty views within
       0.54 ps (SS) on the arcs of 85 pins; the top's LEF, functional
       Liberty views and constraints byte for byte release 1.2's, its test
       mode views within 0.01 ps

Paths through the change, slack in ps from the flat sessions of ``make
targets`` (the same in every copy of the partition at the top):

.. list-table::
   :header-rows: 1

   * - Through ``eco_overrun_waiting``
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - setup, ``running`` to ``overrun``
     - +655.7
     - +791.2
     - +9,712.7
     - +9,848.2
   * - hold, ``start_pending`` to ``overrun``
     - +124.3
     - +50.7
     - +124.3
     - +50.7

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
     - SIGNOFF FAIL on the ``frozen`` tool row alone, every other check
       passed
   * - setup slack, worst over modes and corners
     - +49.3 ps (SS), as in 1.2
     - +68.5 ps (SS), as in 1.2
   * - hold slack, worst over modes and corners
     - +4.5 ps (FF), as in 1.2
     - +8.9 ps (FF), as in 1.2
   * - equivalence with the synthesized netlist, and the ``rtl`` check
     - 3,349 of 3,349 registers, 282 outputs, against the changed RTL
     - 5,470 of 5,470 registers, 162 outputs
   * - scan shift, all chains (``make targets``)
     - 4 chains, 0 mismatches
     - 20 chains of 92 to 1,033 flops, 0 mismatches
   * - cells, cell area
     - 16,089, 2,505.5 um2, as in 1.2
     - 36,484, 4,848.7 um2, as in 1.2
   * - wire length
     - 141,909 um, was 141,888
     - 419,724 um, as in 1.2
   * - power at TT (workload run)
     - 43.19 mW, as in 1.2
     - 206.65 mW for the block, as in 1.2
   * - coverage, mutants (sign-off)
     - lines 100%, branches 99.58%, 29 of 30 and 19 of 20 caught, as in 1.2
     - lines 99.04%, branches 98.24%, 29 of 30 and 19 of 20 caught, as in 1.2

The block's targets, each with its figure: core clock insertion at most
350.0 ps and skew 47.7 ps over all 18,844 ``clk`` flops; flat setup +49.3
ps and hold +2.4 ps (was +2.2, at ``scan_in[17]`` in the test mode at FF);
SLVT 6.8% of cells; hold buffers 1.7% of cell area (partition 2.2%, top
0.7%); static IR summed over the levels 2.368% VDD and 2.403% VSS; no wire
on a reserved track, no padding fault and no clock trunk off its layers at
either level; 18 ``clk`` chains of 1,032 or 1,033 flops and 0 mismatches
over all 20; ``block_cycles`` 16,896. The spare report of the partition
lists ``spare_16_nand2_1`` as in use (``in use: 1 spares wired by eco
lists``, and a column of its own by kind), counts 43 free NAND2 cells of 44,
and measures the reach of each kind to the 505 free spares (21.55 to 22.11
um, limit 30). The top's 920 spares are all free. Sign-off's draw put no
mutant on the new term; three made by hand were each caught by the
partition bench (run 27).

Top rehearsal
~~~~~~~~~~~~~

Run 28 tried the ECO stage once at the top, outside the release, from a
patch of the top's status logic (``tests/eco/top_rehearsal.patch``) and the
list ``tests/eco/trk_top.eco``. ``sample_gap`` (bit 1 of the top's status
register) is also held set while the core sees the sample domain in reset,
``status_set = {..., gap_event || !adc_running, ...}``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Result
   * - spares used
     - ``spare_35_inv2`` (12.7 um from the synchronizer's buffer) and
       ``spare_16_and2`` (2.4 um from the AO331 in front of ``status[1]``)
   * - edits, nets routed again, other nets moved
     - 12, 6, 13 (the router made way for a 180 um wire on M6 and M7);
       cells added, removed, moved or resized 0
   * - layers changed
     - 13: M1 to M7 and V1 to V6
   * - changed paths
     - setup +459.6 ps (SS), hold +128.2 ps (FF), synchronizer to
       ``status[1]``
   * - bench
     - ``rst_adc`` and ``cfg_active`` fail with the released RTL, all 17
       items pass with the changed one
   * - sign-off, ``--only`` eight checks
     - ``frozen`` (7 of 7 items, 0 changes; nets_rerouted 19), ``equiv``,
       ``rtl``, ``routing``, ``drc``, ``lvs``, ``slack`` (+68.5 / +8.9 ps),
       ``bench``: 8 passed, SIGNOFF PARTIAL as a run of some checks is

Known limits
~~~~~~~~~~~~

Those of release 1.2 stay, except that the ECO stage has now been used on a
released partition and rehearsed at the top. Added:

* Sign-off's ``frozen`` check cannot judge a level that a release leaves
  unchanged. The top's item stays open as a tool row, and the SHA-256
  comparison of ``make frozen-top`` stands in for it. The release bars
  count that item as failed, so the top's release verdict is SIGNOFF FAIL
  with every other check passed, and ``make release`` exits 2 after
  building and reading back the hand-off views (run 29).
* The bench reads register 16 about 30 cycles after a replacing swap. No
  case reads the bit in the set cycle itself for that swap; the set cycle
  is the one that ``overrun_edges`` reads for a swap that finds a pass
  running, through the same flop.
* The partition's Liberty arcs on 85 pins moved by up to 0.54 ps. The
  paths were not traced to the rerouted nets.
* The top rehearsal's router moved wires of 13 other nets to make room for
  a 180 um wire, where the partition's fix moved none.

Not run
~~~~~~~

As for release 1.2. Also not run: a fix that uses a spare flop, an ECO of
both levels in one release, and the top rehearsal's crossing, electrical
and gate-level checks.

Release 1.2
-----------

Release 1.2 puts spare cells into the base layers of both levels and adds a
metal-only ECO stage that uses them. Release 1.1 had no spare cells, so a
logic fix found after the base layers were frozen would have needed a new
set of every mask. The function, RTL, testbench, ports, scan ports and their
1,032 and 1,033-flop balance, outlines, floorplans and locked limits did not
change. The README names the release commit. The figures below come from run
26, ``make release`` in a clean checkout of 9c7261f, unless marked; run 24
is the build in the work tree that the release repeats, and run 25 the
rehearsal of a fix.

Changes
~~~~~~~

* Spare cells (E1 in the review table; the design plan, Spare cells).
  Groups of 23 cells of one mix, chosen from the gates of the control logic
  at the drives synthesis uses there: two ``SDFHx1`` flops, ``INVx1`` (2),
  ``INVx2``, ``BUFx2`` (2), ``NAND2x1`` (2), ``NOR2x1`` (2), ``AND2x2``,
  ``OR2x2``, ``AOI22x1``, ``OAI22x1``, ``AO21x1``, ``AO22x1`` (a 2:1 mux
  with an inverter, since the kit has none), ``XOR2x2``, four ``TIELOx1`` and
  a ``TIEHIx1``. No spare clock gate: one on the tree would be a branch
  without sinks, and a tied one would need a clock connection in a fix. The
  groups stand on a square grid, 22 in each partition (22.1 um pitch) and 40
  at the top (17.2 um pitch, in the spine's strips, between its SRAM
  columns and in the channel), placed and fixed at global placement before
  the first placement pass. Each row keeps the block's padding rule. Inputs
  sit on a tie cell of their own row, outputs are open, and the tie nets are
  kept from repair. The spare flops take ``clk`` at a leaf of the tree and
  stay off the scan chains with SE and SI tied low. Every spare and tie net
  is named ``spare_``.
* Spare check. ``make targets`` reports every spare group of each routed
  level and fails on a missing or incomplete group, an input off its group's
  tie, a spare that is not fixed, or a kind farther than 30 um from any
  logic cell. The scan check counts the spare flops apart and still fails on
  any other flop off a chain.
* Metal-only ECO stage. ``make metal-eco ECO_LEVEL=LEVEL ECO_LIST=FILE``
  applies a list of pin disconnections and connections on existing cells to
  a level's released routed database, routes the changed nets again with
  every cell fixed, and writes the database, DEF, netlist, a report of the
  edits and nets and the changed paths' timing. It refuses a list that would
  add, remove, move or resize a cell, and saves nothing then.
* Rehearsal. ``make eco-rehearsal`` repeats one fix on the partition from
  committed test data (``tests/eco/``): a changed RTL in a copy of the
  tree, its synthesis, the ECO list, the GDS and sign-off's ``frozen``,
  ``equiv``, ``rtl``, ``routing``, ``drc``, ``lvs``, ``slack`` and ``bench``
  checks. It is not part of CI, and release 1.2 does not contain the change.

Both levels were laid out again. The partition's synthesized netlist and
floorplan are byte for byte release 1.1's, and it ran again from global
placement; the top was synthesized again, since the partition's timing
views changed, and ran again from synthesis (run 24).

Spare cells
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Groups, cells, area
     - Share of cell area
     - Largest distance from a logic cell to a spare of one kind
     - Spare leakage at TT
   * - ``trk_part`` (each)
     - 22, 506, 53.6 um2
     - 2.1% of 2,505.5 um2
     - 21.55 to 22.11 um
     - 50.7 nW
   * - ``trk_top``
     - 40, 920, 97.4 um2
     - 2.0% of 4,848.7 um2
     - 17.39 to 18.41 um
     - 92.1 nW
   * - block
     - 128, 2,944, 311.7 um2
     - 2.1% of 14,870.9 um2
     - within 30 um
     - 0.29 uW

Counts per kind and the place of each group are in run 24 and in the spare
report of ``make targets``. The leakage comes from a one-off OpenSTA session
on the final netlists (run 24).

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
     - +49.3 ps (SS), was +66.2
     - +68.5 ps (SS), was +77.0
   * - hold slack, worst over modes and corners
     - +4.5 ps (FF), was +7.0
     - +8.9 ps (FF), was +9.3
   * - equivalence with the synthesized netlist, and the ``rtl`` check
     - 3,349 of 3,349 registers, 282 outputs
     - 5,470 of 5,470 registers, 162 outputs
   * - scan shift, all chains (``make targets``)
     - 4 chains, 0 mismatches
     - 20 chains of 92 to 1,033 flops, 0 mismatches
   * - cells, cell area
     - 16,089, 2,505.5 um2, was 15,510 and 2,442.3
     - 36,484, 4,848.7 um2, was 35,116 and 4,717.4
   * - wire length
     - 141,888 um, was 140,757
     - 419,724 um, was 407,714
   * - power at TT (workload run)
     - 43.19 mW, was 43.10
     - 206.65 mW for the block, was 206.03

The equivalence and ``rtl`` checks count the synthesized netlist's
registers. The spare flops are not in it and drive no pin, so they stand
outside every compared cone, and both checks passed without an ``[[allow]]``
entry.

The block's targets, each with its new figure (run 26): core clock
insertion at most 350.0 ps (was 340.0) and skew 34.8 ps rose to 47.7 ps,
both over all 18,844 ``clk`` flops with the 256 spare flops counted; flat
setup +49.3 ps and hold +2.2 ps (was +66.2 and +8.8); SLVT 6.8% of cells
(was 7.3%); hold buffers 1.7% of cell area (partition 2.2%, top 0.7%);
static IR summed over the levels 2.368% VDD and 2.403% VSS (was 2.364% and
2.399%); no wire on a reserved track, no padding fault and no clock trunk off
its layers at either level; 18 ``clk`` chains of 1,032 or 1,033 flops.

What the spares cost: 311.7 um2 of cell area in the block, 0.29 uW of
leakage, and 0.62 mW of power at TT, most of it in the spare flops' clock
pins and the tree's added branches. Setup fell by 16.9 ps in the partition
and 8.5 ps at the top, and hold by 2.5 and 0.4 ps; every mode and corner
is met.

Metal-only ECO
~~~~~~~~~~~~~~

A later fix starts from the release's routed databases, which are not kept
in the repository: ``make`` rebuilds them byte for byte from the release
commit at 8 threads (``THREADS=8 ROUTE_THREADS=8``). Run 26 shows it: the
clean checkout's build and the work tree's build of the same design files
gave the same databases, DEF, netlists and GDS of both levels, and the
rehearsal, repeated on the rebuilt partition, gave the same edits, nets and
verdicts as run 25. Sign-off's ``[frozen]`` check then judges a fix with
``start`` at the released routed DEF and ``keep = ["base_layers", "pins",
"outline"]`` (``tests/eco/frozen.toml``).

The rehearsal (run 25) set the partition's ``overrun`` flag also for a swap
in the cycle between two passes, ``overrun <= swap && (running ||
start_pending)``:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - spare used
     - ``spare_16_nand2_1``: A and B cut from ``spare_16_low_1`` and taken to
       ``_03116_`` and ``_03115_``, Y on the new net ``eco_overrun_waiting``
       to ``_24040_``/A
   * - edits, nets routed again, other nets with changed wires
     - 7, 5, 0; 0 routing violations; cells added, removed, moved or
       resized 0
   * - changed paths
     - setup +652.7 ps (SS), hold +53.7 and +51.7 ps (FF)
   * - bench
     - fails with the released RTL (register 16 reads 1, 3 expected), passes
       with the changed one
   * - sign-off, ``--only`` the eight checks
     - ``frozen`` (0 changes to base layers, pins and outline), ``equiv``,
       ``rtl``, ``routing``, ``drc``, ``lvs``, ``slack``, ``bench``: 8
       passed, SIGNOFF PARTIAL as a run of some checks is
   * - guard
     - a list that resizes a cell is refused (``eco list line 2: 'size' is
       not a metal-only change``), and nothing is saved

Known limits
~~~~~~~~~~~~

Those of release 1.1 stay. Added:

* No spare flop on ``clk_adc`` or ``clk_reg``. Every spare flop is on
  ``clk``; a fix in the sample or register domain can take only gates, or a
  clock connection to a spare flop that its tree was not balanced for.
* No spare clock gate. A fix that needs a gated register builds its enable
  from a spare AO22 feeding a spare flop's D from its own output.
* The ECO stage routes the changed nets again; the router may also move
  wires of other nets nearby. The stage lists each such net in its report
  and does not refuse the change, so sign-off's checks judge it.
* The rehearsal tried one fix, on the partition. A fix at the top was not
  tried, and a fix inside a partition changes all four copies and needs the
  top's abstract and timing views written again; the rehearsal did not write
  them.
* The interface document was not part of the rehearsal's patch, since the
  change is not released.
* Clock skew rose from 34.8 to 47.7 ps (limit 100 ps); the cause inside the
  top's tree was not traced further.
* Flat hold in the test mode at FF is +2.2 ps, at ``scan_in[17]``: the flat
  session takes the port's budget at the mean arrival over all the block's
  flops, 6.7 ps earlier than sign-off's reference at the top alone, where
  the same path is +8.9 ps.

Not run
~~~~~~~

As for release 1.1. Also not run: an ECO at the top, and a fix that uses a
spare flop.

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
