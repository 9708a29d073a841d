Run 15: both levels on the 1.6:1 outline with every sum at a port
=================================================================

Both levels were rebuilt from synthesis on the partition of run 14 and the RTL
that writes every dump's ten sums into the measurement entry (e1654ad), and
signed off whole.

Top synthesis
-------------

The sums change adds 575 flops to the measurement unit and the dump arbiter,
and the arbiter now takes all 240 bits of beat 0 from each partition, where
synthesis had kept 24 before.

.. list-table::
   :header-rows: 1

   * - ``trk_top``, synthesis
     - Before the sums change
     - After
   * - cells
     - 18,027
     - 21,755
   * - registers
     - 4,895
     - 5,470
   * - standard cell area at the floorplan, flops as scan flops
     - 3,031.2 um²
     - 3,559.6 um²

Port buffer
-----------

The first top on the new outline (with the RTL before the sums change) routed
with 0 markers, but sign-off's electrical check failed:

::

  FAIL  electrical   12 of 13 items passed, 378 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_adc_n

Global placement had left a buffer on ``rst_adc_n``, so ``buffer_ports`` passed
it by, and setup repair then removed that buffer. The place stage now gives
every input that drives anything but one buffer its own buffer after repair
(7bf1b75). In the partition this also buffers ``scan_en`` and ``scan_mode``.

Spine width
-----------

With the sums change and the 64 um spine, detailed routing of the top stopped
with 980 markers after eight rounds, 855 of them in two 20 x 20 um windows of
the west strip between the partitions' pin edge and the measurement SRAMs
(x 120 to 140 um, y 80 to 120 um):

::

  [WARNING DRT-9910] 980 violations are left after 8 rounds; this call does not close the route.
  [ERROR RCX-0577] 341 faults of the layout; no parasitics are kept.

Global routing showed one track of overflow, so the shortage was local. The
registers of the arbiter and of the unit's first stage (480 flops) were placed
at the south end of the spine (mean y 13 um), so the NW partition's dump bus,
whose pins lie 102 to 143 um up, ran down the whole west strip past the
channel and the SW partition's sample and configuration pins. The spine's
least width went from 64 to 72 um, which widens each strip from 15.3 to 19.3 um
(about 29% more vertical tracks there). The die becomes 312.876 x 192.240 um,
1.63:1 and 60,147 um² (at most 62,000).

At 72 um the router reached 0 markers, and the last pass left 32 on M6:

::

  Violations left: 32 Rect Only on M6.
    1 at ( 192.32 7.93 ) - ( 192.36 8.22 ): pins or wires hemmed in by obstructions or supply wires

A sparse M7 strap stood 0.12 um west of the east partitions' edge, where the
top's M6 straps end, and its M6 to M7 vias reached past the end of the M6
strap. The sparse M7 straps now keep 1.08 um off the partitions, as the dense
ones do. The top then routed with 0 markers.

.. list-table::
   :header-rows: 1

   * - ``trk_top``
     - Spine 64 um
     - Spine 72 um, first
     - Spine 72 um, sparse straps clear
   * - setup at global route, before and after repair (ps)
     - -23.6, +7.8
     - not kept
     - -14.1, +56.8
   * - router markers
     - 980 (stopped)
     - 32
     - 0
   * - routed setup and hold in the flow (ps)
     - not extracted
     - +45.0 and +7.5
     - +69.5 and +9.3
   * - hold buffers
     - not reached
     - 998, 82.8 um²
     - 210, 16.2 um²

Sign-off
--------

Both levels were signed off whole on the tree of 0d47deb, the partition with
``--record`` (``build/signoff_part_final``) and the top with ``--record``
(``build/signoff_top_full``). The partition passed every check. The top passed
every check but ``levels``, which read the partition's earlier run of the same
layout (made before its figures were recorded, so its ``record`` check had
failed). With the recorded partition run in its place, ``levels`` passed
(``--only levels``). ``make signoff`` from a clean checkout of 0d47deb then
rebuilt both levels with DEF and GDS identical byte for byte to these, gave
SIGNOFF PASS at ``trk_part`` (27 passed) and ``trk_top`` (29 passed) with the
same figures, passed every target script and ended with exit 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trk_part``
     - ``trk_top``
   * - die
     - 118.260 x 89.100 um (10,537 um²)
     - 312.876 x 192.240 um (60,147 um², 1.63:1)
   * - cells after synthesis
     - 13,097
     - 21,747
   * - setup, worst of modes and corners
     - +66.2 ps (SS, carrier phase to a lane's octant)
     - +85.5 ps (SS, sample broadcast to a partition pin)
   * - hold, worst
     - +7.0 ps (FF, ``smp_data[95]`` to its register)
     - +9.1 ps (FF, a scan path in the measurement unit)
   * - static IR drop, VDD and VSS
     - 0.58% and 0.60% (limit 1%)
     - 1.79% and 1.80% (limit 2%), worst at the SW and NW partitions' supply pins
   * - power (TT, workload)
     - 43.1 mW
     - 206.1 mW
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - coverage, lines and branches
     - 100%, 99.6%
     - 99.0%, 98.1%

Against run 13 the top's static drop rose from 1.42% and 1.49%: the die is
shorter, the spine holds 575 more flops, and the M7 straps over the
partitions are unchanged in pitch. Summed with the partition it is 2.37% and
2.40% against 3%.

Target scripts
~~~~~~~~~~~~~~

``make targets`` on these runs passed every script: insertion delay 339.9 ps
(at most 590) and skew 43.3 ps (at most 100) over the 18,588 flops of the block
on flat timing, flat setup +66.2 ps (SS) and hold +8.8 ps (FF), SLVT 7.4% of
cells, hold buffers 1.5% of cell area, static IR drop summed over the levels
2.364% (VDD) and 2.399% (VSS) against 3%, 0 wires on reserved tracks, 0 padding
faults and 0 trunk segments off their layers at both levels, and the scan
shift simulation of all 20 chains (86,254 bits, 0 mismatches).

Surviving mutants
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Mutation
     - Argument
   * - ``trk_part`` 24
     - ``code_nco.sv:373``, bit 0 of the label ``2'd3`` of ``case (flag_moves)``
       inverted
     - ``ahead`` is a 32-bit phase plus ``code_rate << 3`` with a 30-bit
       ``code_rate``, so ``ahead[33:32]`` is at most 2. Only the value at power-up
       could differ, and the priming step reloads the flags before any step.
   * - ``trk_part`` 108 (control)
     - ``ring.sv:35``, reset value of ``fill_half`` inverted
     - The halves are alike, both epoch valid bits reset to 0, and the first pass
       starts only once all 256 words of its half have been written after reset,
       so no port shows which half fills first.
   * - ``trk_top`` 14
     - ``carr_nco.sv:54``, ``u_part_ne.u_carr_nco.rate_times3[9]`` stuck at 0
     - A port sequence tells it apart: the partition bench's ``lane_edges`` case
       kills it there. The top bench has no carrier rate that exposes bit 9 of
       the threefold rate, so it survives at the top. A listed weakness.
   * - ``trk_top`` 25
     - ``dump_arb.sv:117``, ``dump_ready[grant] <= 1'b1`` in the arm that retries
       when beat 1 is absent
     - The arm needs beat 1 missing two cycles after beat 0 was taken, and the
       dump bus offers beat 1 in the very next cycle. A scratch count over all
       twelve top runs found the arm taken 0 times. Back-pressure from the
       measurement unit holds only the output state after beat 1, and that
       branch is covered (``meas_order``).
   * - ``trk_top`` 95 (control)
     - ``meas.sv:201``, ``take_dump`` inverted as the load enable of ``s1_band``
     - ``s1_band`` then takes ``dump_band`` of the cycle before the take, when the
       arbiter's beat register already holds that dump's beat 1, and two takes
       are never back to back.

Not run or open
---------------

The sums case reaches exponents 0 to 3 only, since no case integrates more than
three blocks. Larger exponents and the rounding boundaries were checked against
an exact reference in a scratch test of the unit outside the repository, which
is not part of any bench. The partition's overrun across ring reads and two
swaps within one pass are not run. The model has no ``overrun`` or
``dump_overflow``, so the partition cases take those outcomes from the
interface rules in the generator.
