Integration notes
=================

The tracking correlator is handed to chip integration as one hard block,
``trk_top``, which contains four placed copies of the hardened partition
``trk_part`` and 36 SRAMs. It has one supply pair, three asynchronous clocks
and 274 pins besides the supplies. The outline is to be about 1.6:1, wider
than tall. The routed ``trk_top`` is 312.876 x 192.240 um (1.63:1, 60,147 um²)
with a 72 um spine, and each partition is 118.260 x 89.100 um (design plan,
Outline). The block's function and ports are specified in the design plan and
in Interface of the tracking correlator.


Hand-off views
--------------

The Makefile builds every view from a clean checkout with ``make handoff``,
into ``build/handoff``. None is committed.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - View
     - Contents
     - Corners and modes
   * - GDS
     - full layout of ``trk_top`` with the four partitions and the standard
       cells merged in, and the layout of ``trk_part`` alone
     - one
   * - LEF
     - outline, signal pins with layer and position, power pins on M9,
       obstructions on M1 to M7 except the reserved M7 tracks, and M8 and M9
       closed. The LEF of ``trk_part`` is the one that the top was built with.
     - one
   * - Liberty
     - timing model of ``trk_top`` with its port arcs, and the insertion
       delay of each clock as ``min_clock_tree_path`` and
       ``max_clock_tree_path`` arcs on its pin: ``trk_top_<corner>.lib`` for
       the functional mode, and ``trk_top_shift_<corner>.lib`` for the test
       mode, whose scan ports have arcs
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C), each mode
   * - netlist
     - structural Verilog of ``trk_top`` and, in a file of its own,
       ``trk_part``, after routing and without fill and tap cells, scan
       chains included
     - one
   * - SPEF
     - parasitics of both levels. The partition's file is read once for each
       instance (``read_spef -path``).
     - one extraction, written for SS, TT and FF
   * - SDC
     - clocks, port budgets and crossings of ``trk_top``, standing alone
     - ``func`` and ``shift``, each at SS, TT and FF
   * - scan chains
     - ports, length and every flop in shift order for both levels (CSV),
       and a summary of the chains
     - ``shift``
   * - rule report
     - wires on reserved tracks, padding and clock trunk layers of each
       routed level
     - one

Each Liberty view is written in a timing session that has only its own corner
and mode loaded, from an SDC without the clock port's driving cell. The
functional view holds the scan inputs at 0, so it has no arcs on ``scan_in``;
the test-mode view is written with the partitions' own test-mode views, so the
chains that run through the partitions have arcs too. With several corners
loaded every view would get the slow clock-to-output, and with the driving cell
every arc would include about 25 ps of driver delay.

The project's constraints count each port budget from the mean clock arrival
at the block's own registers, which a sign-off helper finds in the routed
layout, and take the register nearest that mean as the reference of each
input and output delay. The hand-off constraints are written from the routed
database instead, one file for each mode and corner, with the reference
register's early and late arrival added into each delay as a number and the
mean given in a comment. Input slack is the same as with the project's
constraints. Outputs lose the clock reconvergence credit between the launching
register and the reference register, so their slack is up to about 30 ps
smaller than at sign-off.

``make handoff-check`` reads every view back with the tool that uses it. The
GDS is read by KLayout, the LEF by OpenROAD (pins on the outline, obstructions,
each reserved M7 track open and every other one closed), and the Liberty, the
netlists with the SPEF and the SDC by OpenSTA. The port slack of the Liberty
model of each mode at SS, TT and FF is compared with flat timing of the
netlists and parasitics at a few ports of each interface and, in the test
mode, at one scan chain of each clock. The flat sessions also check that the
clock reaches every register with a rising edge.

The kit ships no layout for the SRAMs (``fakeram7_256x32``,
``fakeram7_64x256``, ``fakeram_256x128``), only abstracts and typical-only
timing. The GDS refers to them by these names, and the chip supplies their
layout. Timing figures that rest on their views are estimates.


Clock latency
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Clock and sinks
     - Planned
     - Limit
     - Measured
   * - ``clk`` to flops
     - 540 ps
     - 590 ps
     - at most 350.0 ps at SS over the 18,844 flops of the block, the 256
       spare flops included (flat timing, run 26); the top's own registers
       315.6 to 346.3 ps late at SS and 165.2 to 180.2 ps early at FF (flow
       report of the routed top, run 24)
   * - ``clk`` skew over all flops
     - 
     - 100 ps
     - 47.7 ps (flat timing, SS, run 26)
   * - ``clk`` to the top's SRAM clock pins
     - 490 to 510 ps
     - 590 ps
     - 281.2 to 294.0 ps late at SS, 149.0 to 158.1 ps early at FF (run 24)
   * - ``clk_adc``, ``clk_reg`` to flops
     - 
     - none
     - 212.1 to 226.3 ps and 73.8 to 74.7 ps late at SS (run 24)

The 590 ps limit on ``clk`` lets the chip balance the block with the time-base
and filter blocks on the same clock. Budgets at the ``clk`` ports
(``obs_valid``, ``obs_data``, ``obs_ready``, ``epoch_strobe``) count from the
mean clock arrival at the block's registers, and the Liberty arcs include the
block's insertion delay. The block was timed with every input driven by
``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF. A weaker driver or a
larger load needs its own check at chip level.


Port budgets
------------

The constraints give each port a share of its clock's period, counted from the
mean clock arrival at the block's own registers (``at_mean_arrival``). The
hand-off SDC writes the same budgets as numbers. Budgets are the outside
logic's share: an input delay is the time the chip takes before the port, and
an output delay is the time the chip needs after it.

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - Ports
     - Clock
     - ``func`` mode
     - ``shift`` (test) mode
   * - ``epoch_strobe``, ``obs_ready`` (in)
     - ``clk``
     - 420 ps of 943 ps, hold from 0
     - 3,000 ps of 10 ns, hold from 0
   * - ``obs_valid``, ``obs_data`` (out)
     - ``clk``
     - 380 ps, hold from 0
     - 3,000 ps, hold from 0
   * - ``adc_*`` (in)
     - ``clk_adc``
     - 5,500 ps of 12,219 ps, hold from 0
     - 3,000 ps of 10 ns, hold from 0
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` (in);
       ``reg_ack``, ``reg_rdata`` (out)
     - ``clk_reg``
     - 5,000 ps of 10 ns each way, hold from 0
     - 3,000 ps each way, hold from 0
   * - ``scan_in``, ``scan_out``
     - chain's clock
     - ``scan_in`` held at 0; ``scan_out`` bounded by 10 ns, not read
     - 3,000 ps each way, hold from 0
   * - ``scan_en``
     - all three
     - held at 0
     - 3,000 ps against each clock, hold from 0
   * - ``scan_mode``
     - none
     - held at 0
     - held at 1
   * - ``rst_n``, ``rst_adc_n``, ``rst_reg_n``
     - none
     - at most one period of their domain (943, 12,219 and 10,000 ps) to the
       synchronizer, no hold check
     - at most 10 ns, no hold check

The register port and the sample inputs have wide margins. The tight budgets
are the ``clk`` ports on the south and east edges. With the hand-off SDC and the
delivered parasitics, flat timing gave ``obs_ready`` +105.1 ps of setup slack at
SS and ``obs_data[0]`` +134.6 ps (hand-off read-back, run 26). The chip's wiring to these pins has
to fit in the 420 ps and 380 ps that the budgets leave outside.


Port placement
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 50 10 30

   * - Edge
     - Ports
     - Pins
     - Position
   * - west
     - ``clk_adc``, ``rst_adc_n``, ``adc_l1_i``, ``adc_l1_q``, ``adc_l2_i``,
       ``adc_l2_q``, ``adc_l5_i``, ``adc_l5_q``
     - 14
     - in the span of the channel between the NW and SW partitions
   * - north
     - ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - 85
     - at the north end of the spine
   * - east
     - ``obs_valid``, ``obs_data``, ``obs_ready``
     - 130
     - in the span of the channel between the NE and SE partitions
   * - south
     - ``clk``, ``rst_n``, ``epoch_strobe``, ``scan_en``, ``scan_mode``,
       ``scan_in``, ``scan_out``
     - 45
     - at the south end of the spine

The channels are 8.82 um wide. Along that span there are 183 M4 and 137 M6
track positions, enough for the 130 observation pins. The spine is 72.04 um
wide, with 1,500 M5 positions along its end for the 85 register pins.


Reserved tracks
---------------

One M7 track in four stays free across the whole block for the chip's routing.
M7 runs vertically at a 64 nm pitch, so one free track comes every 256 nm, about
3.9 per um of block width and 1,223 across the 312.876 um of the block. The LEF leaves these tracks without obstruction, and neither the
block's signals nor its power straps use them. The chip may route north-south
signals over the block on them. M1 to M7 are otherwise obstructed, and M8 and
M9 carry the block's power mesh.


Power hook-up
-------------

The block has one supply pair, ``VDD`` and ``VSS``, with no power domains or
switches, and the SRAMs are on the same supply. Its top grid is an M8 and M9
mesh over the whole die, above M7 straps, and the four partitions hang on it
through their M6 power pins. The chip connects its bumps to the block's M9
straps at the bump positions used in the block's IR analysis: a 13 by 9 array
at a 21.6 um pitch centred on the die, VDD and VSS in a checkerboard with VDD
at the south-west corner, 10.8 um pads. ``scripts/bump_sources.py`` writes the
feed points from the routed DEF.

The block's static IR limit is 3% per rail from the M9 connection points to any
cell, shared as 2% for the top level and 1% inside each partition. The chip's
own drop ahead of those points is outside this budget. SRAM power is 72 mW in
all (15 mW in each partition and 12 mW at the top). The workload run gives
206.6 mW for the block at TT with the SRAMs at those figures, 43.2 mW of it
in each partition (run 24). The static drop from the bump points was 1.79%
(VDD) and 1.81% (VSS) at the top and 0.58% and 0.60% in the partition, 2.37%
and 2.40% summed (run 24), so the chip's grid may add up to about 0.6% ahead of the bump
points within a 3% budget for the whole path. These figures rest on
typical-only SRAM views and are estimates.


Scan
----

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Ports
     - Chains
     - Clock and contents
   * - ``scan_in[4p+3:4p]``, ``scan_out[4p+3:4p]``
     - 4 per partition p
     - ``clk``, a chain of partition p, then a segment of the top's own
       ``clk`` flops between the partition's ``scan_out`` pin and the port
   * - ``scan_in[17:16]``, ``scan_out[17:16]``
     - 2
     - ``clk``, the rest of the top's own flops in that domain
   * - ``scan_in[18]``, ``scan_out[18]``
     - 1
     - ``clk_adc``, the packer and its reset synchronizer
   * - ``scan_in[19]``, ``scan_out[19]``
     - 1
     - ``clk_reg``, the register side of the register port

In ``shift`` (test) mode all three clock ports run at 10 ns (100 MHz shift
rate). ``scan_mode`` stays 1 for the whole test, and ``scan_en`` is 1 while
shifting and 0 for capture. The test-mode constraints time ``scan_en`` as an
input with a 3 ns budget against each clock, so that both shift and capture
paths are timed at the test clock. The scan ports have 3 ns of input and output
delay. The reset pins reach only the first flop of each synchronizer, and the
tester holds them while shifting and capturing. The synchronizers and the
registers of the core reset are on the chains, so a pattern sets each domain's
reset state, and in ``scan_mode`` each partition takes its ``rst_n`` pin, driven
by one of those registers, past its own reset register. In ``func`` mode ``scan_en`` and
``scan_mode`` must be tied to 0. The chains are stitched at global placement.
The 18 ``clk`` chains hold the same number of flops within one, so a pattern
takes 1,033 shift cycles, where release 1.0.1, whose top chains 16 and 17 held
2,596 flops each, took 2,596. The routed layouts of runs 22 and 23 have the
lengths below; ``trk_top.scan.csv`` lists every flop of each chain in shift
order.

.. list-table::
   :header-rows: 1

   * - Port
     - Partition chain (flops)
     - Top segment
     - Flops
   * - 0
     - ``u_part_nw``, 837
     - 196
     - 1,033
   * - 1
     - ``u_part_nw``, 837
     - 196
     - 1,033
   * - 2
     - ``u_part_nw``, 837
     - 196
     - 1,033
   * - 3
     - ``u_part_nw``, 838
     - 195
     - 1,033
   * - 4
     - ``u_part_sw``, 837
     - 196
     - 1,033
   * - 5
     - ``u_part_sw``, 837
     - 196
     - 1,033
   * - 6
     - ``u_part_sw``, 837
     - 196
     - 1,033
   * - 7
     - ``u_part_sw``, 838
     - 195
     - 1,033
   * - 8
     - ``u_part_ne``, 837
     - 196
     - 1,033
   * - 9
     - ``u_part_ne``, 837
     - 196
     - 1,033
   * - 10
     - ``u_part_ne``, 837
     - 196
     - 1,033
   * - 11
     - ``u_part_ne``, 838
     - 195
     - 1,033
   * - 12
     - ``u_part_se``, 837
     - 195
     - 1,032
   * - 13
     - ``u_part_se``, 837
     - 195
     - 1,032
   * - 14
     - ``u_part_se``, 837
     - 195
     - 1,032
   * - 15
     - ``u_part_se``, 838
     - 194
     - 1,032
   * - 16, 17 (``clk``)
     - none
     - 1,032 each
     - 1,032 each
   * - 18 (``clk_adc``)
     - none
     - 186
     - 186
   * - 19 (``clk_reg``)
     - none
     - 92
     - 92


Spare cells
-----------

Both levels carry spare cells in their base layers for a late logic fix
that changes metal and vias only. Each group holds 23 cells: two
``SDFHx1`` flops, two ``INVx1``, one ``INVx2``, two ``BUFx2``, two
``NAND2x1``, two ``NOR2x1``, one each of ``AND2x2``, ``OR2x2``,
``AOI22x1``, ``OAI22x1``, ``AO21x1``, ``AO22x1`` and ``XOR2x2``, four
``TIELOx1`` and one ``TIEHIx1``, all of the regular threshold flavour.
Each ``trk_part`` has 22 groups and the top 40, 128 in the block with 2,944
cells and 311.7 um2. The spare report of each level (``make targets``,
``build/targets/LEVEL_spares.txt``) lists every group with its place.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Where
     - Largest distance from a logic cell to a spare of one kind
   * - ``trk_part``
     - 22
     - a 22.1 um grid over the partition, including the strips between the
       ring SRAMs
     - 21.6 to 22.1 um
   * - ``trk_top``
     - 40
     - a 17.2 um grid over the spine's strips, the space between its SRAM
       columns and the channel between the partitions
     - 17.4 to 18.4 um

A spare cell is named ``spare_G_SLOT`` (``spare_16_nand2_1``), and the
inputs of the cells in row K of group G sit on the tie net
``spare_G_low_K``. Every output is open. The spare flops are clocked by
``clk`` at a leaf of the tree and are on no scan chain, with D, SE and SI
tied low.

A fix is written as a list of pin disconnections and connections and
applied by ``make metal-eco ECO_LEVEL=LEVEL ECO_LIST=FILE`` to the level's
released routed database, which ``make`` rebuilds byte for byte from the
release commit at 8 threads (``make THREADS=8 ROUTE_THREADS=8``; run 26
shows the rebuild byte for byte). The stage cuts the chosen spare's inputs from their tie,
connects them and the output, routes the changed nets again with every
cell fixed, and refuses any list that would add, remove, move or resize a
cell. Sign-off then judges the result with its ``frozen`` check against the
released layout (base layers, pins and outline kept), its ``equiv`` check
against the resynthesized RTL and its ``rtl`` check. A spare flop used in a
fix can join a scan chain by the same kind of change, which lengthens that
chain by one flop. A fix inside a partition changes all four copies, and
the top's abstract and timing views must then be written again.


Release 1.3.1
-------------

Release 1.3.1 changes documents only, and every view of release 1.3 stands.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Change for the integrator
   * - Observation port
     - The port behaves as in release 1.3; its description is corrected
       (Interface of the tracking correlator, Observation port). A bank that
       becomes full while the other is not being read raises ``obs_valid``
       at the seventh ``clk`` edge after the edge that takes the block's
       word 255, where release 1.3's text gave the fifth or sixth. After a
       stall of one or two edges the next record still leaves four cycles
       after the waiting one was first offered; only after a longer stall do
       the two leave in consecutive cycles.
   * - Masks, views, scan, pins
     - Unchanged from release 1.3.

Release 1.3
-----------

Release 1.3 changes the register bridge at the top and lays out both levels
again from the RTL. The floorplans, outlines and ports come from the same
scripts as in release 1.2.1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Change for the integrator
   * - Function
     - ``reg_ack`` now falls within its bound after a core reset of the
       minimum length at any phase of ``clk_reg``, and an access whose done
       the register side has taken is never performed twice (Interface of
       the tracking correlator, Register port, Core reset alone). After a
       core reset the register side starts a request only once the core's
       reset mark has gone round, so a request held across a short reset
       can start a few ``clk_reg`` cycles later than before. No port,
       register address or reset value changes.
   * - Masks
     - Every layer of both levels, since both were placed and routed again.
   * - Scan
     - Chain 19 (``clk_reg``) holds 93 flops, one more. Every chain is
       stitched again by placement, so ``trk_top.scan.csv`` changes.
   * - Spares
     - All spares are free again. The partition's overrun fix of release
       1.2.1 is synthesized logic.
   * - Pins
     - The outline of both levels is unchanged and every pin stays on its
       edge, but placement puts the pins again: 219 of the top's 274 signal
       pins moved, by at most 8.6 um (``obs_data[116]``), and 105 of them
       changed layer between M5 and M7. In the partition 374 of 439 signal
       pins moved along its spine edge, by at most 15.0 um, on the same
       layers.
   * - Views
     - Every hand-off view is written again from the new layouts: GDS, LEF,
       Liberty of each mode and corner, netlists, parasitics and the SDC of
       each mode and corner.

Release 1.2.1
-------------

Release 1.2.1 is a metal-only change of release 1.2. Its layouts are
release 1.2's base layers with one fix in the partition, so the four
``trk_part`` copies change and the top's own cells and wires do not.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Change for the integrator
   * - Function
     - A swap that replaces a waiting block now sets ``overrun`` (bit 1 of
       each partition's register 16), as one that finds a pass running
       does (Interface of the tracking correlator, Overrun). No port,
       register address or reset value changes.
   * - Masks
     - Metal M1 to M5 and vias V1 to V4 inside each partition, on the
       partition's fix alone: one spare ``NAND2x1`` wired in, 5 nets routed
       again. Every other layer of the partition, and every layer of the
       top outside the partitions, is as in release 1.2. The front-end
       layers, placement, pins and outlines of both levels are unchanged.
   * - LEF
     - ``trk_part.lef`` and ``trk_top.lef`` are byte for byte release 1.2's.
   * - Timing model
     - The partition's Liberty views move by at most 0.54 ps at SS, 0.37
       ps at TT and 0.28 ps at FF, on the arcs of 85 pins: the
       configuration port, ``rst_n``, ``dump_valid``, ``dump_ready`` and
       ``dump_last`` (86 with a scan output in the test mode's views). The
       top's functional Liberty views and its constraints of each mode and
       corner are byte for byte release 1.2's, and its test mode views move
       by at most 0.01 ps on 4 pins.
   * - Netlists and parasitics
     - The partition's netlist has the new net ``eco_overrun_waiting`` and
       the spare's connections; its parasitics change on the 5 rerouted
       nets. The top's netlist is release 1.2's.
   * - Spares
     - ``spare_16_nand2_1`` of each partition is in use. The spare report
       lists it apart and measures the reach of each kind to the free
       spares only.


Register map
------------

The register map, the access protocol of the register port and the coherent
read order of the measurement entries are given in Interface of the tracking
correlator (Register port, Register map, Reading the sums). They are not
repeated here.


Reset requirements
------------------

The block has three reset pins, ``rst_n``, ``rst_adc_n`` and ``rst_reg_n``,
asserted low. Each may be asserted and released asynchronously to its clock.
No flop has an asynchronous reset. Each domain samples its pin as data in a
two-flop synchronizer, so a reset takes effect only while its clock runs, and a
pulse shorter than a cycle can be missed. The register port learns of a core
reset through a mark that the core keeps until the register side has returned
it, so a core reset of the minimum length is seen there at any phase of
``clk_reg``. Each reset pin must stay low for at
least 8 cycles of its own clock with that clock running (7.5 ns for ``rst_n``,
98 ns for ``rst_adc_n``, 80 ns for ``rst_reg_n``). The logic then stays in
reset for as many cycles as the pin, two edges later in ``clk_adc`` and
``clk_reg``, three ``clk`` edges later at the top's core logic and four in the
partitions, which see the core reset through a spine register and their own
input register.

After power-up all three resets are asserted. They may be released in any
order, and each may later be asserted alone, with the outcomes given in
Interface of the tracking correlator (Resets). Reset does not clear the
SRAMs.


Estimates
---------

The kit has typical-only timing views and no layout for the SRAMs. Every
figure that a path or a power sum through an SRAM takes part in is an estimate:

* timing: the SRAM paths carry a 10% derate on the typical view at every
  corner (the constraints' on-chip variation section), so SS and FF slack at
  SRAM pins, the SRAM clock pins' insertion, and the Liberty model's arcs that
  pass through them rest on that derate;
* power and IR drop: the SRAM power (72 mW over the block) is an assumed
  figure, and the IR drop of both levels rests on it;
* GDS: the SRAMs are empty cells of their names.

Figures without SRAMs in them, such as the port paths of the register port or
the clock skew over the flops, do not rest on these views.


Not checked
-----------

* The block was timed alone with the boundary above (``BUFx2_ASAP7_75t_R``
  drivers, 5 fF loads). Chip-level timing with the chip's own drivers, loads
  and clock arrivals was not run.
* The scan chain files were read by the project's own scripts only, not by a
  test tool, and no test patterns were generated.
* The hand-off GDS is a copy of the signed-off GDS. DRC and LVS ran on the
  signed-off layout without SRAM layout, which the kit does not have.
* The LEF carries no antenna data (the kit has no antenna rules), and no
  Liberty view of the partition alone is delivered.
* IR drop is static only, from the bump positions given above. Dynamic drop
  and electromigration were not analysed.
* The Liberty model is up to about 6 ps pessimistic against flat timing at
  ``obs_ready`` (setup) and ``reg_req`` (hold). The flat paths and the model's
  tables were traced (run 17), and the cause inside the model writer was not
  found.
