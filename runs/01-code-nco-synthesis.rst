Run 01: code NCO alone at SS
============================

The code NCO loop was written first and synthesized alone at SS (0.63 V,
100 C) with RVT, LVT and SLVT views, a 943 ps clock and 30 ps of setup
uncertainty. Slack is the synthesis estimate with ideal clocks and wires
estimated from fan-out, so it is an estimate.

The first version compared the end of the code period after both possible
chip steps, chained behind the 34-bit add. It met with 1 ps to spare, which
leaves nothing for placement. Two changes followed: the phase sum is formed
one step ahead, so the chip carry count comes straight from flops, and the
period-end conditions are registered flags, with the outcome of a two-chip
step written out. The lane offsets (3, 5 and 7 times the rate) are held in
flops for the turn.

The margin was measured by raising the setup uncertainty until the loop just
closed: 124 ps (94 ps, 10% of the period, beyond the required 30 ps) still met.

.. list-table::
   :header-rows: 1

   * - Version
     - Setup uncertainty
     - Slack
     - Cells
     - Flops
     - Area (um2)
   * - first (not committed)
     - 30 ps
     - +1 ps
     - 1,256
     - 200
     - 142.9
   * - final (0a03df2)
     - 30 ps
     - +7 ps
     - 1,558
     - 300
     - 190.3
   * - final (0a03df2)
     - 124 ps
     - +2 ps
     - 1,545
     - 300
     - 190.3

Not checked in this run: placement, hold, and the fast corner.
