Run 11: the top's IR drop
=========================

The whole sign-off of run 10 (00f6200) failed the static IR check:

::

  fail drop/VDD: 11.431 % (at most 2), 80 mV at u_part_se (229.257, 51.664)
  fail drop/VSS: 16.724 % (at most 2), 117 mV at u_part_se (229.257, 51.728)

Two causes were found. The bump map had been laid for the 273 um die of the
first placement, so the east edge of the 285.8 um die lay 35 um from the
nearest VSS bump column, and each bump was a single feed point on a thin M9
strap. Each partition's 43 mW also reached its M6 pins only through one-track
M7 straps joined to the M8 mesh every 21.6 um.

The M8/M9 mesh pitch went from 21.6 to 10.8 um, which doubles the M7-M8
joins, and the bumps became a 21.6 um array over the whole final die, VDD and
VSS alternating, each 10.8 um pad entered as points along the straps under it
(scripts/bump_sources.py writes them from the routed DEF). The layout of
133bd49 routed clean and was judged only with ``--only power,ir``; the whole
sign-off was not repeated on it.

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD worst
     - VSS worst
     - Top's own cells
     - Setup / hold (flow)
   * - 00f6200
     - 11.43%, 80 mV
     - 16.72%, 117 mV
     - 5.9%, 8.6%
     - +80.3 / +9.5 ps
   * - 133bd49
     - 5.26%, 36.8 mV
     - 5.70%, 39.9 mV
     - 1.00%, 1.18%
     - +80.9 / +9.5 ps

The limit of 2% is still missed. An estimate of the remaining drop puts most
of it between M8 and the partition pins (M6-M7 vias about 4 mV, M7 about 6,
M7-M8 vias about 3, M8 about 6). M7 straps at 1.28 um pitch on the free tracks
and M8 at 5.4 um are the next steps, and likely not enough alone: more M7 over
the partitions is needed too. The power figures rest on the typical-only SRAM
views and are estimates.
