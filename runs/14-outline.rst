Run 14: the partition reshaped for a 1.6:1 die
==============================================

Run 13 signed both levels off on a die of 287.604 x 206.010 um, 1.40:1. The
partition took its height from the two 64x256 state SRAMs stacked in one column
(2 x 46.8 um plus halos), and at 52% it was only 109.6 um wide, so no spine
width that keeps the top's density gave about 1.6:1. The outline is derived
again in the design plan (Outline): with the spine at its least width of 64 um
and a channel of 8.8 um, 1.6:1 asks for a partition about 89 um tall, and the
core height is now set to 326 rows (88.02 um). The partition comes out at
118.260 x 89.100 um and 52.0%, the same 10,537 um² as before.

Arrangements
------------

Two state SRAMs do not fit one column of 88 um, and side by side they would
leave no logic between the ring and the spine edge. Three staggered
arrangements kept the ring's three columns of two at the outer edge and were
taken through placement (with the congestion estimate that the place stage
writes) at four threads, on the same netlist. Two of them were routed.

* A: SRAM B (accumulators) south next to the ring facing east, SRAM A (NCO
  and code state) north facing west with a 5.4 um channel between the two
  halos, so SRAM A stands against the spine edge. All pins in the southern
  45% of the edge at one track apart, the clock at 26.5%.
* B: as A with the halos abutting, which leaves 6.1 um of rows east of SRAM A.
  Dump pins south, clock at the middle, configuration, scan and sample pins
  north at two tracks apart.
* C: as B with the SRAMs swapped (SRAM A south, SRAM B north).

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Placed WNS (ps)
     - First global routes, overflow
     - Final overflow
     - Wire length at placement
     - Routed setup / hold (ps)
     - Hold buffers
   * - A
     - +29.9
     - 3,670 tracks on 986 edges
     - 1 track
     - 172,627 um
     - +48.1 / +10.3
     - 1,030, 78.0 um²
   * - B
     - +35.8
     - 6,269 tracks on 1,507 edges
     - 1 track
     - 181,776 um
     - +59.8 / +10.9
     - 654, 51.9 um²
   * - C
     - +35.4
     - 6,290 tracks on 1,644 edges
     - 4 tracks
     - 177,509 um
     - not routed
     - not routed

Both routed layouts had 0 router markers. B was chosen: the best routed setup
slack, the fewest hold buffers, and the clock pin at the middle of the spine
edge, as the clock plan has it. A leaves the spine edge north of the middle
blocked by SRAM A and fails the floorplan check's clock position (23.5% from
the middle). In B, SRAM A's lowest 5.6 um of read-data pins (116 pins) faced
SRAM B across the 2.17 um between the halos, which the floorplan check fails
(119 pins for 45 tracks). SRAM A is therefore mirrored in y (MX) in the built
arrangement: only the clock, chip-enable and write-enable pins of each SRAM
stand in the 6.7 um where the two overlap, and the check reads 6 pins in that
gap.

Partition IR drop
-----------------

The first sign-off of the built arrangement (``build/signoff_part_r14``)
passed every check but the IR drop:

::

  FAIL  ir           1 of 2 items passed, 765 s
          fail drop/VDD: 1.3923 % (at most 1), 9.75 mV at sram_clock2479 (75.87, 48.33)

The worst instances were the SRAM clock driver, its buffer and a clock tree
buffer at the east end of the first row above SRAM B, where both state SRAMs'
clock pins now meet. The M5 strap pair nearest to them (76.44 um) lay inside
SRAM A's halo, over no rows, so those rows were fed from the pair 5.4 um west
through the M1 and M2 rails alone. The floorplan now starts SRAM A's halo past
that strap pair (SRAM A at x = 77.814 um, 5.5 um of rows east of it). The
partition's static drop then read 0.58% (VDD) and 0.60% (VSS), worst at a ring
SRAM as in run 13 (``signoff run --only ir,power`` on that layout).

Outline check
-------------

The floorplan check gained the top's die ratio (1.55 to 1.65) and the channel
between the two partitions of each column (at most 12 um), run in CI on the
top's floorplan. On the top's floorplan DEF with run 13's die and partition
places written in, it fails:

::

  FAIL outline/ratio: die 287.604 x 206.010 um, 1.396:1 (1.55 to 1.65)
  FAIL outline/channel_west: 15.540 um between u_part_sw and u_part_nw (at most 12.0)
  FAIL outline/channel_east: 15.540 um between u_part_se and u_part_ne (at most 12.0)

(the channels read 15.54 um because the DEF keeps this run's 89.1 um partition
at run 13's places). The top's own floorplan passes:

::

  pass outline/ratio: die 304.884 x 192.240 um, 1.586:1 (1.55 to 1.65)
  pass outline/channel_west: 8.820 um between u_part_sw and u_part_nw (at most 12.0)

Not run or open
---------------

The arrangements were judged at four threads, and only A and B were routed.
The figures of the final layouts come from the sign-off runs of run 15.
