Run 28: a metal-only fix rehearsed at the top
=============================================

This run tried the metal-only ECO stage once at the top level, outside any
release, as run 25 did on the partition: one change of the top's control
logic, made on a scratch copy of the RTL, implemented on two spare cells of
release 1.2's routed top by a list of pin changes, and judged by sign-off.
``make eco-rehearsal-top`` repeats it. It is not part of CI, and no release
contains the change. This run is ``make eco-rehearsal-top THREADS=4
ROUTE_THREADS=4`` at commit 733f674, on release 1.2's routed top rebuilt
from the release commit (``build/base/tree``, all 14 files equal to release
1.2's sums) with the partition of release 1.2.1 (run 27): its views, and its
sign-off report as the macro's. A first trial of the same list with release
1.2's partition views gave the same stage report and the same eight
verdicts.

The change
----------

``sample_gap`` (bit 1 of the top's STATUS register, 0x8010) was set only by
a taken word with the gap bit. No word is taken while the sample domain is
in reset, so a host that polls STATUS during a long sample reset saw no gap
until the words came back. The fix also holds the bit set while the core
sees the sample domain in reset, that is while ``adc_running``, the output
of the reset synchronizer in the sample broadcast, is low:

::

  before:  status_set = {loss_event, collision_event, gap_event, drop_epoch};
  after:   status_set = {loss_event, collision_event, gap_event || !adc_running, drop_epoch};

``adc_running`` is the output of an existing flop, now an output of the sample broadcast
and an input of the register bridge, so no flop is added. Because the core
leaves reset while the sample domain is still held at power-up, STATUS now
reads 0x2 from the end of the core reset on, where it read 0 until the first
word.

``tests/eco/top_rehearsal.patch`` holds the change with the reference model
(``Tracker.sample_domain``, which holds ``sample_gap`` set, a clearing write
included, until the sample domain runs again), the case generator, which
reports each hold and release of the sample domain to the model, and the two
cases whose expected values change. ``rst_adc`` reads STATUS while
``rst_adc_n`` is held after ``sample_gap`` was cleared, and now expects 0x2.
``cfg_active`` reads STATUS in its register map check before the stream
starts, and now expects 0x2 as well. Every other case comes out of the
generator unchanged. The patch also updates the bench notes and the model's
notes. The signal processing document, which says that ``sample_gap`` is set
by every taken word with the gap bit (Top registers), was not changed, so
the patch is not a complete fix for release.

The top bench with the changed RTL passed all 17 items. With the original
RTL and the new cases, sign-off's ``bench`` failed both cases:

::

  FAIL  bench        15 of 17 items passed, 26 s
  rst_adc:    MISS at 38280000 ps, script line 165: read of 8010 gave 00000000, expected 00000002 under mask ffffffff
  cfg_active: MISS at 780000 ps, script line 10: read of 8010 gave 00000000, expected 00000002 under mask ffffffff

The ECO list
------------

In the routed netlist the D input of ``u_reg_bridge.status[1]`` comes through
the inverter ``_26025_`` from the AO331 ``_26024_``, whose pins A1 and B1
take the inverted gap event (``net14725``, from the flop's QN through five
buffers), A2 and A3 the register's own QN, B2 and B3 the clearing write and
C the inverted reset. A1 and B1 must see the inverted new term instead, the
AND2 of the inverted gap event and ``adc_running``. The synchronizer's flop
has only an inverted output, so an inverter makes ``adc_running`` from its
buffered net ``net1826``.

The synchronizer sits at the north end of the spine and the status register
in the channel between the west partitions, about 170 um apart. The nearest
spare AND2, ``spare_16_and2``, is 2.4 um from ``_26024_``. The inverter is
the INVx2 of the group nearest the synchronizer, ``spare_35_inv2``, 12.7 um
from its buffer ``rebuffer1826``, so that the long wire hangs on the spare's
output and not on the buffered net, whose loads all lie within 11 um.
Distances are between cell origins in the DEF, measured as the spare check
measures them. ``tests/eco/trk_top.eco``:

::

  disconnect spare_35_inv2 A
  connect spare_35_inv2 A net1826
  connect spare_35_inv2 Y eco_adc_running
  disconnect spare_16_and2 A
  disconnect spare_16_and2 B
  connect spare_16_and2 A net14725
  connect spare_16_and2 B eco_adc_running
  connect spare_16_and2 Y eco_gap_set_n
  disconnect _26024_ A1
  disconnect _26024_ B1
  connect _26024_ A1 eco_gap_set_n
  connect _26024_ B1 eco_gap_set_n

The stage's report (``build/eco_rehearsal_top/tree/build/eco/eco.rpt``):

::

  edits applied: 12
  nets created: 2
  nets routed again: 6
    eco_adc_running eco_gap_set_n net14725 net1826 spare_16_low_2 spare_35_low_3
  input pins left open: 0
  routing violations: 0
  other nets with changed wires: 13
  layers changed: 13 (M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6)
  instances before 182555 after 182555
  cells added 0 removed 0 moved 0 resized 0
  setup wns 58.3 ps, tns 0.0 ps
  hold wns 6.4 ps, tns 0.0 ps

``eco_adc_running`` is 179.6 um long, 150 um of it on M6 and M7. To make
room for it the router moved wires of 13 other nets (``_04585_``,
``_17270_``, ``_17308_``, ``_22409_``, ``net12309``, ``net14678``,
``net15442``, ``net17876``, ``net3939``, ``net6449``, ``net6483``,
``net8607``, ``net9149``), where run 25 moved none. Two other placements of
the inverter were tried and also moved wires of other nets: 11 with both
spares beside the AO331 and the long wire on ``net1826``, and 15 with the
inverter fed from the flop's own output.

Paths through the changed nets on the extracted wires (``eco_paths.rpt``):

.. list-table::
   :header-rows: 1

   * - Net
     - Path
     - Corner
     - Slack (ps)
   * - ``eco_adc_running``
     - synchronizer to ``status[1]``, through both spares
     - SS, setup
     - +459.6
   * - ``eco_adc_running``, ``eco_gap_set_n``
     - synchronizer to ``status[1]``
     - FF, hold
     - +128.2
   * - ``eco_gap_set_n``
     - ``gap_event`` to ``status[1]``
     - SS, setup
     - +395.8
   * - ``net14725``
     - ``gap_event`` to ``GAP_WORDS`` bit 8
     - SS, setup
     - +249.3
   * - ``net14725``
     - ``gap_event`` to ``GAP_WORDS`` bit 0
     - FF, hold
     - +146.0
   * - ``net1826``
     - synchronizer to ``smp_data[44]``
     - SS, setup
     - +288.3
   * - ``net1826``
     - synchronizer to ``settle[1]`` (scan input)
     - FF, hold
     - +33.9

At SS the inverter takes 73.1 ps and the AND2 111.9 ps, most of it the slow
edge of the long wire at its input. At FF they take 26.7 and 61.4 ps.

Synthesis for the equivalence check
-----------------------------------

The changed RTL was synthesized in the copy against the released partition's
views, with make told not to rebuild the partition (21,855 cells and 5,469
registers, against 21,874 and 5,470 for the released RTL). The register
that the new synthesis lacks is ``u_meas.stage_dump[8]``, which the change
does not touch. ``equiv`` lists it as present in the ECO's netlist alone and
proved all 5,469 registers of the new synthesis. ``rtl`` proved all 5,470
registers of the ECO's netlist against the changed RTL, that one included.

Sign-off
--------

``signoff run`` in the copy of the tree, on the ECO's DEF and GDS, with the
resynthesized netlist as ``files.synth``, release 1.2.1's partition views
and its sign-off report for the ``trk_part`` macro, and
``[frozen]`` holding the base layers, pins, outline, ports, pin order,
placement and clock tree of release 1.2's top (``tests/eco/top_frozen.toml``,
start ``build/trk_top/final.def`` of the base):

::

  PASS  frozen       7 of 7 items passed, 266 s
  PASS  slack        36 of 36 items passed, 292 s
  PASS  equiv        6 of 6 items passed, 341 s
  PASS  bench        17 of 17 items passed, 350 s
  PASS  rtl          6 of 6 items passed, 439 s
  PASS  lvs          7 of 7 items passed, 560 s
  PASS  routing      6 of 6 items passed, 594 s
  PASS  drc          3 of 3 items passed, 1692 s
  SIGNOFF PARTIAL trk_top.eco (not signed off): 8 passed; not run: lock, design, ...

The run is partial by design (``--only``) and took 28 minutes beside other
runs. ``frozen``
found 0 changes in each of its seven items, with cells_added,
cells_removed, cells_resized and cells_moved all 0 and nets_rerouted 19 (the
6 nets of the list and the 13 that the router moved). Setup and hold slack
over every mode and corner stayed +68.5 and +8.9 ps, those of the released
top, so the worst paths do not pass through the change. ``equiv`` and
``rtl`` compared with ``scan_en`` at 0 and without the scan outputs. ``drc``
ran the deck on 128 of the die's 640 windows.

Not checked
-----------

The top is timed by the partition's Liberty models, not flat. The crossing, electrical, antenna and gate-level
simulation checks were not run on the ECO's layout, so the slew of the long
wire was judged only through the stage's timing. ``adc_running`` was already
a synchronized ``clk`` signal, and the change adds no crossing, but
``crossings`` did not confirm it. The hand-off views of the changed top were
not written. The router's moves of 13 other nets stand as listed above. The
control (the unchanged netlist against the changed RTL) was not run through
sign-off.
