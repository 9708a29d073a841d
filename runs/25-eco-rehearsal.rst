Run 25: a metal-only fix rehearsed on the partition
====================================================

This run tried the metal-only ECO stage once on a real fix, outside any
release: one change of the partition's control logic, made on a scratch
copy of the RTL, implemented on a spare cell of the routed partition of
run 24 by a list of pin changes, and judged by sign-off. ``make
eco-rehearsal`` repeats it; it is not part of CI, and release 1.2 does not
contain the change. It ran at commit 1fa6f9b with the partition of run 24
(``build/trk_part/final.odb``), 4 threads for the layout tool and 2 cores
for sign-off. That build of run 24 was lost with its machine; run 26
repeats this rehearsal on the partition rebuilt from the same design files,
with the same edits, nets and verdicts.

The change
----------

``overrun`` (sticky bit 1 of partition register 16) was set only by a swap
that finds a pass running. A swap in the one cycle between two passes,
while a block waits, replaces the waiting block, so that block is skipped
and no status bit showed it. The fix sets ``overrun`` for that swap too:

::

  before:  overrun <= swap && running;
  after:   overrun <= swap && (running || start_pending);

``start_pending`` is an existing flop, so no flop is added.
``tests/eco/rehearsal.patch`` holds the change with the reference model
(an overrun event for a replaced block), the ``two_swaps`` case that now
expects it (register 16 reads 0x3 after that swap, then the bit is
cleared), and the bench notes. The interface document was not changed,
so the patch is not a complete fix for release.

The partition bench with the changed RTL passed ``two_swaps`` and the whole
partition list. With the original RTL and the new case it failed:

::

  MISS at 20620000 ps: read of 010 gave 00000001, expected 00000003 under mask ffffffff
  BENCH FAIL (1 misses)

The ECO list
------------

In the routed netlist the D input of ``u_chan_seq.overrun`` comes from the
AND3 ``_24040_`` of ``running`` (through an inverter), ``swap`` and the
reset term. Its pin A must see ``running`` or ``start_pending`` instead,
which is a NAND2 of the two flops' inverted outputs ``_03116_`` and
``_03115_``. The nearest spare NAND2, ``spare_16_nand2_1``, is 3.0 um from
``_24040_``. ``tests/eco/trk_part.eco``:

::

  disconnect spare_16_nand2_1 A
  disconnect spare_16_nand2_1 B
  connect spare_16_nand2_1 A _03116_
  connect spare_16_nand2_1 B _03115_
  connect spare_16_nand2_1 Y eco_overrun_waiting
  disconnect _24040_ A
  connect _24040_ A eco_overrun_waiting

The stage's report (``build/eco_rehearsal/tree/build/eco/eco.rpt``):

::

  edits applied: 7
  nets created: 1
  nets routed again: 5
    _03115_ _03116_ _04169_ eco_overrun_waiting spare_16_low_1
  input pins left open: 0
  routing violations: 0
  other nets with changed wires: 0
  instances before 82725 after 82725
  cells added 0 removed 0 moved 0 resized 0

Paths through the spare on the extracted wires (``eco_paths.rpt``):

.. list-table::
   :header-rows: 1

   * - Path
     - Corner
     - Slack (ps)
   * - ``running`` to ``overrun``, through ``spare_16_nand2_1`` and ``_24040_``
     - SS, setup
     - +652.7
   * - ``running`` to ``overrun``
     - FF, hold
     - +53.7
   * - ``start_pending`` to ``overrun``
     - FF, hold
     - +51.7

The spare's own delay is 45.0 ps at SS (rise) and 9.5 to 10.6 ps at FF.

Synthesis for the equivalence check
-----------------------------------

The changed RTL was synthesized in the copy of the tree (13,080 cells,
3,349 registers, against 13,105 and 3,349 for the released RTL). Every
flop, clock gate and SRAM kept its name, but a fresh synthesis restructures
the whole partition: 1,341 of the 3,451 register and SRAM input cones
differ within four gate levels, and the estimated worst slack before repair
moves from -53 to -87 ps. A late fix therefore goes into the routed netlist
by hand, and the new synthesis serves only as the reference of ``equiv``.

Sign-off
--------

``signoff run`` in the copy of the tree, on the ECO's DEF and GDS, with the
resynthesized netlist as ``files.synth`` and ``[frozen]`` holding the base
layers, pins and outline of the released partition (``tests/eco/frozen.toml``,
start ``build/trk_part/final.def`` of run 24):

::

  PASS  frozen       3 of 3 items passed, 151 s
  PASS  lvs          7 of 7 items passed, 252 s
  PASS  equiv        6 of 6 items passed, 276 s
  PASS  routing      6 of 6 items passed, 371 s
  PASS  rtl          7 of 7 items passed, 538 s
  PASS  slack        36 of 36 items passed, 716 s
  PASS  bench        15 of 15 items passed, 845 s
  PASS  drc          3 of 3 items passed, 1428 s
  SIGNOFF PARTIAL trk_part.eco (not signed off): 8 passed; not run: lock, design, ...

The run is partial by design (``--only``). ``frozen`` found 0 changes in the
base layers, the pins and the outline, with the figures cells_added,
cells_removed, cells_resized and cells_moved all 0 and nets_rerouted 5.
Setup and hold slack over every mode and corner stayed +49.3 and +4.5 ps,
those of the released partition (run 24); the worst paths do not pass
through the change.

``equiv`` proved the ECO's netlist against the resynthesized RTL, and
``rtl`` against the changed RTL, both with ``scan_en`` at 0 and without the
scan outputs. ``bench`` ran the patched testbench on the changed RTL.

The guard
---------

The stage refuses a list that would change a cell.
``tests/eco/bad_resize.eco`` resizes the spare before connecting it:

::

  $ make metal-eco ECO_LEVEL=trk_part ECO_LIST=tests/eco/bad_resize.eco ECO_DIR=...
  Error: metal_eco.tcl, 40 eco list line 2: 'size' is not a metal-only change (only connect and disconnect)
  make: *** [mk/eco.mk:15: metal-eco] Error 1

Nothing was written but the log.

Not checked
-----------

The rehearsal ran on the partition only, so the top's abstract and timing
views of the changed partition were not written, and the top was not timed
with it. The router may move a wire of another net to make way; here it
moved none, and the stage lists such nets rather than refusing them. The
control (the unchanged netlist against the changed RTL) was not run through
sign-off.
