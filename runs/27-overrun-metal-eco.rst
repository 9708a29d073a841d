Run 27: the overrun fix as a metal-only ECO on release 1.2
==========================================================

Release 1.2.1 takes the overrun fix of run 25 into the product. The RTL,
model, bench and interface change (621c4e1), and both levels are release
1.2's base layers with the fix applied to the partition by the metal-only
ECO stage. This run built and signed off that layout in the work tree at
commit 733f674, with 8 threads for the layout tool.

The base
--------

``make base`` extracted release 1.2's commit ee50959 into
``build/base/tree`` and ran that tree's own Makefile to the GDS of both
levels at 8 threads (13 minutes, 15:35 to 15:48). All 14 files that
``eco/base.sha256`` lists matched: the synthesized netlists of both levels,
the final database, DEF, netlist and GDS of both, and the partition's LEF
and Liberty views.

::

  base: 14 files equal to release 1.2's

The base is rebuilt rather than stored because the project commits no
netlist, routed database or GDS, and release 1.2's own files and makefile
make it byte for byte. The layout therefore starts from exactly the masks
that release 1.2 handed over, and later changes to this tree's flow cannot
reach it.

The fix
-------

``overrun <= swap && (running || start_pending)`` replaces
``overrun <= swap && running`` in ``chan_seq``. The ECO list
(``eco/trk_part.eco``) is run 25's, checked against the rebuilt database:
pin A of the AND3 ``_24040_`` in front of ``u_chan_seq.overrun`` took
``_04169_``, the inverted ``running`` QN, and now takes
``eco_overrun_waiting``, the output of the spare ``spare_16_nand2_1`` on
the QN outputs of ``running`` (``_03116_``) and ``start_pending``
(``_03115_``). The spare is 3.0 um from the AND3.

The stage's report (``build/release/trk_part/metal_eco/eco.rpt``):

::

  edits applied: 7
  nets created: 1
    eco_overrun_waiting
  nets routed again: 5
    _03115_ _03116_ _04169_ eco_overrun_waiting spare_16_low_1
  input pins left open: 0
  routing violations: 0
  other nets with changed wires: 0
  layers changed: 9 (M1 M2 M3 M4 M5 V1 V2 V3 V4)
  layers unchanged: 11 (V0 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad)
  instances before 82725 after 82725
  cells added 0 removed 0 moved 0 resized 0

The layers are those on which the shapes of the changed nets differ before
and after routing. The four partitions share the one layout, so the fix
reaches all four and the block's masks change on M1 to M5 and V1 to V4
inside the partitions only.

Views for the top
-----------------

The partition's LEF came out byte for byte release 1.2's. Its Liberty views
moved by at most 0.54 ps at SS (0.37 at TT, 0.28 at FF) on the arcs of 85
pins, the configuration port, ``rst_n`` and the dump handshake. Its netlist gained the new net, and
its parasitics changed on the rerouted nets. The top was not laid out again:
its database, DEF and netlist are the base's, checked by their sums
(``make frozen-top``). Its abstract and timing views were written again from
it with the new partition views. The LEF, the functional Liberty views and
the constraints of each mode and corner came out byte for byte release
1.2's, and the test mode views moved by at most 0.01 ps on 4 pins. The top's
GDS is the base's top with the new partition GDS merged in. The top needs no
logic change, since register 16 is read through the partition's
configuration port.

Sign-off in the work tree
-------------------------

``signoff run`` on both levels with ``--record`` (figures into
``runs/signoff.csv``), then again with the release bars into folders of
their own (``build/signoff_part_release``, ``build/signoff_top_release``):

::

  SIGNOFF PASS trk_part: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN trk_top (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS trk_part: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults   (--release)
  SIGNOFF FAIL trk_top (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults   (--release)

The release bars count the top's open ``frozen`` item as failed, although
``signoff/pending`` lists it as a tool row. Every other check of both levels
passed, the lock included.

The partition's ``frozen`` check held its start, release 1.2's routed DEF,
against the ECO's:

::

  PASS  frozen       17 of 17 items passed
    ports, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes
    layer/V0, V5, M6, V6, M7, V7, M8, V8, M9, V9: 0 changes
  figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 5

At the top, sign-off refused to compare:

::

  ERROR frozen       0 of 1 items passed
          error run: frozen.start is the final layout itself

The top's DEF is release 1.2's byte for byte, and sign-off refuses a start
whose content equals the final layout (a copy of the DEF elsewhere was
refused the same way). ``signoff/pending`` lists the item as a tool row, and
``make frozen-top`` stands in for it: it compares the top's final DEF,
netlist and database with release 1.2's sums and fails on a DEF with one
byte changed (seen in this run).

::

  frozen-top: build/release/trk_top final.def, final.v and final.odb equal release 1.2's: pass

``equiv`` proved the ECO's netlist against the synthesized netlist of the
changed RTL (``build/release/trk_part/synth.v``, 13,080 cells, 3,349
registers, not laid out): 3,349 of 3,349 registers and 282 of 282 outputs,
with no ``[[allow]]`` entry. ``rtl`` proved 3,289 registers against the
changed RTL and rested 60 compare points of ``u_acc`` on 64 random runs, as
in release 1.2. At the top, ``equiv`` and ``rtl`` proved all 5,470 registers
and 162 outputs, with the partition as a macro.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 26)
     - This run
   * - partition setup / hold, worst over modes and corners
     - +49.3 / +4.5 ps
     - +49.3 / +4.5 ps (4.485, was 4.481)
   * - top setup / hold
     - +68.5 / +8.9 ps
     - +68.5 / +8.9 ps
   * - flat setup / hold (``make targets``)
     - +49.3 / +2.2 ps
     - +49.3 / +2.4 ps
   * - partition wire length
     - 141,888 um
     - 141,909 um
   * - partition power at TT
     - 43.19 mW
     - 43.19 mW
   * - block power at TT
     - 206.65 mW
     - 206.6 mW
   * - IR drop, top / partition, VDD and VSS
     - 1.791 / 0.578, 1.806 / 0.597%
     - 1.791 / 0.578, 1.806 / 0.597%
   * - clock insertion / skew over all 18,844 ``clk`` flops
     - 350.0 / 47.7 ps
     - 350.0 / 47.7 ps

Flat hold in the test mode at FF moved from +2.2 to +2.4 ps at
``scan_in[17]``, the path that sign-off times at +8.9 ps at the top alone.

Paths through the change
------------------------

The flat sessions of ``make targets`` report the worst path through each
net that the list connects, at the partition and in each of the four copies
at the top (the same figures in every copy):

.. list-table::
   :header-rows: 1

   * - Net
     - Check
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - ``eco_overrun_waiting``
     - setup
     - +655.7
     - +791.2
     - +9,712.7
     - +9,848.2
   * - ``eco_overrun_waiting``
     - hold
     - +124.3
     - +50.7
     - +124.3
     - +50.7
   * - ``_03116_`` (``running``)
     - setup / hold
     - +259.7 / +129.9
     - +566.9 / +52.6
     - +9,316.7 / +129.9
     - +9,623.9 / +52.6
   * - ``_03115_`` (``start_pending``)
     - setup / hold
     - +287.8 / +77.1
     - +579.4 / +28.4
     - +9,344.8 / +77.1
     - +9,636.4 / +28.4

Slack in ps. The setup paths through ``eco_overrun_waiting`` run from
``running`` to ``overrun``, the hold paths from ``start_pending`` to
``overrun``. The worst paths of either level do not pass through the change.

Targets and hand-off
--------------------

``make targets`` failed 0 of 8 checks at the partition and 0 of 7 at the
top. The routed partition has 0 wires on its 279 reserved M6 tracks, 0
padding faults and 0 of its 61 clock trunks off M5 and M6. The spare report
lists ``spare_16_nand2_1`` in use and measures reach to the 505 free spares
of the partition (21.55 to 22.11 um, as before, since the used NAND2 was
not the nearest of its kind to the farthest cell). Scan shifts all 20 chains
with 0 mismatches. ``make handoff handoff-check`` rebuilt the 30 hand-off
files and read each back (0 of 3 checks failed). The model against flat
timing differs by at most 6.2 ps, pessimistic at ``reg_req``, as in release
1.2.

Function
--------

The partition bench passed all 15 items with the changed RTL and failed
``two_swaps`` with release 1.2's RTL and the new case:

::

  MISS at 89017000 ps: read of 010 gave 00000001, expected 00000003 under mask ffffffff
  case two_swaps FAIL (1 misses)

The top bench passed all 17 items. Coverage and the mutant check came out
as in release 1.2 at both levels (partition lines 100%, branches 99.58%,
mutants 29 of 30 and 19 of 20; top lines 99.04%, branches 98.24%, mutants
29 of 30 and 19 of 20). Sign-off's draw put no mutant on the new term, so
three were made by hand on a copy of the RTL and run through the partition
bench. Each was caught:

.. list-table::
   :header-rows: 1

   * - Mutant of ``swap && (running || start_pending)``
     - Cases that failed
   * - ``swap && running`` (release 1.2)
     - ``two_swaps``
   * - ``swap && start_pending``
     - ``overrun``, ``overrun_edges``, ``two_swaps``, ``late_swap``
   * - ``swap && (running && start_pending)``
     - ``overrun``, ``overrun_edges``, ``two_swaps``, ``late_swap``

Not checked
-----------

The bench reads register 16 about 30 cycles after the replacing swap, not
in cycle P + 3 itself. The set cycle is that of the existing path through
the ``overrun`` flop, whose edges ``overrun_edges`` reads for a swap that
finds a pass running, but no case reads the edge for a replacing swap. The
paths of the 85 partition pins whose arcs moved were not traced to the
rerouted nets.
