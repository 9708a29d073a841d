Interface of the tracking correlator
====================================

The block ``trk_top`` exchanges samples, configuration, epochs and observation
records with the chip through four groups of ports, one on each die edge.
Inside, each of the four ``trk_part`` copies is joined to the spine by a sample
broadcast, a configuration bus and a dump bus. Every port of both levels is
listed below with its protocol, followed by the outcome of every case in which
two requests meet on one address or resource, and by the behaviour of each
reset. The signal processing behind the registers and records is specified in
``doc/processing.rst``, and the floorplan, clocking and budgets in
``doc/plan.rst``.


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
     - sample clock, 12.219 ns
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
     - read data, valid while ``reg_ack`` is high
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
``doc/integration.rst``, and the port budgets in ``doc/plan.rst``.


Ports of trk_part
-----------------

Every partition port is registered inside the partition, and every signal port
is in ``clk``.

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
     - the partition takes the request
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

In the RTL both levels tie ``scan_out`` low. Scan insertion connects the chains.
Partition p uses top chains ``scan_in[4p+3:4p]`` and ``scan_out[4p+3:4p]``, and
the top's own four chains are bits 19 to 16.


Samples
-------

On every rising edge of ``clk_adc`` the packer takes one I and one Q code of
each band. Eight consecutive samples of a band form a 32-bit word. The values
of the codes and the place of each sample in the word are given in
``doc/processing.rst`` (Samples). With the eighth sample the word is copied
into a held register, which stays stable for eight ``clk_adc`` cycles, and a
toggle flips. The core takes the held word when it sees the
synchronized toggle change.

The words are broadcast to the partitions in ``clk``. ``smp_valid`` is a
one-cycle pulse carrying ``smp_data`` and ``smp_epoch``, registered at the spine
and again at the partition inputs. Two pulses are always at least 8 cycles
apart, and about 104 at the real sample rate. The broadcast has no
back-pressure. Words are counted from core reset, and a word's position in its
block is the count modulo 256. A partition writes words into the filling half
of its ring at positions 0 to 255 and swaps the halves after position 255.


Epoch strobe
------------

``epoch_strobe`` is sampled on ``clk``. A rising edge (low at one sample, high at
the next) arms an epoch. The next word broadcast after the arming carries
``smp_epoch`` = 1 and disarms it. Several rising edges before that word merge
into one epoch. A level held high has no further effect.

Each half of a partition's ring keeps one epoch index (a valid bit and an 8-bit
position), and the top keeps the same epoch word of each block. When a channel
reaches the epoch word of the half it processes, it dumps, and the epoch word
becomes the first word of its new integration. What a dump holds is specified
in ``doc/processing.rst`` (Accumulation and dump).


Register port
-------------

The register port is a four-phase handshake in ``clk_reg``.

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable, and holds them stable while ``reg_req`` is high.
2. The block performs the access and raises ``reg_ack``. ``reg_rdata`` is valid
   at every ``clk_reg`` edge at which ``reg_ack`` and ``reg_req`` are both high.
   For a write it carries no meaning.
3. The host takes ``reg_rdata`` and drops ``reg_req``.
4. The block drops ``reg_ack``. The host waits for ``reg_ack`` to be low before
   it raises the next request.

The inputs have 5 ns of input delay and the outputs 5 ns of output delay
against ``clk_reg``. The register side registers the request and passes a
request level into ``clk`` through a two-stage synchronizer. The core performs
the access and raises a done level, which returns through a two-stage
synchronizer and drives ``reg_ack`` from a ``clk_reg`` flop. The core holds
``reg_rdata`` stable while done is high.

The port sets no upper bound on the time to ``reg_ack``. A write to the active
channel of a partition waits for that channel's store, up to one turn (264
cycles at eight lanes, 520 at four). A measurement access waits while a request
on the same entry is in flight. The exact cycle counts of each path are fixed
with the RTL.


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
     - entry e = p x 64 + c in [10:3], 32-bit word of the 256-bit entry in
       [2:0], read-modify-write through the measurement pipeline
   * - 0x8000 to 0x80FF
     - top registers
     - identification, measurement settings, status and counters
   * - other
     - none
     - reads return 0, writes are ignored, both are acknowledged

The top registers, the layout of a measurement entry and the observation
record are specified in ``doc/processing.rst`` (Top registers, Entry layout,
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
     - channel control. [0] enable. [1] fresh, read only. A write sets the
       enable to ``wdata[0]`` and sets fresh.
   * - 16
     - read, write 1 to clear
     - status, channel field ignored. [0] pass running, read only.
       [1] overrun, [2] epoch_collision, [3] dump_overflow, each sticky.
   * - 17
     - read
     - pass count, blocks processed since core reset (32 bits)
   * - 18
     - read
     - sizes. ``LANES`` in [3:0], ``CHANNELS`` in [15:8] (0x00004008 at
       eight lanes, 0x00002804 at four)
   * - other
     - none
     - reads return 0, writes are ignored, both are answered

A read of words 0 to 7 returns the stored word, which is the channel's state at
the start of its current turn if it is active and at the start of its next turn
otherwise. Fields marked live change as the channel runs. The RTL may pack the
256 SRAM bits in any order, and only this view is seen at the port. The fields'
meaning is specified in ``doc/processing.rst``.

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
     - chips per sample x 2^32, unsigned; bits 31:30 read 0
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


Configuration bus
-----------------

Each partition has its own configuration bus from the register bridge. A
request is taken in a ``clk`` cycle in which ``cfg_valid`` and ``cfg_ready`` are
both high. The top holds ``cfg_valid``, ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` stable until the request is taken. Every request gets exactly one
``cfg_rvalid`` pulse. For a read it carries ``cfg_rdata``, and for a write it
comes once the write has been applied, with ``cfg_rdata`` = 0. The top keeps at
most one request outstanding on the four buses together, so it offers the next
request only after the previous one's ``cfg_rvalid``.

A write to words 0 to 7 of a channel that is not active is applied to SRAM A by
a read-modify-write while SRAM A is idle within a turn. A write to the active
channel (loaded and not yet stored) is held until that channel's store and is
then applied, so it acts from the channel's next turn and the store never
overwrites it.


Dump bus
--------

A dump is two beats, each taken in a cycle in which ``dump_valid`` and
``dump_ready`` are both high. Beat 0 (``dump_last`` = 0) carries the ten
accumulators and comes first. Beat 1 (``dump_last`` = 1) carries the snapshot
and comes next, with no beat of another dump between them. ``dump_chan`` is the
channel on both beats. ``dump_valid``, ``dump_last``, ``dump_chan`` and
``dump_data`` stay stable while ``dump_valid`` is high and ``dump_ready`` is low.
The bit layout of both beats is given in ``doc/processing.rst`` (Accumulation
and dump).

The partition buffers at least two whole dumps, so ``dump_ready`` may stay low
for any time without stalling the pass. A channel dumps at most once a
turn, so dumps leave a partition at least 264 cycles apart and the buffer fills
only if ``dump_ready`` stays low for more than about two turns. A dump that
finds the buffer full is dropped whole and sets the sticky ``dump_overflow``
bit, and the top counts a dump loss at that channel's next dump.


Observation port
----------------

A record is taken in a ``clk`` cycle in which ``obs_valid`` and ``obs_ready`` are
both high. Once ``obs_valid`` is high, it stays high and ``obs_data`` stays
stable until the record is taken, unless the core is reset. ``obs_ready`` may
be held low for any time, and ``obs_valid`` never waits for it.

One record is written for each dump. Records of one epoch go into one bank,
and each bank has a state held in flops (free, filling, full, reading). At each
block boundary (position 255 to 0 of the top's word count) a filling bank
becomes full. If the block that just ended held the epoch word, a free bank
becomes filling. A full bank is read out, and it is free again once its last
record has been taken. Records therefore leave epoch by epoch in epoch order,
and no epoch is sent in part. The order of records within an epoch follows the
order in which the dumps reached the measurement unit, which is not fixed, so
records of one epoch are compared as a set, by their partition and channel
fields. A full bank with no records is free at once.


Requests that meet
------------------

Configuration write to the active channel
   The write is held until the channel's store and then applied, and its
   ``cfg_rvalid`` (and so ``reg_ack``) comes after that. The turn in progress
   runs on the old state. The channel's next turn uses the written word, and a
   live field written this way replaces the state that the store had just
   saved.

Configuration write and the channel's load
   For a channel that is not active, a load after the write's ``cfg_rvalid``
   uses the written word and a load before it does not. Whether the channel's
   next turn starts before or after the write is applied is free.

Configuration write and read of one word
   The register port carries one access at a time and the top keeps one
   request outstanding, so a read and a write never meet on a configuration
   word. A read issued after a write's acknowledge returns the written value.
   For a live field it returns the written value until the channel's next
   store, and the advanced state after it.

Register access and a dump on one measurement entry
   Requests enter the measurement pipeline in arrival order. A request waits at
   the pipeline entry while any request in flight has the same entry index, so
   each completes on the entry as the one before it left it and none is lost.

   * A dump followed by a register write: the entry holds the dump's update
     with the written word replaced by the write data. The record of that dump
     is the one computed from the dump.
   * A register write followed by a dump: the dump's update starts from the
     entry with the written word.
   * A register read returns the entry before the dump's update if it arrives
     first and after it otherwise.
   * A register request and a dump that reach the pipeline entry in the same
     cycle may go in either order, with one of the outcomes above.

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
   The order is free, so the bit may read 0 or 1 afterwards.


Resets
------

Each domain's logic sees its reset pin through a two-flop synchronizer, so it
enters and leaves reset two edges of its own clock after the pin changes. The
partitions see the core reset two ``clk`` cycles later than the top, through the
spine register and their input register. The minimum length of a reset is given
in ``doc/integration.rst``.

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
     - ``reg_ack`` stays low and no request is forwarded
   * - ``reg_req`` in the core
     - core side, ``clk``
     - no access is performed and ``reg_ack`` stays low
   * - ``epoch_strobe``
     - broadcast stage, ``clk``
     - no epoch is armed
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

Sample domain reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

While ``rst_adc_n`` is asserted, no samples are packed. The ADC domain's
synchronized reset state is synchronized again into ``clk``, and while it is set
the broadcast stage ignores the toggle and follows it, so no word from logic in
reset is taken. It also sets a gap flag. The word count stops, the rings stop
filling, and a pass that is running completes. Register and observation traffic
go on.

After release, the first sample taken, at the first ``clk_adc`` edge at which
the packer is out of reset, is sample 0 of word 0. Eight samples later that
word is taken, counted from where the word count stopped, and carries the gap
flag to the measurement unit (not to the partitions). The top sets
``STATUS[1]`` (``sample_gap``) and counts the word in ``GAP_WORDS``. At the next
epoch every entry that dumps restarts, so its record shows loss of lock, and
Hatch smoothing and the continuity check start again.

Register domain reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``rst_reg_n`` is asserted, ``reg_ack`` is low and the request level to the
core is low. Core traffic (samples, dumps, observation records) goes on.

An access W1 that the core has already taken when the request level falls is
completed without raising done. A held write to an active channel is still
applied at that channel's store. An access that the core has not yet taken is
not performed. The host can't tell the two apart, so it repeats W1 after the
reset if needed.

After release, the register side forwards a new request only once the returned
done level is low. A request W2 raised in the first ``clk_reg`` cycle after
``rst_reg_n`` rises is held by the host as usual and forwarded once the register
side is out of reset and done is low. The core performs it after W1 has
completed and acknowledges it with its own result, so a read in place of W2
returns its own data and never W1's.

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_n`` is asserted, the top's core logic and the four partitions are
in reset. ``reg_ack`` stays low, ``obs_valid`` is low, no epoch is armed and
sample words are dropped. A record that was offered on ``obs_data`` and not yet
taken is withdrawn, and dumps and records in flight are lost. The ADC and
register domains go on.

After release, the word count starts at 0 and the first word taken is word 0 of
half 0 in every partition. No word is taken because of a toggle change that
happened while the core was in reset, and the first word taken is the first
whose toggle change the core sees after the reset. Channel enables are clear,
fresh flags are set, the measurement unit's initialized flags are clear, both
observation banks are free, and counters and sticky bits are 0. SRAM A keeps
its old contents, so software writes all eight words of a channel before it
enables the channel.

A request that the host holds across a core reset is performed after the reset
ends, on the reset state, and acknowledged. It may also have been performed
before the reset, and a write performed twice leaves the same state as once,
since every register write stores its data or clears sticky bits. A read whose
``reg_ack`` the host sees while the core reset is reaching the register side
may return reset data. A request raised in the first ``clk_reg`` cycle after
``rst_n`` rises is performed once the core is out of reset, and a partition
access waits for that partition's ``cfg_ready``.


Not fixed until the RTL lands
-----------------------------

The following are decided by the RTL and added to this document then:

* the exact cycle counts of the register port, the configuration bus, the
  measurement pipeline and the record that follows a dump;
* the effect of an enable write (register 8) to the active channel;
* whether a strobe whose rising edge is seen in the cycle of a broadcast marks
  that word or the next;
* reads and writes of channels 40 to 63 at four lanes;
* the domains of top chains 16 to 19.
