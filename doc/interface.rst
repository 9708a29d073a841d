Interface of the tracking correlator
====================================

The block ``trk_top`` exchanges samples, configuration, epochs and observation
records with the chip through four groups of ports, one on each die edge.
Inside, each of the four ``trk_part`` copies is joined to the spine by a sample
broadcast, a configuration bus and a dump bus. The copies are ``u_part_nw``,
``u_part_sw``, ``u_part_ne`` and ``u_part_se``, and the register map, the
measurement entries, the records and the scan ports number them 0 to 3 in that
order. The signal processing behind the registers and records is specified in
Signal processing, and the floorplan, clocking and budgets in the design plan.


Ports of trk_top
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     - 
     - core clock, 0.943 ns
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, asserted low
   * - ``epoch_strobe``
     - 1
     - in
     - ``clk``
     - a rising edge arms an epoch
   * - ``clk_adc``
     - 1
     - in
     - 
     - sample clock, 12.219 ns (Samples)
   * - ``rst_adc_n``
     - 1
     - in
     - async
     - sample domain reset, asserted low
   * - ``adc_l1_i``, ``adc_l1_q``
     - 2 each
     - in
     - ``clk_adc``
     - L1 I and Q sample codes
   * - ``adc_l2_i``, ``adc_l2_q``
     - 2 each
     - in
     - ``clk_adc``
     - L2 I and Q sample codes
   * - ``adc_l5_i``, ``adc_l5_q``
     - 2 each
     - in
     - ``clk_adc``
     - L5 I and Q sample codes
   * - ``clk_reg``
     - 1
     - in
     - 
     - register port clock, 10.0 ns
   * - ``rst_reg_n``
     - 1
     - in
     - async
     - register domain reset, asserted low
   * - ``reg_req``
     - 1
     - in
     - ``clk_reg``
     - request level of the four-phase handshake
   * - ``reg_write``
     - 1
     - in
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 16
     - in
     - ``clk_reg``
     - 32-bit word address
   * - ``reg_wdata``
     - 32
     - in
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - 1
     - out
     - ``clk_reg``
     - acknowledge level
   * - ``reg_rdata``
     - 32
     - out
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high, 0 for a write
   * - ``obs_valid``
     - 1
     - out
     - ``clk``
     - an observation record is offered
   * - ``obs_data``
     - 128
     - out
     - ``clk``
     - observation record
   * - ``obs_ready``
     - 1
     - in
     - ``clk``
     - the receiver takes the record
   * - ``scan_en``
     - 1
     - in
     - 
     - scan shift enable, 0 in ``func``
   * - ``scan_mode``
     - 1
     - in
     - 
     - test mode, 0 in ``func``
   * - ``scan_in``
     - 20
     - in
     - shift clocks
     - chain inputs
   * - ``scan_out``
     - 20
     - out
     - shift clocks
     - chain outputs

Port placement by edge and the clock latency that the ports see are given in
Integration notes (Port placement, Clock latency), and the port budgets in the
design plan (Port budgets).


Ports of trk_part
-----------------

Every signal port of the partition is in ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Name
     - Width
     - Dir
     - Meaning
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - synchronous core reset from the spine, asserted low
   * - ``smp_valid``
     - 1
     - in
     - one-cycle pulse with each broadcast word
   * - ``smp_data``
     - 96
     - in
     - broadcast word, L1 in [31:0], L2 in [63:32], L5 in [95:64]
   * - ``smp_epoch``
     - 1
     - in
     - the word is the epoch word
   * - ``cfg_valid``
     - 1
     - in
     - configuration request offered
   * - ``cfg_write``
     - 1
     - in
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - 12
     - in
     - channel in [11:6], register in [5:0]
   * - ``cfg_wdata``
     - 32
     - in
     - write data
   * - ``cfg_ready``
     - 1
     - out
     - the partition can take a request
   * - ``cfg_rvalid``
     - 1
     - out
     - one-cycle answer to each request
   * - ``cfg_rdata``
     - 32
     - out
     - read data with ``cfg_rvalid``, 0 for a write
   * - ``dump_valid``
     - 1
     - out
     - a dump beat is offered
   * - ``dump_last``
     - 1
     - out
     - 0 on beat 0, 1 on beat 1
   * - ``dump_chan``
     - 6
     - out
     - channel of the dump, on both beats
   * - ``dump_data``
     - 240
     - out
     - beat contents
   * - ``dump_ready``
     - 1
     - in
     - the top takes the beat
   * - ``scan_en``
     - 1
     - in
     - scan shift enable
   * - ``scan_mode``
     - 1
     - in
     - test mode
   * - ``scan_in``
     - 4
     - in
     - chain inputs
   * - ``scan_out``
     - 4
     - out
     - chain outputs

Every output is driven by a flop. Every input is taken by a flop at the
partition's edge, except for three that pass through a little logic first.
``smp_valid`` and ``cfg_valid`` drive clock-gate enables, ``dump_ready`` drives
the enable of the output clock gate and the next state of five control flops,
and ``rst_n`` also qualifies the sample-valid flop, so that a word in the first
cycle after reset is kept. In ``scan_mode``, ``rst_n`` drives the partition's
reset directly.

In the RTL both levels tie their own ``scan_out`` bits low, and scan insertion
connects the chains. Partition p's chains start at top ports
``scan_in[4p+3:4p]``; at the top each goes on from the partition's
``scan_out`` pin through a segment of the top's own ``clk`` flops to
``scan_out[4p+3:4p]``. The top's other chains are 16 and 17 in ``clk``, 18 in
``clk_adc`` and 19 in ``clk_reg``.


Samples
-------

``clk_adc`` runs at 81.84 MHz (12.219 ns). The top's code-period counts
(Signal processing, Epoch context at the top) assume that rate and the
constraints time the sample domain at it, so other periods are outside the
specification. At the rated periods a block lasts about 26,537 ``clk`` cycles
and a pass at most 16,896, so no rated operation meets the rules of Channel
turns (Overrun).

On every rising edge of ``clk_adc`` at which the packer is out of reset, it
takes one I and one Q code of each band. Eight consecutive samples of a band
form a 32-bit word, laid out as in Signal processing (Samples). With the eighth
sample the word is copied into a held register, which stays stable for eight
``clk_adc`` cycles, and a toggle flips. The core takes the held word at the
third ``clk`` edge after the ``clk_adc`` edge that completed it, or the fourth
if the toggle's synchronizer resolves late.

Each word taken is broadcast to the four partitions on ``smp_valid``,
``smp_data`` and ``smp_epoch``, registered at the spine and again at the
partition inputs. ``smp_valid`` is a one-cycle pulse, and two pulses are always
at least 8 cycles apart (about 104 at the real sample rate). The broadcast has
no back-pressure. Words are counted from core reset, and a word's position in
its block is the count modulo 256. A partition writes each word into the
filling half of its ring at that position and swaps the halves after
position 255.


Epoch strobe
------------

``epoch_strobe`` is sampled by a flop at the port on every ``clk`` edge. A
rising edge (low at one sample, high at the next) arms an epoch. Let E be the
``clk`` edge that first samples the strobe high. The first word that the core
takes at edge E + 2 or later carries ``smp_epoch`` = 1 and disarms the epoch,
and a word taken at edge E + 1 does not. Rising edges merge into one epoch
when the first word taken at E + 2 or later is the same word for each of them.
A later edge whose E + 1 is the edge that takes the word of an earlier one
therefore arms a new epoch for the next word, which is a collision when both
words fall in one half. A level held high has no further effect. No epoch is
armed while the top's core logic is in reset, and reset clears an armed one.
The same holds for the sample domain's reset as the core sees it through its
synchronizer: a strobe while it is asserted arms nothing, and its assertion
clears an armed epoch, so such an epoch marks no word and has no records.

Against the samples, a strobe first sampled high no later than the first
``clk`` edge after the ``clk_adc`` edge that completes a word marks that word
(or an earlier one). A strobe first sampled at the third ``clk`` edge after
that ``clk_adc`` edge or later marks a later word. Between the two, either
word may be marked.

Each half of a partition's ring keeps one epoch index (a valid bit and an 8-bit
position), and the top keeps the same epoch word of each block. When a channel
reaches the epoch word of the half it processes, it dumps, and the epoch word
becomes the first word of its new integration. What a dump holds is specified
in Signal processing (Accumulation and dump).


Register port
-------------

The register port is a four-phase handshake in ``clk_reg``.

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable, and holds them stable while ``reg_req`` is high.
2. The block performs the access and raises ``reg_ack``.
3. The host takes ``reg_rdata`` and drops ``reg_req``.
4. The block drops ``reg_ack`` at the first ``clk_reg`` edge that samples
   ``reg_req`` low. The host waits for ``reg_ack`` to be low before it raises
   the next request.

``reg_ack`` falls before ``reg_req`` only when the core or the register side is
reset (Resets).
``reg_rdata`` comes from a ``clk_reg`` flop loaded as ``reg_ack`` rises, so it
is stable while ``reg_ack`` is high and holds until the next access. It is 0
for a write. The inputs have 5 ns of input delay and the outputs 5 ns of output
delay against ``clk_reg``.

The register side loads the request fields as a request starts and raises a
request level one ``clk_reg`` cycle later, which crosses into ``clk`` through a
two-stage synchronizer. The core performs the access and raises a done level,
which returns through a two-stage synchronizer. The register side then drops
the request level and raises ``reg_ack``, and the core drops done once it sees
the request level low.

Every core reset sets a reset mark in the core, which stays set until the
register side returns it. The mark crosses into ``clk_reg`` and the return into
``clk``, each through a two-stage synchronizer, so a core reset shorter than a
``clk_reg`` period is seen as well. While the register side sees the mark it
holds ``reg_ack`` low and starts no request, and it returns the mark as long as
it sees it. The core clears the mark once it is out of reset and sees the
return, and it takes no request while the mark is set or the return is still
seen. A new request starts only when the returned done level is low and the
mark is not seen.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Access
     - Core cycles
     - ``reg_ack`` at edge
   * - top register or unmapped address
     - 3
     - 5
   * - partition register 8 to 63
     - 7
     - 5 or 6
   * - measurement state, no wait
     - 8
     - 5 or 6
   * - partition register 0 to 7, no pass running
     - 11
     - 6

Core cycles count from the ``clk`` cycle in which the core first sees the
request level to the one in which done rises. The last column counts
``clk_reg`` edges from the one that first samples ``reg_req`` high (edge 1),
with the previous access fully released, and is derived from the synchronizer
delays at the real clock periods. A synchronizer that resolves late adds one
edge, and a
request raised as soon as ``reg_ack`` falls can wait two more edges for the
previous done level to return low. The port sets no upper bound on the time to
``reg_ack``. A partition access to words 0 to 7 during a pass waits for a
quiet cycle and a write to the active channel waits for its store (Channel
turns), and a measurement access can wait behind a dump (Measurement
pipeline).


Register map
------------

Addresses are 32-bit word addresses on ``reg_addr``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Address
     - Target
     - Fields
   * - 0x0000 to 0x3FFF
     - partition configuration
     - partition p in [13:12], channel c in [11:6], register r in [5:0],
       passed to partition p as ``cfg_addr`` = addr[11:0]
   * - 0x4000 to 0x47FF
     - measurement state
     - entry e = 64p + c in [10:3], 32-bit word of the 256-bit entry in
       [2:0], read-modify-write through the measurement pipeline. Words 3 to 7
       hold the ten sums of the entry's last dump and its dump toggle, which
       are read only (Reading the sums).
   * - 0x8000 to 0x80FF
     - top registers
     - identification, measurement settings, status and counters
   * - other
     - none
     - reads return 0, writes are ignored, both are acknowledged

The top registers, the layout of a measurement entry and the observation
record are specified in Signal processing (Top registers, Entry layout,
Record).

Partition registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - r
     - Access
     - Contents
   * - 0 to 7
     - read, write
     - word r of the channel's SRAM A view, table below
   * - 8
     - read, write
     - channel control. [0] enable. [1] fresh, read only. [2] clear, read
       only. A write sets the enable to ``wdata[0]`` and sets fresh and
       clear.
   * - 16
     - read, write 1 to clear
     - status, channel field ignored. [0] pass running, read only.
       [1] overrun, [2] epoch_collision, [3] dump_overflow, each sticky.
   * - 17
     - read
     - pass count, channel field ignored. Passes completed since core reset
       (32 bits, wraps).
   * - 18
     - read
     - sizes, channel field ignored. ``LANES`` in [3:0] and ``CHANNELS`` in
       [15:8] (0x00004008).
   * - other
     - none
     - reads return 0, writes are ignored, both are answered

A read of words 0 to 7 returns the word as stored in SRAM A when the read
takes place. That is the channel's state at the start of its current turn if
the read falls within the turn, and at the start of its next turn otherwise.
Fields marked live change as the channel runs. The SRAM word holds word w of
this view at bits [32w+31:32w]. The fields' meaning is specified in Signal
processing.

.. list-table::
   :header-rows: 1
   :widths: 8 12 20 60

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - 31:0
     - ``carr_phase``
     - carrier NCO phase, live
   * - 1
     - 31:0
     - ``carr_rate``
     - signed carrier phase step per sample, magnitude below 2^29
   * - 2
     - 31:0
     - ``code_phase``
     - chip fraction of lane 0's prompt, live
   * - 3
     - 29:0
     - ``code_rate``
     - chips per sample x 2^32, unsigned. Bits 31:30 are stored as 0.
   * - 4
     - 21:0
     - ``carr_cycles``
     - carrier cycle count modulo 2^22, live
   * - 4
     - 31:22
     - ``slew``
     - chips to hold the code, live
   * - 5
     - 26:0
     - ``code_state``
     - generator registers, live
   * - 5
     - 31:27
     - ``nh_index``
     - secondary code index (0 to 19), live
   * - 6
     - 26:0
     - ``code_init``
     - initial register value of the PRN
   * - 6
     - 29:27
     - ``code_type``
     - 0 C/A, 1 L2 CM, 2 L2 CL, 3 L5 I5, 4 L5 Q5, 5 to 7 reserved
   * - 6
     - 31:30
     - ``band``
     - 0 L1, 1 L2, 2 L5, 3 reserved (reads the L1 word)
   * - 7
     - 20:0
     - ``gen_count``
     - generator chip count in the code period, live
   * - 7
     - 26:21
     - ``window``
     - six code chips, live
   * - 7
     - 31:27
     - ``spacing``
     - tap spacing in 1/32 chip

A read of register 16 returns the status as it stands in the cycle after the
transfer, and a write clears the sticky bits written with 1 at the end of that
cycle. Bit 0 is 1 from channel 0's turn cycle 0 to the last cycle of the pass.
Each sticky bit is set at the end of the cycle given below, so a read whose
transfer falls in that cycle or later returns it set. A clear whose transfer
falls one cycle earlier meets the event and leaves the bit set (Requests that
meet).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bit
     - Set at the end of
   * - ``overrun``
     - cycle P + 3, where P is the cycle of the ``smp_valid`` pulse of word 255
       whose swap finds a pass running or a block waiting (Channel turns,
       Overrun)
   * - ``epoch_collision``
     - cycle P + 2, where P is the cycle of the ``smp_valid`` pulse of an
       epoch word after the first in one half
   * - ``dump_overflow``
     - turn cycle 6 + e of the dropped dump (Dump bus)

Register 17 steps at the end of the first cycle after the last cycle of a pass,
so a read whose transfer falls in that cycle or later counts the pass.


Channel turns
-------------

A pass starts when the ring's halves swap. At the partition's ports, channel
0's turn starts three cycles after the ``smp_valid`` pulse of word 255, and
each later channel's turn starts in the cycle after the previous one ends. A
disabled channel takes one cycle and an enabled channel 264. With every channel
enabled the pass takes 16,896 cycles, of which the 16,893 from the first ring
read to the end of the last turn are the figure of the design plan (Cycles per
block). When no pass is running, the start of a pass can wait up to two cycles
for a configuration access to SRAM A to finish.

The cycles of an enabled channel's turn are numbered from 0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Turn cycle
     - Event
   * - 0
     - SRAM A read of the channel's NCO and code state
   * - 2
     - NCO and code state loaded
   * - 3
     - priming step of the lane offsets
   * - 4
     - SRAM B read of the accumulators and epoch count
   * - 6
     - accumulators and epoch count loaded from SRAM B, or zero if the
       channel's clear flag was set in turn cycle 5
   * - 3 + n
     - ring read of word n (n = 0 to 255)
   * - 5 + e
     - snapshot for an epoch word at position e
   * - 8 + e
     - sums up to word e − 1 leave as the dump, new integration from word e
   * - 10 + e
     - ``dump_valid`` rises, if the dump buffer and output were empty
   * - 261
     - SRAM A store
   * - 264
     - SRAM B store, in the first cycle after the turn

A configuration access uses SRAM A only in quiet cycles, which are turn cycles
4 to 256 of every enabled channel and every cycle in which no pass is running
or about to start.

Overrun
~~~~~~~

Let P be the cycle of the ``smp_valid`` pulse of word 255. The halves swap in
cycle P + 2, and the next pass starts then if the running pass has ended. If
the last cycle of the running pass is P + 2 or later, the sticky ``overrun``
bit is set and the next pass waits. Channel 0's turn of the waiting pass then
starts two cycles after the last cycle of the running pass, with no wait for a
configuration access, so bit 0 of register 16 is 0 in the one cycle between
the passes. The waiting pass processes the block of the most recent swap,
counting a swap in the cycle between the passes. When two or more blocks
complete during one pass, the earlier ones are therefore skipped. A skipped
block gives no turn to any channel, so no state advances over it, an epoch
word in it makes no dump, and it is not counted in register 17.

A swap that finds a block waiting, whether a pass is running or the swap falls
in the cycle between the passes, replaces that block and also sets
``overrun``. Every skipped block therefore sets the bit. In both cases the bit
is set at the end of cycle P + 3, where P is the cycle of the pulse of the
swap's own word 255, so a read of register 16 whose transfer falls in cycle
P + 3 or later returns bit 1 set until a write with ``wdata[1]`` at 1 clears
it.

The running pass goes on reading its own half, which the next block now fills.
A turn of that pass whose ring reads all fall in cycle P + 1 or earlier is
processed exactly as without the overrun. For a turn with a ring read in cycle
P + 2 or later, the sums, whether and at which word the channel dumps, and the
contents of such a dump are unspecified. Such a read can return a word of the
next block or an invalid word, and the half's epoch index is cleared at the swap
and can be set again by an epoch word of the next block. The channel's NCO and
code state (words 0 to 7) stays exact, because it does not depend on the
samples. The channel's next dump after that turn is also unspecified. From the
dump after it, the sums and ``first_dump`` are exact again, but the epoch count
can stay offset by the dumps gained or lost until register 8 of the channel is
written. All other dumps are exact, whether or not a block was skipped, and
the sums of a dump whose integration held a skipped block leave out its words.


Configuration bus
-----------------

Each partition has its own ``cfg_valid``, ``cfg_ready``, ``cfg_rvalid`` and
``cfg_rdata``, and the four share ``cfg_write``, ``cfg_addr`` and
``cfg_wdata``. A request is taken in a ``clk`` cycle in which ``cfg_valid`` and
``cfg_ready`` are both high. ``cfg_ready`` comes from a flop. It is high from
the second cycle after the partition's ``rst_n`` rises, low from the cycle after
a transfer, and high again two cycles after that request's ``cfg_rvalid``. Every
request gets exactly one ``cfg_rvalid`` pulse of one cycle. For a read it
carries ``cfg_rdata``, and for a write it comes once the write has been
applied, with ``cfg_rdata`` = 0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Registers
     - ``cfg_rvalid``
   * - 8 to 63
     - 2 cycles after the transfer
   * - 0 to 7
     - 4 cycles after the SRAM A access starts, which is the first quiet cycle
       at least 2 cycles after the transfer (6 cycles after the transfer when
       no pass is running)
   * - 0 to 7, write to the active channel
     - 4 cycles after the SRAM A access starts, which is the first quiet cycle
       after the channel's turn ends

The top keeps at most one request outstanding on the four buses together. It
raises ``cfg_valid`` for single cycles and learns whether the request was taken
from ``cfg_ready`` as registered at the spine a cycle later, so it repeats the
pulse every second cycle until the partition takes it. ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` stay stable from the first pulse to the
``cfg_rvalid``.

A write to words 0 to 7 of a channel that is not in its turn is a
read-modify-write of SRAM A in a quiet cycle. A write to the active channel
(loaded and not yet stored) is held until that channel's store and applied in
the next quiet cycle, so it acts from the channel's next turn and the store
never overwrites it. A write of register 8 sets the enable, fresh and clear
flags two cycles after the transfer, whether or not the channel is active. Its effect on
the accumulators of the active channel is given in Requests that meet (Enable
write and the channel's turn). A channel enabled before its
place in a running pass takes its turn in that pass, and a channel disabled
during its turn completes the turn and stores its state.


Dump bus
--------

A dump is two beats, each taken in a cycle in which ``dump_valid`` and
``dump_ready`` are both high. Beat 0 (``dump_last`` = 0) carries the ten
accumulators and comes first. Beat 1 (``dump_last`` = 1) carries the snapshot
and is offered in the cycle after beat 0 is taken, with no beat of another
dump between them. ``dump_chan`` is the channel on both beats. ``dump_valid``,
``dump_last``, ``dump_chan`` and ``dump_data`` stay stable while ``dump_valid``
is high and ``dump_ready`` is low. The bit layout of both beats is given in
Signal processing (Accumulation and dump).

The partition buffers two whole dumps, so ``dump_ready`` may stay low for any
time without stalling the pass. A channel dumps at most once a turn, and every
channel of a pass dumps at the same epoch position e, so the partition makes
dumps at least 264 cycles apart within a pass. Across the end of a pass they
can be as few as 10 cycles apart (e = 255 in one block and 0 in the next).

A dump claims the next buffer entry with its snapshot in turn cycle 5 + e and
writes its sums there in turn cycle 8 + e. An entry is free again from the
cycle after the one in which the dump's beat 0 is taken, since beat 1 then
waits in the output register. A dump that finds both entries holding dumps in
turn cycle 5 + e is dropped whole. It sets the sticky ``dump_overflow`` bit
(Partition registers) and still acts on the channel's fresh flag and epoch
count as a dump that is sent does. The top counts the loss at that
channel's next dump. Beat 0 of a stored dump is offered in turn cycle 10 + e
or in the cycle after beat 1 of the dump ahead of it is taken, whichever is
later.

The top raises ``dump_ready`` for single cycles at least two cycles apart. It
serves the partitions round robin, starting from the one after the partition
it served last, and takes a whole dump from one partition before it turns to
the next, in about 6 cycles. The buffers therefore never fill in ``trk_top``.


Measurement pipeline
--------------------

Dumps and register accesses to measurement state enter one pipeline as
requests, at most one a cycle. A request taken in cycle t reads its entry in
cycle t + 1. A register access writes the changed 128-bit half back in cycle
t + 3 and answers in t + 4. A dump writes its entry and offers its record in
cycle t + 9. The dump arbiter offers a dump to the pipeline two cycles after it
takes the dump's beat 1 from a partition, so a dump that does not wait writes
its entry 11 cycles after that transfer. Dumps reach the pipeline at least six
cycles apart.

The two state SRAMs have a single port, which reads and write-backs share. A
request is not taken in cycle t while a request in flight is one of these:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Request in flight
     - Requests that wait
   * - a dump taken in t − 8, written back in t + 1
     - every request, whose read would fall in t + 1
   * - a register write taken in t − 2, written back in t + 1
     - every request, whose read would fall in t + 1
   * - a dump taken in t − 6, written back in t + 3
     - a register write, whose write-back would fall in t + 3
   * - a dump on the same entry taken in t − 8 to t − 1
     - every request on that entry
   * - a register access on the same entry taken in t − 2 or t − 1
     - every request on that entry

Every request therefore starts from the entry as the request before it on that
entry left it, and nothing is forwarded. A register request that arrives in
the same cycle as a dump goes first. A register access waits at most eight
cycles, behind a dump on its own entry, and otherwise one cycle for each
write-back that it meets. The initialized flags are set only by a dump's
write-back.

Reading the sums
~~~~~~~~~~~~~~~~

Every dump writes its ten sums in block floating point into words 3 to 7 of its
entry, in the same write as the rest of the entry's update (Signal processing,
Sums in the entry), and inverts the dump toggle ``T`` in bit 31 of word 7. With
``wN`` the word read at ``0x4000 + 8e + N``, the 124-bit value of the sums
is::

    S = w3[31:11] | w4[31:24] << 21 | w5 << 29 | w6 << 61 | w7[30:0] << 93

Bits [10:0] of word 3 and [23:0] of word 4 hold other fields of the entry. The
sums and ``T`` are read only. A register write of word 3 or 4 changes only
those other fields and a write of words 5 to 7 changes nothing, so only a dump
changes the sums and ``T``.

Each read returns one word of the entry either wholly before or wholly after
any dump of it, because every request goes through the pipeline in order and a
dump writes the whole entry at once. A dump can still fall between the reads of
one entry, so software reads an entry in this order and accepts it when both
reads of word 2 agree and both reads of word 7 agree:

1. Read word 2, then word 7.
2. Read words 3 to 6.
3. Read word 7, then word 2.

One dump between the first and the last read always changes word 7, because it
inverts ``T``. Two dumps of one channel come from kept epoch words in different
blocks. Their passes start at least one block apart (256 words, 25.02 us at the
real sample rate), and the channel's dump moves within its pass by less than one
pass (15.9 us), so the two dumps are at least 9 us apart. At 1 ms epochs with no
sample domain reset since the previous epoch, the two epoch words are at least
39 blocks apart and the dumps more than 0.95 ms apart. A sequence that ends
within 9 us of its first read therefore never accepts sums of two dumps. A
slower one does so only if two or more dumps fall between its first and last
read and leave both ``T`` and word 2 as they were.

Word 2 holds ``epoch_prev[9:0]`` in [31:22] and ``phi_prev[37:16]`` (the carrier
cycle count of the last dump) in [21:0], and word 3 holds ``epoch_prev[15:10]``
in [5:0]. Software tells which dump the sums belong to by matching
``epoch_prev`` with the epoch count of the channel's record. Two dumps in a row
can both carry epoch count 0 (Requests that meet, Enable write and the
channel's turn), and software that keeps the ``T`` of its last read tells them
apart, because ``T`` changes at every dump.

A dump writes its entry in the cycle in which it makes its record, so once the
records of an epoch have left the observation port, every dump of that epoch
has written its entry. An entry holds the sums of its last dump only, until
the channel's next dump overwrites them. ``DUMPS`` counts each dump as the
pipeline takes it, but the number of dumps in an epoch equals the number of
enabled channels only while no enable write falls near the epoch.

The sums cover the dump's integration (Signal processing, Accumulation and
dump), which is one epoch when the dump follows the channel's dump at the
previous kept epoch word. Software takes the span from the channel's records
and the status:

* A first dump (``restart`` set, epoch count 0) covers the words from the
  channel's first turn after the enable write, part of an epoch.
* The first dumps after a sample gap (``STATUS[1]``, every record restarting)
  span the gap, and over two epochs if the gap lost an epoch word (Epoch
  strobe), less the words that were not taken.
* A dump after a dump dropped in a partition (``STATUS[3]``, ``dump_loss``,
  epoch count more than one past ``epoch_prev``) covers one epoch, and the
  sums of the epoch before it are lost.

A write of ``carr_rate`` or ``code_rate`` acts from the channel's next turn,
and a turn processes one block, so a new rate starts at a block boundary and
not at an epoch word. The integration that holds that boundary runs on the old
rate before it and on the new rate after it. A loop update written after the
records of epoch N thus shows in part in the dump at epoch N + 1 and fully
from the dump at epoch N + 2.

The SRAMs are not cleared by reset. After power-up the sums of an entry are
unknown (X in a four-state simulation) until its first dump. The value of ``T``
stays unknown, and only its changes are defined. Across a core reset an entry
keeps the sums and ``T`` of its last dump until its next one. The initialized
flags are not readable. Software knows that an entry holds a dump made since
the reset once it has received a record of that partition and channel after
the reset, because the dump that makes a record writes the entry in the same
cycle. A core reset shows as a 0 in the enable of every channel's register 8
and as ``WORDS`` counting again from 0.

The read rate follows from the register port's timing (Register port), for a
host in ``clk_reg`` that samples ``reg_ack`` at every edge and changes
``reg_req`` just after the edge at which it sees ``reg_ack`` change. The request
level rises at edge 2, and done rises 9 to 10 ``clk`` cycles later, which are
the two edges of the request synchronizer and the 8 core cycles of the access.
A request synchronizer that resolves late adds one cycle and a wait in the
pipeline up to eight, so done rises 8.5 to 17.9 ns after edge 2. The done
synchronizer therefore samples it at edge 3 or 4, and ``reg_ack`` rises at edge
A = 5 or 6, as given in Register port, or at edge 7 if the done synchronizer
resolves late.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``clk_reg`` edge
     - Measurement state read
   * - 1
     - the block samples ``reg_req`` high
   * - A
     - ``reg_ack`` rises with ``reg_rdata``, and the request level falls
   * - A + 1
     - the host samples ``reg_ack`` high and drops ``reg_req``
   * - A + 2
     - the block samples ``reg_req`` low and drops ``reg_ack``, and the
       returned done level is low
   * - A + 3
     - the host samples ``reg_ack`` low and raises the next request, and the
       register side is idle
   * - A + 4
     - edge 1 of the next access

A read thus takes A + 3 cycles. If the done synchronizer resolves late as the
level falls, the register side stays busy for one more edge and the next access
starts at A + 5. A read takes 8 to 11 cycles (80 to 110 ns).

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Reads
     - Count
     - Time at 80 to 110 ns a read
   * - one entry, with the check
     - 8
     - 0.64 to 0.88 us
   * - all 256 entries, with the check
     - 2,048
     - 164 to 225 us, 16.4% to 22.5% of a 1 ms epoch
   * - all 256 entries, words 3 to 7 alone
     - 1,280
     - 102 to 141 us, 10.2% to 14.1% of a 1 ms epoch

Waits in the pipeline occur only during the pass that holds the epoch's dumps
(at most 15.9 us an epoch). A failed check adds eight reads. The rates are
those of the port alone, and the NCO writes of the software's loops share it.

Range of the sums
~~~~~~~~~~~~~~~~~

A sample is ±1 or ±3 and a carrier table entry ±1 or ±2, with a 2 and a 1 in
every octant, so one sample adds at most 9 to a sum and one word at most 72
(design plan, Accumulator width). At the 1 ms epoch strobe the kept epoch
words are 10,230 words apart, or 10,231 with the clock offset (Signal
processing, Code and carrier in cycles), so a dump over one epoch holds sums
within ±736,632. A first dump after an enable ends at the first kept epoch
word after the start of its first turn and so covers less. An epoch strobe
swallowed by a sample domain reset (Epoch strobe) makes the next dump span two
epochs less the words that were not taken, with sums within ±1,473,264. A
single reset that swallows more strobes takes at least a whole epoch of words
out of the span, so it never gives more.

An exponent e holds a sum when ``-2^(11+e) - 2^(e-1) <= acc < 2^(11+e) -
2^(e-1)`` (Signal processing, Sums in the entry):

=== ============= ==============
e   largest sum   smallest sum
=== ============= ==============
8   524,159       -524,416
9   1,048,319     -1,048,832
10  2,096,639     -2,097,664
11  4,193,279     -4,195,328
=== ============= ==============

A dump over one epoch therefore has ``E`` at most 9, and a dump across a
swallowed strobe ``E`` at most 10. ``E`` = 11 needs a sum beyond 2,096,639,
more than two epochs of the largest products in one integration. That occurs
only when two or more separate sample domain resets, each swallowing a strobe,
fall between two kept epoch words, which this specification does not exclude.
Each further swallowed strobe adds up to 736,632, so ``E`` = 11 becomes
possible from three epochs in one span, 12 from six, and from twelve the
24-bit sums wrap and ``E`` = 13 becomes possible too.


Observation port
----------------

A record is taken in a ``clk`` cycle in which ``obs_valid`` and ``obs_ready``
are both high. Once ``obs_valid`` is high, it stays high and ``obs_data`` stays
stable until the record is taken, unless the core is reset. ``obs_ready`` may
be held low for any time, and the measurement unit never waits for it. With
``obs_ready`` held high, records leave one every four cycles. After a stall,
with ``obs_ready`` then held high, the waiting record leaves at the first edge
at which ``obs_ready`` is high. The next record of the same bank leaves at the
fourth edge after the first edge that could have taken the waiting record, or
at the edge after the waiting record leaves if that is later, and the rest
leave one every four cycles after it. So a stall of one or two edges costs the
next record nothing, and after a longer stall the waiting record and the next
leave in consecutive cycles.

In this section an output that changes at ``clk`` edge n is first sampled with
its new value at edge n + 1, as in the reset bounds (Resets). A bank that
becomes full while the other bank is not being read raises ``obs_valid`` with
its first record at the seventh ``clk`` edge after the edge that takes the
block's word 255, so the first edge that can take the record is the eighth. A
bank that waits for the other raises ``obs_valid`` with its first record at the
sixth edge after the edge that takes the other bank's last record. ``OBS_STATE``
(Signal processing, Top registers) shows the bank states.

One record is written for each dump. Records of one epoch go into one bank, and
each bank has a state held in flops (free, filling, full, reading). At each
block boundary (Signal processing, Observation banks, gives its edge) a filling
bank becomes full. If the block that just ended held a kept epoch word, a free
bank becomes filling, bank 0 first. A full bank with no records is free in the
next cycle. Full banks are read out oldest first, and a bank is free again once
its last record has been taken. Records therefore leave epoch by epoch in epoch
order, and no epoch is sent in part. The order of records within an epoch
follows the order in which the dumps reached the measurement unit, which is not
fixed, so records of one epoch are compared as a set by their partition and
channel fields. A record that finds no filling bank is dropped and counted.


Requests that meet
------------------

Configuration write to the active channel
   The write is held until the channel's store and then applied, and its
   ``cfg_rvalid`` (and so ``reg_ack``) comes after that. The turn in progress
   runs on the old state. The channel's next turn uses the written word, and a
   live field written this way replaces the state that the store had just
   saved.

Configuration write and the channel's load
   A load of the channel after the write's ``cfg_rvalid`` uses the written
   word, and a load before it does not. Which turn is the first to use it
   depends on when the request reaches the partition.

Configuration write and read of one word
   The register port carries one access at a time and the top keeps one
   request outstanding, so a read and a write never meet on a configuration
   word. A read issued after a write's acknowledge returns the written value.
   For a live field it returns the written value until the channel's next
   store, and the advanced state after it.

Enable write and the channel's turn
   A write of register 8 sets the channel's enable, fresh and clear flags two
   cycles after the transfer, and a read of register 8 returns the new values
   from then on. Clear marks the accumulators for zeroing and fresh marks the
   first dump, and the two end at different times. The load in turn cycle 6
   takes zero accumulators and a zero epoch count if clear was set in turn
   cycle 5, and clear is cleared at the end of that cycle, so only the first
   turn after the write starts from zero and the later turns add to it. Fresh
   stays set until the channel's next dump, which carries ``first_dump`` = 1
   and epoch count 0 and clears it, however many turns after the write it
   comes. A write whose flags take effect in turn cycle 6 keeps clear set,
   although clear is cleared at the end of turn cycle 5. The outcome
   depends on the cycle in which the write takes effect.

   * Outside the channel's turn (no pass running, between turns, or during
     another channel's turn). The pass reads the enable in the cycle in which
     it reaches the channel, so a write that takes effect in that cycle (turn
     cycle 0) counts as outside too. The channel's next turn loads zero
     accumulators and a zero epoch count. Its first dump, in that turn or a
     later one, holds every word from the start of that turn to the epoch word
     and carries ``first_dump`` = 1 and epoch count 0.
   * Turn cycles 1 to 5. The turn in progress loads zeros, as after a write
     between turns. A write of 0 does not stop it. The turn runs to its end,
     and a dump in it carries ``first_dump`` = 1 and epoch count 0 and clears
     fresh.
   * Turn cycles 6 to 263 (transfer in turn cycle 4 or later). The write acts
     from the channel's next turn, as a write of words 0 to 7 does. The turn in
     progress runs on what it loaded. A dump in it carries the sums and epoch
     count that continue from the load, and ``first_dump`` equal to the fresh
     flag as it was in turn cycle 5. It leaves fresh and clear set. The next
     turn loads zeros, and the first dump after it carries ``first_dump`` = 1
     and epoch count 0 and clears fresh.

   Except for a write of 0 in turn cycles 1 to 5, each outcome equals that of
   the reference model with the write applied between the channel's turns: the
   model applies it before the turn in progress for turn cycles 0 to 5, and
   after it from turn cycle 6.

   To move a running channel to another signal, software writes register 8
   with 0, then words 0 to 7, then register 8 with 1. The first dump on the new
   signal then holds only its own words, all of them from its first turn on,
   with ``first_dump`` = 1 and epoch count 0, in whichever cycles the writes
   arrive. The measurement unit restarts the entry on that dump, so no
   smoothing or continuity state of the old signal carries over.

Register access and a dump on one measurement entry
   Requests go through the measurement pipeline in the order in which they
   reach it, and none is lost.

   * A dump followed by a register write: the entry holds the dump's update
     with the written word replaced by the write data, except for the sums and
     ``T``, which keep the dump's values (Reading the sums). The record of that
     dump is the one computed from the dump.
   * A register write followed by a dump: the dump's update starts from the
     entry with the written word.
   * A register read returns the entry before the dump's update if it arrives
     first and after it otherwise.

   A register request crosses from ``clk_reg``, so at the ports the order of a
   register access and a dump that reach the pipeline within a few cycles of
   each other is free, with one of the outcomes above.

Two epochs within one block
   Strobes that arm before one word merge into one epoch. When two epoch words
   fall into one half of the ring, each partition keeps the first, ignores the
   later one and sets its sticky ``epoch_collision`` bit. The top sets
   ``STATUS[2]`` (``epoch_collision``) and counts the later word in
   ``COLLISIONS``. Every channel dumps once in that block, at the first epoch
   word. The top makes one bank filling for the block.

Epoch word at position 0 or 255
   At position 0 the dump carries the sums of all words since the previous
   epoch word, up to position 255 of the previous block, and the snapshot is
   the state at the start of the block. At position 255 the dump carries the
   sums through position 254, and position 255 is the first word of the new
   integration. In both cases the block holds the epoch word, so at its end a
   free bank becomes filling, and the records are written while the partitions
   process that block.

Observation bank overrun
   When a block boundary needs a filling bank and neither bank is free, all
   records of that epoch are dropped. The top sets ``STATUS[0]``
   (``obs_drop``), counts the epoch in ``OBS_DROPS`` and each of its records in
   ``RECORD_DROPS``. Measurement state still updates and the dumps are still
   taken. With ``obs_ready`` held low over several epochs, the first two
   epochs fill the two banks and every later epoch is dropped until a bank has
   been read out and freed. When ``obs_ready`` rises, the records of the two
   stored epochs leave in epoch order.

Sticky status bit set and cleared in one cycle
   The event wins and the bit reads 1 afterwards. This holds for partition
   register 16 and for the top's ``STATUS``.


Resets
------

Each domain samples its reset pin with a two-flop synchronizer, and its logic
enters and leaves reset two edges of its own clock after the pin changes. In
``clk`` the synchronized reset is registered once more for the top's logic and,
separately, for each partition's ``rst_n``, and the partition registers it
again inside. The top's core logic therefore follows ``rst_n`` three ``clk``
edges later and the partitions four. A word broadcast in the first cycle in
which a partition's ``rst_n`` is high is kept. The minimum length of a reset is
given in Integration notes (Reset requirements).

No port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Port
     - Logic behind it
     - While that logic is in reset
   * - ``adc_*``
     - packer, ``clk_adc``
     - no sample is taken
   * - ``adc_*`` words
     - broadcast stage, ``clk``
     - no word is taken
   * - ``reg_req`` and fields
     - register side, ``clk_reg``
     - ``reg_ack`` is low and no request is started
   * - ``reg_req`` in the core
     - core side, ``clk``
     - no access is performed, no request is started and ``reg_ack`` is low,
       and after the reset no request is taken until the reset mark has been
       returned and cleared (Register port)
   * - ``epoch_strobe``
     - broadcast stage, ``clk``, and the sample domain as synchronized into ``clk``
     - no epoch is armed and an armed one is cleared
   * - ``obs_*``
     - observation buffer, ``clk``
     - ``obs_valid`` is low and ``obs_ready`` is ignored
   * - ``smp_*`` of a partition
     - partition
     - no word is written
   * - ``cfg_*`` of a partition
     - partition
     - ``cfg_ready`` and ``cfg_rvalid`` are low
   * - ``dump_*`` of a partition
     - partition
     - ``dump_valid`` is low

``reg_ack`` falls at the latest at the fourth ``clk_reg`` edge after
``rst_reg_n`` falls and at the fifth after ``rst_n`` falls, for every reset of
at least the minimum length at any phase of the clocks. ``obs_valid`` falls at
the latest at the fifth ``clk`` edge after ``rst_n`` falls. These bounds include
one edge for a synchronizer that resolves late. Without it each output falls
one edge earlier, so a sample taken at the bound's edge already reads it low.

After power-up all three resets are asserted, and they may be released in any
order. If the core leaves reset before the sample domain, the first word taken
carries the gap bit, so ``STATUS[1]`` is set and ``GAP_WORDS`` reads 1.

Sample domain reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

While ``rst_adc_n`` is asserted, no samples are packed and the toggle is
cleared. The packer's synchronized reset is synchronized again into ``clk``.
While it is set, and for three ``clk`` cycles after it clears, the broadcast
stage follows the toggle without taking a word, so no word from logic in reset
is taken. The word count stops, the rings stop filling, and a pass that is
running completes. Register and observation traffic go on.

After release, the packer's first sample is taken at the first ``clk_adc`` edge
at which it is out of reset, which is the third rising edge after
``rst_adc_n`` rises (the fourth if its synchronizer resolves late). That sample
is sample 0 of the next word. The first word taken after the reset, counted
from where the word count stopped, carries the gap bit to the measurement unit
(not to the partitions). The top sets ``STATUS[1]`` (``sample_gap``) and counts
the word in ``GAP_WORDS``. At the next kept epoch word every entry that
dumps restarts, so its record shows loss of lock, and Hatch smoothing and the
continuity check start again. An epoch strobe during the reset marks no word
(Epoch strobe), so the epoch is lost whole rather than marked on the first
word after the reset and followed by a second epoch word in the same block.

Register domain reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``rst_reg_n`` is asserted, ``reg_ack`` is low and the request level to the
core is low. Core traffic (samples, dumps, observation records) goes on.

An access W1 that the core has already taken when the request level falls is
completed without raising done. A held write to an active channel is still
applied after that channel's store. An access that the core has not yet taken
is not performed. The host can't tell the two apart, so it repeats W1 after the
reset if needed. A request that the host holds across the reset is started
again after it, so it may be performed twice.

After release, the register side starts a new request only once the returned
done level is low. A request W2 raised in the first ``clk_reg`` cycle after
``rst_reg_n`` rises is held by the host as usual and started once the register
side is out of reset and done is low. The core performs it after W1 has
completed and acknowledges it with its own result, so a read in place of W2
returns its own data and never W1's.

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_n`` is asserted, the top's core logic and the four partitions are
in reset. ``reg_ack`` is low, ``obs_valid`` is low, no epoch is armed and
sample words are dropped. A record that was offered on ``obs_data`` and not yet
taken is withdrawn, and dumps and records in flight are lost. The ADC and
register domains go on.

After release, the word count starts at 0 and the first word taken is word 0 of
half 0 in every partition. With the sample domain running, that word carries no
gap bit. No word is taken because of a toggle change that
happened while the core was in reset, and the first word taken is the first
whose toggle change the core sees after the reset. Channel enables are clear,
fresh and clear flags are set, the measurement unit's initialized flags are clear, both
observation banks are free, and counters and sticky bits are 0. SRAM A keeps
its old contents, so software writes all eight words of a channel before it
enables the channel. The measurement state SRAMs keep theirs too, so each
entry holds the sums and ``T`` of its last dump before the reset until its
next dump (Reading the sums).

The register side drops its request level as soon as it sees done. A done
that the first stage of its synchronizer took before a core reset reaches the
register side no later than the reset mark does, and the core takes no request
until the mark has been returned and cleared. An access whose done the register
side has taken is therefore never performed again, and its read data stay
unchanged until they are loaded into ``reg_rdata``. A request that the host
holds across a core reset and whose done the register side has not taken is
performed once the mark is cleared, on the reset state, and acknowledged. It may
also have been performed before the reset, and a write performed twice leaves
the same state as once, since every register write stores its data or clears
sticky bits. If the core is reset while ``reg_ack`` is high and the host still
holds ``reg_req``, ``reg_ack`` falls within the bound above and does not rise
again for that request, and the data that the host took while it was high are
the access's own. A request raised in the first ``clk_reg`` cycle after
``rst_n`` rises starts once the register side no longer sees the mark, and a
partition access is offered until the partition takes it.
