Run 05: trial placement of both levels
======================================

Both levels were built from a clean clone at f1a6ace with ``make top-place``
(4 threads): synthesis, floorplan, power grid, scan insertion, global placement,
chain stitching by location, repair and detailed placement, then a global route
to judge congestion. Timing is at SS with 5% OCV, 30 ps setup uncertainty and
ideal clocks. The top reads the placed partition's abstract and its SS view.

.. list-table::
   :header-rows: 1

   * - Figure
     - trk_part
     - trk_top
   * - die (um)
     - 108.324 x 96.120
     - 273.618 x 206.010
   * - standard cells placed (taps)
     - 14,209 (2,861)
     - 22,633 (2,988)
   * - cell area (um2)
     - 2,310.1
     - 3,450.9
   * - utilization of the rows
     - 54.5% (52.0% at the floorplan)
     - 60.1%
   * - SLVT share
     - 8.2%
     - 5.5%
   * - setup WNS / TNS
     - +35.6 ps / 0
     - +68.2 ps / 0
   * - global route overflow
     - 0
     - 0 (after 10 extra iterations)
   * - tightest area
     - 113% at the top corner of the state SRAMs' pin edge
     - 134% where the north-west partition's dump pins enter the spine

Placed timing is within 47 ps of the period at both levels with margin. The
partition's worst paths are the accumulator adder trees and the NCOs' rate
multiple carry chains. At the top they are the measurement unit's smoothing
sums.

In the partition the ring SRAMs stand in three columns of two at the outer
edge and the two state SRAMs next to the logic with their pins facing it
(design review R7). The global route shows no overflow, so the state SRAMs'
1,040 data nets fit. The top's first routes overflowed on about 52,000 tracks
at the spine's mouths and cleared in the extra iterations. That area is the
first to watch at detailed routing.

The whole block places 4 x 14,209 + 22,633 = 79,469 standard cells (94,000
with taps) against the planned 111,000, because each partition is half its
planned size (run 02). The die is 1.33:1 and not about 1.6:1 for the same
reason. This outline item stays open.

Not run at this stage: clock tree, hold, routing, DRC, IR drop.
