Run 10: top clock tree, routing and whole sign-off
==================================================

The top was taken from placement through the clock tree, routing, GDS and a
whole sign-off, on the partition of a6afcc5 (8 threads for routing and
sign-off, 4 for the rest). Four layouts decided something on the way.

SRAM clock on the wrong tree. The first tree hung all four spine SRAMs on the
clk_adc tree, whose nets near the spine matched the arrival window of the SRAM
taps. Setup then failed by 526.6 ps on paths from the measurement pipeline into
the SRAMs, timed from clk to clk_adc:

::

  Startpoint: u_meas.stage_valid[9]$_SDFF_PP0_ (clocked by clk)
  Endpoint: u_meas.u_state_low.u_mem (clocked by clk_adc)
  ...
  -526.69   slack (VIOLATED)

An SRAM now takes its taps only from the tree of the clock that drives its read
registers. The partition has one clock, and its layout came out byte for byte
the same. After the fix the tree met setup by 52.6 ps and hold by 10.0 ps, and
each SRAM led its read registers by 39.7 to 42.3 ps.

Spine width. With the spine at the plan's 52.7 um, the two SRAM columns left
9.6 um between each partition's pin edge and the SRAM pin edge facing it.
Global routing ended with no overflow, but detailed routing stalled near 300
markers after eight iterations and was stopped at 267. The markers lay between
x = 108 and 124 um, mostly M6 shorts where the partitions' 240-bit dump buses
and the measurement SRAMs' pins share that strip. The spine is now at least
64 um wide (strips of 15.3 um), and the die is 285.8 x 206.0 um. At placement
the tightest spot fell from 134% to 122% of what detailed routing can fill.

Supply vias at the partition edge. The wider layout routed its signals down to
2 markers, but 148 more sat on the first M7 strap pair at x = 2.69 um. That
strap pair lay on the end of the west partitions' M6 supply pins, which begin
0.54 um inside their edge, so each via overhung the strap (M7 Rect Only) and
came too near the neighbouring strap (M7 spacing). The M7 straps now start four
tracks in, still on tracks 1 and 2 of each period of four.

Stacked spine SRAMs. With the partition's padding of scan flops (a6afcc5) the
top was placed again, and 2 M4 spacing markers remained where the upper SRAM of
each column abuts the lower one. As in the partition, the two SRAMs of a column
now stand two halos apart on the M4 pitch. The next route was clean.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Overflow
     - Router markers
     - Note
   * - first tree, 52.7 um spine
     - -526.6 ps
     - +1.4 ps
     - not run
     - not run
     - SRAMs on the clk_adc tree
   * - 52.7 um spine, tree fixed
     - +20.8 ps (global route)
     - +9.7 ps (global route)
     - 0
     - 267 when stopped
     - dense strip at the partition pin edges
   * - 64 um spine
     - +60.7 ps
     - +10.3 ps
     - 0
     - 150
     - 148 on the first M7 strap pair
   * - SRAMs two halos apart
     - +80.3 ps (flow), +90.2 ps (sign-off)
     - +9.5 ps (sign-off)
     - 0
     - 0
     - final

Final figures from the flow's reports on the routed top: 28,271 placed cells
with 3,920 um2 of cell area, 48.9% of the rows. Hold repair put in 202 buffers
with 15.9 um2 (0.4% of the top's cell area, 3.1% over the block). SLVT cells are
8.9% of the top and 7.6% of the block. Reserved M7 tracks carry no wire, no
trunk segment of the 41 trunk nets leaves M6 and M7, and no padded cell has a
neighbour within its padding.

Clock latency from each clock port at SS (late) and FF (early), from the flow's
timing on the extracted routes:

=============================  ================  ================
Sinks                          SS, late (ps)     FF, early (ps)
=============================  ================  ================
clk, the top's registers       300.9 to 325.3    153.8 to 169.5
clk, partition clock pins      122.2 to 130.5    64.8 to 74.1
clk, SRAM clock pins           265.9 to 278.4    137.2 to 147.4
clk_adc registers              173.0 to 175.0    93.2 to 94.9
clk_reg registers              74.6 to 77.0      34.4 to 37.4
=============================  ================  ================

A partition's registers lie 175.6 to 208.8 ps behind its clock pin at SS, so
the partition registers are at 297.8 to 339.3 ps and the top's own registers
sit among them. The flat figures over all flops are the project's own timing
script's, on the sign-off parasitics.

Whole sign-off (``signoff run signoff/trk_top.toml``, 8 cores, 24 minutes) on
the final layout: SIGNOFF FAIL, with 26 checks passed. Setup slack is +90.2 ps
and hold slack +9.5 ps, power 204.6 mW, and levels passes on the partition's
own passing run.

::

  FAIL  crossings    13 of 15 items passed
        fail pending/reset/rst_n: nothing fails under the pending row trk_top:crossings:reset/rst_n: remove the row
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 11.431 % (at most 2), 80 mV at u_part_se (229.257, 51.664)
        fail drop/VSS: 16.724 % (at most 2), 117 mV at u_part_se (229.257, 51.728)
  FAIL  drc          3 of 4 items passed
        fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at (24.78, 21.17) in trk_top ...
  ERROR record       runs/signoff.csv has no row for trk_top

Crossings failed only on its two pending rows, which the reset synchronizers
without a bypass no longer need, so the rows are gone.

IR drop is the open item of this level. The worst points are the partitions'
supply terminals (66 to 80 mV on VDD, 99 to 117 mV on VSS), and the top's own
cells drop up to 41 mV and 60 mV in the east channel. Each partition's 43 mW
reaches its M6 supply pins only through the one-track M7 straps at a 2.56 um
pitch, joined to the M8 mesh every 21.6 um, and the bump map was laid for the
273 um die of the first placement, so the east edge of the 285.8 um die lies
35 um from the nearest VSS bump column. The grid over the partitions needs more
M7 and M8 metal, and the bumps a map on the final die. This was not tried in
this run.

The eight M4.S.2 markers lie inside the partition's layout, beside the pins of
its band 1 ring SRAM (partition x = 22.62 um), two in each copy. The deck checks
a sample of windows, and the partition's own run drew others.

The run was not recorded in runs/signoff.csv, since its figures are not final.

The project's flat timing over both levels, on the sign-off parasitics, passes
in both modes at SS and FF: setup +68.2 ps at SS and hold +5.2 ps at FF in the
functional mode, hold +7.0 ps at FF in shift. Insertion of clk is 327.3 ps at
most over 17,754 flops (partition flops 273.1 to 314.3 ps, the top's own 307.2
to 327.3 ps) against 590 ps, and skew is 54.2 ps against 100 ps. The 36 SRAM
clock pins arrive at 246.5 to 283.5 ps.

The scan shift simulation of the routed netlists passes through all 20 chains
(92 to 2,309 flops, 75,608 bits checked, no mismatch).
