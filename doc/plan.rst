Design plan of the tracking correlator
======================================

The block is the carrier-phase tracking correlator of a triple-band RTK
positioning chip, built in ASAP7 for a core clock of 1.06 GHz. It has two
levels. The partition ``trk_part`` holds a sample ring, the state of 64
time-multiplexed channels and the correlation datapath, and is placed four
times. The top level ``trk_top`` holds the sample crossing and broadcast, the
register bridge, the measurement unit and the observation buffer in a spine
between the partitions. The block has 36 SRAMs and, after synthesis in the
flow, about 69,000 cells (four partitions of 12,829 and a top of 17,559),
against the 111,000 placed cells first estimated.

The exact signal processing, the measurement algorithm, the record and entry
layouts and the top register map are specified in Signal processing. What is
seen at the ports and registers, including the outcome of requests that meet
on one address or resource, is specified in Interface of the tracking
correlator.


Data flow
---------

The L1, L2 and L5 bands arrive on the west edge as 2-bit I and 2-bit Q samples
at 81.84 MS/s in the ``clk_adc`` domain. The top packs eight samples of each
band into a 32-bit word, so one word of all three bands (96 bits) is complete
every 97.75 ns. The word crosses into ``clk`` as held data qualified by a
synchronized toggle, is counted, and is broadcast to the four partitions. Each
partition writes the three band words into the filling half of its sample
ring. When 256 words (2,048 samples, 25.02 us) are in, the halves swap.

While one half fills, the channel sequencer of each partition runs every
enabled channel over the other half. A channel's turn loads its state from two
SRAMs, takes one ring word of its band per cycle for 256 cycles, and stores the
state again. In each cycle the channel's code NCO and carrier NCO advance by
eight samples, and each of the eight lanes forms its own phases from them. A
lane wipes off the carrier with the eight-phase table of values ±1 and ±2 ("The
Design on FPGA-based Correlator in GPS Receiver Using ISE", section IV.A,
Table I), multiplies by five code taps (very early, early, prompt, late, very
late) and feeds ten adder trees, one for I and one for Q of each tap. The trees
add into ten 24-bit accumulators.

L5 replicas carry the Neuman-Hoffman secondary code (NH10 on I5, NH20 on Q5),
stepped at each primary code period. An integration over the receiver epoch
spans a code epoch, and without the secondary code it would cancel at every
secondary-code transition.

The chip's time base raises ``epoch_strobe`` every millisecond, and the top
marks the next word it broadcasts as the epoch word. When a channel reaches the
epoch word, its ten sums up to that word and a snapshot of its code phase,
carrier phase and carrier cycle count at the word's first sample are dumped to
the top, and its accumulators restart at zero. Integration follows the receiver
epoch, not the code epoch. One epoch in 20 (C/A, L2 CM) or in 10 (L5 I5)
therefore spans a data-symbol edge and has a weaker prompt, and lock detection
rides through one such epoch.

The measurement unit takes the dumps of the four partitions in turn. It applies
threshold lock detection with an upper and a lower margin ("VLSI Design of
Digital Correlators for GPS Receivers", section IV), resolves the half-cycle
ambiguity from the data-bit sign, and runs carrier-aided (Hatch) code
smoothing, the loss-of-lock indicator and the carrier-cycle continuity check.
It writes one 128-bit observation record per channel and epoch. Records of one
epoch go to one bank of a ping-pong pair and leave on the east edge over
``obs_valid`` and ``obs_ready`` while the next epoch fills the other bank.
With each dump's entry update the unit also stores all ten sums of the dump in
block floating point (a shared 4-bit exponent and ten 12-bit mantissas) in 124
bits of the entry that were unused, and inverts a dump toggle in the last bit.
The entry keeps the sums of the channel's last dump until its next dump, and
software reads them on the register port to close its code and carrier loops,
with no new port and no further SRAM.

Configuration arrives on the register port (``clk_reg``, 100 MHz, request and
acknowledge), crosses into ``clk`` through a four-phase handshake, and reaches
each partition over a configuration bus of its own.


Sizing parameter
----------------

``LANES`` in the package ``trk_pkg`` sets the lanes of a partition and with them
the channels (``CHANNELS``). The specification allows 4 to 8 lanes after trial
synthesis, with 40 channels at four lanes. The first synthesis of the partition
at eight lanes gave 12,149 cells against the estimate of 24,000, so this
release builds eight lanes and 64 channels only. The partition RTL is correct
only at eight lanes, and an assertion in ``trk_part`` stops a build or
simulation at any other value. Four lanes exist only as an option of the
reference model, which no RTL build matches. The partition is instantiated
without parameter overrides, so the package value holds for all four copies.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.943 ns (1.0604 GHz)
     - partitions and most of the top
   * - ``clk_adc``
     - 12.219 ns (81.84 MHz)
     - sample packing at the top
   * - ``clk_reg``
     - 10.0 ns (100 MHz)
     - register side of the register port

The three clocks are mutually asynchronous. Setup uncertainty is 30 ps and hold
uncertainty 10 ps in every mode. Setup and hold are signed off at SS (0.63 V,
100 C) and hold also at FF (0.77 V, 0 C), with extracted parasitics, 5%
on-chip variation, and a 10% derate on the SRAMs, whose views are typical only.

Each clock has its own reset pin (``rst_n``, ``rst_adc_n``, ``rst_reg_n``),
asserted low. The pin is asynchronous. Its domain samples it as data into a
two-flop synchronizer (``rst_sync``) and uses the result synchronously, because
no ASAP7 scan flop has an asynchronous reset. In ``clk`` the synchronized
reset is registered once more for the top's own logic (``top_rst_n``) and once
for each partition (``part_rst_n``), and each partition registers its ``rst_n``
again inside. The partition's sample-valid flop also takes ``rst_n`` directly,
so a word in the first cycle after reset is kept. The register bridge keeps a
mark of each core reset until its register side has returned it, so a core
reset shorter than a ``clk_reg`` period still reaches the register port.

Reset does not clear the SRAMs. Every bit that qualifies SRAM content is kept in
flops: the channel enables, a fresh and a clear flag per channel, the
measurement unit's per-entry initialized flags and the states of the two
observation banks. A reset therefore invalidates SRAM content without writing
it. A channel's fresh and clear flags are both set by reset and by every write
of its control register. The channel's first turn after that loads zero
accumulators and a zero epoch count in place of SRAM B and clears the clear
flag, and later turns add to what it stored. Fresh stays set until the
channel's next dump, which carries a first-dump bit, restarts that channel's
measurement entry and clears it.

A reset of one domain alone is contained in that domain.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - While asserted
     - After release
   * - ``rst_adc_n``
     - No samples are packed. The ADC domain's reset state is synchronized
       into ``clk``, and while it is set, and for three cycles after it
       clears, the broadcast stage follows the toggle without taking a word.
       The rings stop filling, and a pass that is running completes.
     - Packing starts with sample 0 of word 0. The first word taken carries a
       sample-gap flag to the measurement unit, and at the next epoch every
       record shows loss of lock and smoothing and the continuity check
       restart.
   * - ``rst_reg_n``
     - ``reg_ack`` is low and no request is started. The core completes an
       operation whose request level falls, without raising its done level.
     - The register side starts a new request only after the returned done
       level is low, so no request is answered by an older one's acknowledge.
   * - ``rst_n``
     - The core and the four partitions are in reset. ``reg_ack`` and
       ``obs_valid`` stay low, and sample words are dropped.
     - The word count starts at 0 and the first word is word 0 of half 0 in
       every partition. Enables are clear, fresh and clear flags are set and both banks
       are free. SRAM A keeps its old contents.

There are two modes, ``func`` and ``shift`` (the test mode). In ``shift``,
``scan_mode`` is 1 and all three clock ports run at 10 ns; ``scan_en`` is 1
while shifting and 0 for capture, so the constraints time it as an input and
both shift and capture paths are timed at the test clock. Every flop is a scan
flop and no chain mixes clock domains. Each partition has 18 clock gates
(``ICGx1_ASAP7_75t_R`` behind ``clk_gate``), which take ``scan_en`` on their test
enable, and the top has none. The reset synchronizers have no bypass. Each
reset pin reaches only the first flop of its synchronizer, and the tester holds
it while shifting and capturing. The synchronizer flops and the registers of
the core reset (``top_rst_n``, ``part_rst_n``) are on the chains, so the tester
sets each domain's reset state by shifting. In ``scan_mode`` each partition
takes its ``rst_n`` pin past its own reset register, so the top's
``part_rst_n`` flop sets the partition's reset in capture. A partition
has ``PART_CHAINS`` = 4 chains, all in ``clk``. The top has ``TOP_CHAINS`` = 20.
Each of the 16 partition chains leaves its partition's ``scan_out`` pin and
goes on through a segment of the top's own ``clk`` flops to its top port, and
the rest of the top's ``clk`` flops form chains 16 and 17, so that the 18
``clk`` chains hold the same number of flops within 5% of their mean. Chain 18
holds the ``clk_adc`` flops and chain 19 the ``clk_reg`` flops. A segment
takes flops that lie between its partition pin and its port, in placement
order. A tester shifts every pattern through the longest chain, so it sets the
shift cycles of a pattern:

.. list-table::
   :header-rows: 1

   * - Chains
     - Release 1.0.1
     - Release 1.1
   * - 0 to 15 (``clk``), partition p on 4p to 4p+3
     - the partition chain alone: 837, 837, 837, 838
     - the partition chain and a top segment of 194 to 196 flops: 1,032 or
       1,033
   * - 16 and 17 (``clk``)
     - 2,596 each
     - 1,032 each
   * - 18 (``clk_adc``), 19 (``clk_reg``)
     - 186, 92
     - 186, 92
   * - shift cycles a pattern (the longest chain)
     - 2,596
     - 1,033

The 18 ``clk`` chains hold all 18,588 ``clk`` flops of the block: 3,349 in each
partition and 5,192 at the top.


Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``ring``
     - six 256x32 SRAMs (two halves of three bands), writes from the
       broadcast, swap, reads of the active channel's band, one epoch index per
       half
   * - ``chan_seq``
     - channel order, state load and store on the two 64x256 SRAMs,
       configuration updates, dump hand-off
   * - ``code_nco``
     - 32-bit code NCO with a chip carry of 0 to 2 per cycle, LFSR generators
       for C/A, L2C (CM or CL, the other's slots zero) and L5, secondary code,
       code slew, six-chip window for the five taps
   * - ``carr_nco``
     - 32-bit carrier NCO, rate multiples for the lane phases, carrier cycle
       count
   * - ``lane``
     - lane phases, carrier wipe-off and the five tap selections of one
       sample, ``LANES`` copies
   * - ``acc``
     - tap products, ten adder trees and ten 24-bit accumulators, dump
       capture
   * - ``cfg_slave``, ``dump_port``
     - partition ends of the configuration bus and the dump bus

A pass visits channels 0 to ``CHANNELS`` − 1 in order. A disabled channel costs
one cycle. An enabled channel costs 264 cycles, 8 for the state exchange and
pipeline gap and 256 for the words. The turn's schedule of SRAM accesses,
loads and ring reads is given in Interface of the tracking correlator (Channel
turns).

The pass has no stall in normal operation, with dumps and configuration writes
in flight. Dumps are buffered in the partition (two whole dumps). A
configuration access uses SRAM A only in turn cycles 4 to 256 or while no pass
runs, so it never delays a state exchange, and a pass that would start during
such an access waits at most two cycles for it. A write to the active channel
is held until that channel's store and then applied. It takes effect from the
channel's next turn and is never overwritten by the store. If a pass is still
running when the halves swap, a sticky overrun bit is set, which cannot happen
at the real sample rate with 64 channels.

The code NCO loop closes in one cycle. A 34-bit add gives the chip carry (0 to
2), the LFSR advances by 0, 1 or 2 chips with all three next states
precomputed, and the chip window shifts. One channel owns the datapath for 256
consecutive cycles, so the loop never waits for another channel's state. It is
the hardest path of the partition and is written and synthesized first.

State SRAM A holds a channel's NCO and code state in 256 bits. State SRAM B
holds its ten accumulators (240 bits) and its epoch count (16 bits).


Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``adc_pack``
     - packing of eight samples per band in ``clk_adc``, held word and toggle
   * - ``smp_bcast``
     - toggle synchronizer and word capture in ``clk``, word and block count,
       epoch word marking, sample-gap flag, broadcast registers to the four
       partitions
   * - ``reg_bridge``
     - register port in ``clk_reg``, four-phase crossing, decode to the top
       registers, the measurement state and the four configuration buses
   * - ``dump_arb``
     - round robin of the four dump buses into the measurement unit, a whole
       dump at a time, starting from the partition after the one served last
   * - ``meas``
     - lock detection, half-cycle resolution, Hatch smoothing, loss of lock and
       cycle continuity, the block floating-point copy of each dump's sums,
       with its state in two 256x128 SRAMs (one 256-bit entry per channel)
   * - ``obs_buf``
     - ping-pong pair of 256x128 SRAMs, bank states, output valid and ready

Register accesses to measurement state enter the measurement pipeline as
requests of their own. A request is held at the pipeline entry while a request
in flight on the same entry still has its write ahead of it, so a register
write and a dump on one channel take effect in arrival order, neither is lost
and nothing is forwarded. Each observation
bank has its state in flops (free, filling, full, reading). An epoch writes
only into a free bank. If neither bank is free, its records are dropped and
counted in a sticky status register while measurement state still updates, so
the real-time path never waits for the output.


Memories
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Macro
     - Size (um)
     - Count
     - Use
   * - partition
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 6
     - sample ring
   * - partition
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 2
     - channel state (SRAM A, SRAM B)
   * - top
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
     - measurement state (two), observation banks (two)

That is 32 macros in the partitions and 4 at the top, 36 in all. Each sits
behind a wrapper (``sram_256x32``, ``sram_64x256``, ``sram_256x128``) whose
macro instance is ``u_mem``. The wrapper registers the read data beside the
macro's pins, so data is valid two cycles after the address cycle. The project
writes its own Verilog models of the three macros, because the kit's model of
``fakeram7_64x256`` is an empty black-box stub. All pins of a macro are on one
edge, on M4, and the macros obstruct M1 to M4 only. Their Liberty views are
typical only, with 50 ps of setup and hold at every input and 218 ps from clock
to read data, so every figure that rests on them is an estimate.


Sizes and margins
-----------------

Cycles per block
~~~~~~~~~~~~~~~~

A block of 2,048 samples at 81.84 MS/s lasts 25.02 us, which is 26,537 cycles
of 0.943 ns. A pass at eight lanes takes at most 64 x (8 + 256) = 16,896 cycles
(15.93 us), 63.7% of the block, leaving 9,641 cycles. Words arrive every
8 x 12.219 ns = 97.75 ns, or 103.7 cycles, and the broadcast never sends two
words less than 8 cycles apart. The two halves of the ring are separate macros,
so the write of an incoming word never shares a port with a read.

The figure ``block_cycles`` is the cycles from the first ring read of a block
to the end of its last channel's turn, with all channels enabled and an epoch
and configuration writes inside the block, and its limit is 16,896. The first
read comes in cycle 3 of channel 0's turn, so a pass without a stall gives
16,893 and any stall of four cycles or more fails the limit. A simulation of
the partition alone, with all 64 channels enabled and 400 register accesses
during the pass, measured 16,893 cycles and no stall. The workload run of the top
testbench fits a turn length to the acknowledges of writes held on the active
channels and prints 64 times that length, which counts from the start of the
pass. It printed ``FIGURE block_cycles 16896`` (a fitted turn of 264 cycles).

State per channel
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Store
     - Bits
     - Contents
   * - SRAM A
     - 254 of 256
     - carrier phase 32, carrier rate 32, code phase 32, code rate 30,
       carrier cycles 22, slew 10, generator registers 27, NH index 5, initial
       register value 27, code type 3, band 2, generator chip count 21,
       window 6, tap spacing 5
   * - SRAM B
     - 256 of 256
     - ten accumulators of 24 bits (240) and the epoch count (16)
   * - flops
     - 3
     - enable, fresh and clear, 192 flops per partition

The rate limits bound the carries. Software keeps the carrier rate below 2^29
in magnitude, so eight samples advance the carrier phase by less than 2^32 and
the cycle count changes by −1, 0 or +1 per cycle. The largest carrier is then
10.23 MHz, or 10,230 cycles in an epoch, far inside the 22-bit count, so the
count is unambiguous between epochs. The code rate register has 30 bits, so
eight samples advance the code by less than three chips and the carry is 0, 1
or 2. L5 at 10.23 Mchip/s needs 0.125 chip per sample, one chip per cycle. The
epoch count wraps after 65,536 epochs (65.5 s).

The six-chip window holds chips n − 2 to n + 3, and lane 7's very late tap
lies up to 7 code-rate steps and two tap spacings past lane 0's prompt. Every
tap stays in the window under the software bound of Signal processing
(Taps). At the widest spacing (31/32 chip, so taps 1.94 chips either side of
the prompt) that bound limits the code rate to 0.152 chip per sample
(12.4 Mchip/s), which covers all three codes with Doppler, although the
register accepts up to 0.25.

Pipeline depth
~~~~~~~~~~~~~~

The path from the ring read address to the accumulator update is six cycles
against the specification's limit of seven, which leaves one cycle spare.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - s0
     - ring read address at the macro
   * - s1
     - macro read
   * - s2
     - wrapper read register, lane phase adds, NCO step and dump snapshot,
       registered
   * - s3
     - tap selection and carrier wipe-off, registered
   * - s4
     - tap products and all ten lane trees, registered
   * - s5
     - accumulate

Accumulator width
~~~~~~~~~~~~~~~~~

A sample is ±1 or ±3 and a table entry ±1 or ±2, and in every octant the table
pairs a magnitude of 2 with a magnitude of 1. A wiped-off value
sI x cos + sQ x sin therefore lies within ±9, and a tap product (tap ±1 or 0)
within ±9, a 5-bit signed value. Eight lanes add to at most ±72 per cycle, an
8-bit signed value. A 24-bit accumulator holds ±8,388,607, which is 932,067
samples of worst-case products (11.4 ms). One millisecond has 81,840 samples
and at most ±736,560, which needs 21 bits, so an epoch uses at most 21 of the
24 bits and the accumulators wrap only if epochs stop for more than 11 ms.


Floorplan
---------

The die is wider than tall, about 1.6:1 by the requirements (see Outline for
the built figures). The partitions stand in two columns, NW and SW on the west
and NE and SE on the east, and the spine runs from the north edge to the south
edge between the columns. The west copies are placed R0
with their pins on their east edge. The east copies are mirrored (MY) so that
their pins face the spine too. Between the two partitions of a column runs a
plain channel at most 12 um wide. The west channel carries the ADC inputs to
the spine and the east channel carries the observation bus to the east edge.

Outline
~~~~~~~

The die is sized from the partition. A partition holds its cells at 52% of the
row area outside macros and halos, which fixes its area at about 10,540 um²
(die). With partitions of width ``w`` and height ``h``, a spine of width ``s``,
a channel ``c`` between the two partitions of a column and the top's core
margin of 2.16 um on each side, the die is::

   W = 2 w + s + 4.32 um,   H = 2 h + c + 4.32 um,   w h = 10,540 um²

With a spine of 64 um, the width that routed before every sum reached the
spine, and a channel of 8.8 um, ``W / H = 1.6`` gives ``h = 89.2 um`` and
``w = 118.2 um``. The
partition's core height is therefore set to 326 rows of 0.27 um (88.02 um), and
its width follows from the area::

   W_core = (A_cells / 0.52 + A_blocked) / 88.02 um

The macro outlines are 6 x 8.36 x 42.0 = 2,106.7 um² and
2 x 33.25 x 46.8 = 3,112.2 um². The floorplan settings give each macro a halo
of 1.08 um across the rows and 0.54 um along them. The floorplan script counts
the row area that macros and halos block exactly, clipped at the core edge,
which gives ``A_blocked``.

.. list-table::
   :header-rows: 1

   * - Quantity, floorplan of ``trk_part`` (run 14)
     - Value
   * - cell area ``A_cells``, flops counted as scan flops
     - 2,251.0 um²
   * - row area blocked by macros and halos, ``A_blocked``
     - 5,982.4 um²
   * - core, die
     - 117.180 x 88.020 um, 118.260 x 89.100 um
   * - utilization of the rows
     - 52.0%

The cells come from the flow's synthesis of the partition, which keeps every
register. The first stand-alone synthesis of the partition gave 12,149 cells
with 3,262 flops, about half of the estimate of 24,000 cells.

At the top the partitions are placed on a 0.96 um step, which leaves a channel
of 8.82 um between the two partitions of a column. The spine is as wide as the
top's cells need at 52% of its rows and at least 72 um, so that the strips
between the partition pin edges and the spine SRAM columns route. At 50 um they
stalled detailed routing (runs 10 and 11), and at 64 um they stalled it again
once all four 240-bit dump buses reached the dump arbiter (run 15). With the
72 um spine the die is 312.876 x 192.240 um (60,147 um²), 1.63:1. The
floorplan check in CI holds the die to 1.55 to 1.65:1 and each channel to at
most 12 um.

Macro placement
~~~~~~~~~~~~~~~

Inside a partition the macros stand on the outer (west) side, away from the
spine edge. The six ring SRAMs are 42 um tall, so at most two fit one above the
other, and they form three columns of two at the outer edge on a pitch of
13.77 um, placed MY with a channel of about 5.4 um in front of each pin edge.

The two 64x256 state SRAMs are 46.8 um tall and no longer fit one above the
other in an 88 um core, and side by side (71 um with halos) they would leave
no logic between the ring and the spine edge. They are therefore staggered.
SRAM B (accumulators) stands at the south edge next to the ring, placed MY with
its pins facing east into the south-east block of logic, which holds the
accumulators and the dump registers next to the dump pins. SRAM A (NCO and code
state) stands at the north edge, its halo against SRAM B's, placed MX with its
pins facing west into the north block of logic beside the ring, which holds
the NCOs and lanes. Mirrored in y, SRAM A has only its clock, chip-enable and
write-enable pins in the 6.7 um of height where the two overlap, as SRAM B
does, so six pins share the 2.2 um between them and every data and address pin
faces logic. The 1,040 data nets of the state SRAMs run straight on M4 into
their registers, and the ring's 444 nets cross SRAM B on M5 and M6. East of
SRAM A a strip of 6.1 um of rows carries the northern pins' nets.

Three arrangements were placed and globally routed in run 14, and two routed.
The one above gave the best routed setup slack and the fewest hold buffers,
and it keeps the clock pin at the middle of the spine edge.

A partition has 439 pins on its spine edge (153 inputs and 286 outputs, 249 of
them for the dump bus), against 1,850 M4 tracks along an 89 um edge. The dump
pins take the southern 45% of the edge, next to the accumulators, the clock the
middle, and the configuration, scan and sample pins the north. Its 89 um height
offers 1,390 M6 tracks, of which 278 are kept free for the top's buses.

The spine holds its four 256x128 SRAMs back to back in its middle, in one
column of two pairs (168 um tall). The measurement state SRAMs face west and
the observation banks face east, so each faces a strip of logic and none faces
another macro. The broadcast stage stands at the level of the west channel,
the register bridge at the north end and the clock entry at the south end.
Across the 72.04 um spine, M5 offers 1,500 vertical tracks and M7 offers 844
after the reserved ones. The partitions on one side of the middle bring about
870 nets that run vertically in the spine (two dump buses, two configuration
buses and two broadcast copies), about 37% of those 2,344 tracks. The dump
arbiter takes all four dump buses whole, so its registers gather these nets
from both sides.

Layers and rules
~~~~~~~~~~~~~~~~

Signals route on M1 to M6 in the partitions and on M1 to M7 at the top. M8 and
M9 carry power only. The flow's scripts apply three rules on the installed kit
at build time, so the kit's own decks still apply:

* clock nets above the leaf level run on M5 and M6 in the partitions and on M6
  and M7 at the top;
* every cell with five or more signal pins, and every clock gate, has one site
  (0.054 um) of placement padding on each side;
* one M7 track in four stays free across the whole block for the chip's
  routing, and one M6 track in five stays free in each partition, where the
  partition's abstract leaves those tracks open for the top's buses.

Every routed level reports zero wires on reserved tracks, zero padding
violations and zero clock trunk segments off their layers.


Clock tree
----------

``clk`` enters at the south end of the spine. Its top-level trunk runs north on
M6 and M7 and feeds the four partition clock pins, at the middle of each
partition's spine edge, and the top's own sinks. The top's flops are balanced
to the partition flops so that the skew over every flop of the block stays
within 100 ps.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ps)
   * - ``clk`` port to a partition clock pin
     - 240
   * - partition clock pin to any partition flop
     - 300
   * - port to any flop, planned
     - 540
   * - port to any flop, target
     - 590
   * - skew over all flops, target
     - 100
   * - SRAM clock pins, planned
     - 490 to 510

The SRAM clock pins are disconnected while the tree is built and are then hung
on it 30 to 50 ps earlier than the flops around them. At FF the hold need at an
SRAM input is the capture clock's lateness plus the macro's 50 ps hold plus
10 ps of hold uncertainty. An SRAM clock 60 ps late would need
60 + 50 + 10 = 120 ps against a launch clock-to-output of about 55 ps, so about
65 ps of delay cells on each of the 3,672 SRAM inputs of the block (780 per
partition and 552 at the top), and the SRAM pins would sit at 600 ps, past the
target. Hung 30 to 50 ps early the need is 30 to 10 ps, which the
clock-to-output covers with 25 to 45 ps left for on-chip variation. The
registered read path gains the same 30 to 50 ps. The write and address paths
keep 943 − 30 − 50 − 50 = 813 ps less the launch flop's clock-to-output (about
100 ps at SS), so over 700 ps.

``clk_adc`` and ``clk_reg`` reach only the packer and the register side at the
top and have no insertion target.


Power
-----

The partition grid has followpin rails on M1 and M2 and straps on M5 and M6.
Its power pins are one-track M6 straps at a 2.56 um pitch, and the M5 straps
cross the SRAMs' M4 rails. The top adds one-track M7 straps and an M8 and M9
mesh of 2.0 um straps at a 6.4 um pitch, fed at bump positions on M9. Over the
partitions, which draw about 172 of the block's 205 mW, VDD and VSS take M7
tracks 1 and 5 of every eight, so each partition pin is joined every 0.512 um
and half of M7 stays free for the top's wires. Over the spine they take tracks
5 and 6 of every 40. Power straps keep off the reserved tracks.

The bumps are a 21.6 um array over the die, 13 by 9, with VDD and VSS in a
checkerboard and 10.8 um pads. A pad meets the M9 straps of its rail under it.

A partition cell is fed through the partition's grid from the partition's power
pins, and those pins sit on the top's grid, so a partition cell sees the top's
drop at its pin plus the partition's own. The static IR limit of 3% per rail is
therefore split as 2% for the top (bumps to partition pins and top cells) and
1% for the partition (pins to cells), 14 mV and 7 mV at the nominal 0.70 V.
The SRAM power for IR analysis is 3 mW for each 64x256 and 256x128 and 1.5 mW
for each 256x32, which is 15 mW in each partition, 12 mW at the top and 72 mW
in the block. Cell power comes from the workload run.


Spare cells
-----------

Each level carries spare cells in its base layers, so that a logic fix found
after the base layers are frozen costs only new metal and via masks. The
spares stand in groups of one fixed mix, chosen from the gates that the
control logic (state machines, enables, register decode, status flags) is
built from, at the drives that synthesis uses there. ASAP7 has no 2:1
multiplexer, so a mux is built from the AO22 and an inverter.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Use in a fix
   * - ``INVx1``, ``INVx2``
     - 2, 1
     - polarity, mux select
   * - ``BUFx2``
     - 2
     - a longer wire, a hold delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - a term added to an enable or a decode
   * - ``AND2x2``, ``OR2x2``
     - 1, 1
     - the same, in true polarity
   * - ``AOI22x1``, ``OAI22x1``, ``AO21x1``
     - 1, 1, 1
     - a two-level term
   * - ``AO22x1``
     - 1
     - 2:1 mux (with an inverter), a hold or load select
   * - ``XOR2x2``
     - 1
     - parity, a compare bit, an inversion under control
   * - ``SDFHx1``
     - 2
     - a status or pipeline flop, of the scan kind that every flop of the block uses
   * - ``TIELOx1``, ``TIEHIx1``
     - 4, 1
     - the ties of the group's inputs, and a constant for the fix

A group holds 23 cells and 2.43 um2 of cell area in four rows of 2.4 um, so
it fits the 3.24 um strips between the partition's ring SRAMs. The partition
has 22 groups (53.6 um2, 2.1% of its routed cell area) and the top 40 (97.4
um2, 2.0%), run 24. The groups are placed on a square grid over the core, each at the
free place nearest its grid point within half a pitch, and grid points with
no such place (over the SRAMs and the partitions) get no group. The pitch is
the one whose grid gives the wanted number of groups: 22.1 um in the
partition and 17.2 um at the top, where only the spine's strips, the space
between its SRAM columns and the channel between the partitions take cells.

Every logic cell has a spare of each kind within 30 um, measured
cell centre to cell centre along the axes (at most 22.1 um in the
partition and 18.4 um at the top, run 24). A fix that routes a control
signal to a spare and back adds two such wires, each driven by an x1 gate.
With the flow's signal wire of 32.3 ohm and 0.173 fF per um and the 6.4 kohm
drive of a ``NAND2x1`` at SS, one 30 um wire adds about 33 ps through the
driver and 2.5 ps in the wire itself, so the detour costs about 71 ps, and
about 100 ps with the spare gate: a tenth of the 943 ps period, which most
control paths can spare.

The groups are placed and fixed at global placement, before the first
placement pass, so that the placer, the clock tree and the router work
around them. Each row of a group keeps the block's padding rule inside it,
and its ends are cells without padding, so the placer's cells can abut it.
Each ``TIELOx1`` holds the inputs of the cells in its row (D, SE and SI of
the flop), and every output is left open, so that a metal-only change cuts
an input from its tie and connects the output. The tie nets are kept from
repair and buffering.

The spare flops take ``clk`` at a leaf of the tree, like every other flop.
A flop with its clock pin tied would be an unclocked register for the
sign-off timing checks and would need a clock connection of its own in a
fix, which the tree was not balanced for. On the tree, they add 44 sinks to
each partition and 80 to the top (256 in the block), which count in the
insertion, skew and clock power figures. They stay off the scan chains,
with SE and SI tied low, so that the 1,032 and 1,033-flop balance of the
chains stays as it is. A fix that uses a spare flop can join it to a chain
by cutting its SI and SE from the tie, which lengthens that chain by one
flop, within the 5% balance. No spare clock gate is in the mix: one on the
tree would be an unbalanced branch without sinks, and a tied one would need
a clock connection in a fix. An enable that a fix adds is made with the
AO22 feeding a spare flop's D from its own output.

Spare cells, their tie nets and nothing else have names that start with
``spare_``: cell ``spare_G_SLOT`` of group G (``spare_3_nand2_0``) and the
tie net ``spare_G_low_K`` of ``spare_G_tielo_K``. The scan check counts the
spare flops apart and fails on any other flop left off a chain, and the
spare check of ``make targets`` fails on a group that is missing or
incomplete, an input not on its group's tie, a spare not fixed or a kind
farther than 30 um from a logic cell.


Port budgets
------------

Every partition output is driven by a flop on the partition's spine edge, and
the spine drives the broadcast, ``cfg_valid``, ``dump_ready`` and ``rst_n`` from
flops. A path across the boundary is a launch
flop's clock-to-output (about 100 ps at SS for ``DFFHQNx1_ASAP7_75t_R`` at a few
femtofarads), a wire across the spine, and the capture flop's setup (about
25 ps). The longest wire is the broadcast from the west channel's level to the
far end of a north or south partition's pins, about 130 um on M5 and M6, which
takes about 100 ps buffered. The two flops' clock arrivals may differ by up to
the block's skew limit of 100 ps. Budgets count from the mean clock arrival at
the registers.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Partition ports
     - Top side of the path
     - Budget
     - Left inside
   * - inputs (``smp_*``, ``cfg_valid``, ``cfg_write``, ``cfg_addr``,
       ``cfg_wdata``, ``dump_ready``, ``rst_n``)
     - 100 + 100 + 100 = 300 ps (32%)
     - 37%, 350 ps
     - 563 ps
   * - outputs (``cfg_ready``, ``cfg_rvalid``, ``cfg_rdata``, ``dump_*``)
     - 100 + 25 + 100 = 225 ps (24%)
     - 37%, 350 ps
     - 563 ps
   * - scan ports, ``shift``
     - as at the top's scan ports
     - 30%, 3.0 ns
     - 6.97 ns

The column on the right is the period less the budget and the 30 ps setup
uncertainty. The 350 ps budget leaves the top 50 ps over its worst input path
and 125 ps over its worst output path. Inside, a path is a short wire and a
setup or a clock-to-output and a short wire, about 150 ps, so the partition
keeps about 400 ps. Four inputs pass a little logic before their first flop.
``smp_valid`` and ``cfg_valid`` drive clock-gate enables, ``dump_ready`` drives
the output clock gate's enable and the next state of five control flops, and
``rst_n`` also qualifies the sample-valid flop. A clock gate's clock arrives
ahead of the flops that it feeds, so these paths have less of the 563 ps than
the others, and the partition's timing checks them against the same budget.
At the spine, ``cfg_rdata`` and the dump beats reach their flops through a
select by partition, and the other returns go straight into flops. The minimum
input and output delay is 0.

The top's edge budgets are the specification's. Each is the delay outside the
block, and the rest of the period less the 30 ps uncertainty is left for the
path inside.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Budget
     - Left inside
   * - west
     - ``adc_*`` in
     - ``clk_adc``
     - 5.5 ns
     - 6.689 ns
   * - north
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in
     - ``clk_reg``
     - 5.0 ns
     - 4.97 ns
   * - north
     - ``reg_ack``, ``reg_rdata`` out
     - ``clk_reg``
     - 5.0 ns
     - 4.97 ns
   * - east
     - ``obs_valid``, ``obs_data`` out
     - ``clk``
     - 380 ps
     - 533 ps
   * - east
     - ``obs_ready`` in
     - ``clk``
     - 420 ps
     - 493 ps
   * - south
     - ``epoch_strobe`` in
     - ``clk``
     - 420 ps
     - 493 ps
   * - south
     - ``scan_*``
     - shift clocks
     - 3.0 ns in and out
     - 6.97 ns

The east edge is about 160 um from the observation buffer in the spine.
``obs_valid`` and ``obs_data`` are driven straight from flops, which leaves
533 − 100 = 433 ps for that wire. ``obs_ready`` reaches its first flop through
little logic, and ``epoch_strobe`` goes straight into the edge detector of the
broadcast stage. In the sign-off limits every port is driven by
``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.


Sign-off levels and targets
---------------------------

Each level is signed off on its own configuration, which includes the locked
limits of that level.

.. list-table::
   :header-rows: 1

   * - Level
     - Configuration
     - Cells after synthesis
     - Cells setting
     - IR limit
     - Signal layers
   * - ``trk_part``
     - ``signoff/trk_part.toml``
     - 12,829
     - 48,000
     - 1%
     - M1 to M6
   * - ``trk_top``
     - ``signoff/trk_top.toml``
     - 17,559
     - 30,000
     - 2%
     - M1 to M7

The cells after synthesis are those of the flow's synthesis of each level,
with the partitions counted as macros at the top. The planned sizes are
corrected from the estimates of 24,000 and 15,000 to these figures, and the
design is neither padded nor cut to meet the estimates. The cells settings
stay as locked. The size check allows a synthesized netlist of up to 1.5 times
the cells setting.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Target
     - Limit
     - Measured by
   * - pass length, ``bench_block_cycles``
     - 16,896 cycles
     - workload run of the top testbench
   * - core clock insertion delay to any flop
     - 590 ps
     - project script, flat timing of both levels
   * - core clock skew over all flops
     - 100 ps
     - project script, flat timing of both levels
   * - SLVT share of cells
     - 35%
     - project script, each level
   * - static IR drop per rail
     - 3% (2% top, 1% partition)
     - sign-off ``ir`` per level, project script for the sum
   * - hold buffer area
     - under 10% of cell area
     - project script, each level
   * - wires on reserved tracks, padding violations, trunk segments off
       their layers
     - 0
     - project script, each routed level
   * - partition utilization at start
     - 52%
     - project script on the placed partition
   * - scan shift through every chain
     - every chain
     - project script, simulation in ``shift``
   * - control outputs after reset in a four-state simulation
     - none unknown
     - project script, simulation with SRAMs starting unknown
