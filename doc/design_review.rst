Design review
=============

The plan was reviewed against the requirements before design work began. Each
finding below was shown with a concrete failing case, checked against the plan
and the kit, and fixed in the plan. The last column names the run of the top
testbench (``+test=NAME``, listed in ``tb/runs.txt``) or the flow stage that
shows the fix holds.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - ``rst_adc_n`` is pulsed alone in mid-traffic. The packer's toggle is
       reset from 1 to 0, the core takes the cleared word as a new word, and
       the ring slips about four samples against real time with no flag, so
       the float filter sees a silent slip.
     - The ADC domain's reset state is synchronized into ``clk``. While it is
       set, and for three cycles after it clears, the broadcast stage follows
       the toggle without taking a word. The next word carries a sample-gap
       flag, and at the next epoch every record shows loss of lock and
       smoothing and continuity restart.
     - ``rst_adc``: no extra word, the word count held, the gap bit, loss of
       lock in the records at the next epoch, and the first sample after the
       release.
   * - R2
     - serious
     - ``rst_reg_n`` is pulsed alone while a write W1 to the active channel is
       held. A write W2 issued in the first cycle after release is
       acknowledged by W1's late acknowledge and never performed, and a read
       in its place returns W1's data.
     - The core notes a fall of the request level during an operation and
       completes it without raising done. After its reset the register side
       waits for done to be low before it starts a request.
     - ``rst_reg``: reset during a write held on the active channel, then a
       write or a read in the first ``clk_reg`` cycle after release, each with
       its stated outcome. ``rst_core`` holds a write across a core reset and
       makes accesses in the first ``clk_reg`` cycle after it.
   * - R3
     - serious
     - A channel enabled after reset loads SRAM B, which nothing has written
       (unknown in simulation, random in silicon). A channel moved to another
       PRN in mid-epoch adds the old PRN's partial sums to its first dump.
     - Flags in flops for each channel, set by reset and by every enable
       write. The first load then takes zero accumulators and epoch count, and
       the first dump carries a first-dump bit that restarts the channel's
       measurement entry (split into two flags by S4).
     - ``reassign``, which moves a channel in mid-epoch with and without the
       enable write on unwritten SRAMs and checks the records against the
       model, and the four-state reset simulation with every flop and SRAM
       starting unknown. An enable write that lands in the channel's own turn
       keeps fresh set for the next turn, and ``cfg_active`` covers that order
       in all four partitions.
   * - R4
     - serious
     - A register write to measurement entry c enters the pipeline one cycle
       after channel c's dump, reads the entry before the dump's write-back,
       and erases that epoch's Hatch, lock and cycle-count update.
     - A request is held at the pipeline entry while one in flight on the
       same entry still has its write ahead of it. The outcomes of both orders
       are stated in Interface of the tracking correlator (Requests that
       meet).
     - ``meas_order``: a write to each channel's measurement entry swept
       across its dump, which must show both orders.
   * - R5
     - serious
     - SRAM clock pins hung 60 ps after their flops. At FF the hold need at an
       SRAM input is 60 + 50 + 10 = 120 ps against a clock-to-output of about
       55 ps, so about 3,700 SRAM inputs need delay cells, and the SRAM pins
       sit past the 590 ps insertion target.
     - SRAM clock pins are hung 30 to 50 ps earlier than their flops. The read
       path gains that time and the write path keeps over 700 ps.
     - Hold at FF on the SRAM inputs after the clock tree of both levels, and
       the hold-buffer area script. Not yet run, because the flow has not yet
       reached the clock tree.
   * - R6
     - serious
     - An L5 Q5 channel whose code epoch falls halfway between receiver
       epochs. The NH20 code changes sign at 10 of its 20 boundaries, so the
       prompt cancels to about zero on half the epochs, and lock detection,
       smoothing and the bit sign fail.
     - The code generator wipes off NH10 (I5) and NH20 (Q5) with a
       per-channel index in SRAM A, stepped at each L5 primary code period
       and set by software.
     - ``l5_mid``: I5 and Q5 channels whose code period ends inside an
       integration where both secondary codes change sign, checked against the
       model's records.
   * - R7
     - serious
     - State SRAMs at the outer edge with the ring SRAMs in front of their pin
       edges. 1,336 nets must cross the ring column, where M1 to M4 are
       blocked, against about 1,200 free M6 tracks.
     - Ring SRAMs at the outer edge, state SRAMs next to the logic with their
       pins facing it. No macro's pin edge faces another macro.
     - Global route of ``trk_part`` after placement, with no overflow, kept
       as a run record in ``runs/``.
   * - R8
     - minor
     - ``obs_ready`` is held low for 5 ms. Epoch 3 overwrites bank 1, which
       still holds epoch 1's unsent records, and nothing counts the loss.
     - Bank states in flops (free, filling, full, reading). An epoch writes
       only into a free bank, and otherwise its records are dropped and
       counted.
     - ``obs_stall``: ``obs_ready`` low over four blocks, with two epochs
       kept, later ones dropped and counted, and the kept ones released in
       epoch order.
   * - R9
     - minor
     - At four lanes a pass takes 40 x 520 = 20,800 cycles against the fixed
       limit of 16,896. At eight lanes the pass has only a few cycles of
       margin, so any stall fails the figure. The block is 26,537 cycles, not
       26,530.
     - The pass has no stall in normal operation, dumps are buffered in the
       partition, and configuration writes never delay a state exchange. The
       first synthesis of ``trk_part`` fixed eight lanes, so the limit stays
       16,896.
     - ``workload``: the ``block_cycles`` figure with an epoch and a write to
       each active channel inside the measured pass. ``cfg_active`` checks the
       writes to the active channel and their reads.

A second review of the plan, made after the first layout, gave the cases
below. Each was run as a directed test on the design as it then stood, and the
design was changed where the test failed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - Neither bank is free at epoch N, and a locked channel slips in it. The
       record with loss of lock is dropped, but the entry has already cleared
       its pending indication, so the next delivered record is clean and the
       filter keeps the old ambiguity across the slip.
     - The pending indication is cleared only when a locked record carrying
       it is written into a bank. The observation buffer tells the
       measurement unit in the cycle of the write.
     - ``drop_slip``, which failed before the fix: a slip written into the
       code phase during a dropped epoch, and loss of lock required on the
       channel's next delivered record.
   * - S2
     - serious
     - The top's static IR analysis might carry only its own SRAMs' power and
       pass while the partitions' current is left out.
     - No change. Sign-off draws each partition at its own run's power (the
       report notes "each trk_part counts with the 42.99 mW of its own run",
       SRAMs included) at the partition's supply pins, and the sums script
       adds the partition's own drop. The grid over the partitions was made
       denser for this load (runs/12).
     - The top's ``power`` and ``ir`` checks (runs/11, runs/12).
   * - S3
     - minor
     - With a clock offset, epochs are 10,229 or 10,231 words apart now and
       then, and smoothing that assumes a nominal interval sees a code step
       of one word.
     - No change. The code is referred to the word count of the kept epoch
       word, so an extra or missing word moves both terms alike.
     - ``epoch_spacing``: epochs one word closer or farther apart, with no
       slip or restart after lock and the code following the carrier.
   * - S4
     - serious
     - A channel enabled for another PRN several blocks before an epoch. One
       flag zeroes the accumulators at every load until the dump, so the first
       dump holds only the last block's words.
     - Two flags per channel. Clear zeroes the accumulators on the first turn
       only, and fresh marks the first dump, which restarts the entry.
     - ``reuse`` at both levels, which failed before the fix: the first dump
       must equal the blocks since the enable correlated one at a time.
   * - S5
     - minor
     - Strobes arrive while no channel is enabled, and an empty bank is never
       released, so every later record is dropped.
     - No change. A full bank with no records is free in the next cycle.
     - ``empty_epochs``: two empty epochs, then channels and three epochs
       with nothing dropped and both banks free at the end.
   * - S6
     - serious
     - A strobe arrives during a sample reset. It marks the first word after
       the reset, and the next strobe marks another word of the same block,
       so that epoch is lost as a collision.
     - A strobe during the sample reset, as synchronized into ``clk``, arms
       nothing, and the reset clears an armed epoch. The gap restarts every
       entry at the next kept epoch word.
     - ``strobe_adc_reset``, which failed before the fix: no records for the
       strobe in the reset, no collision, and every record of the next epoch
       restarting.

One point was not taken. The kit's Verilog for ``fakeram7_64x256`` was read as a
model of that SRAM, but it is an empty black-box stub with ports only, so the
project keeps its own model of the macro.

Sums in the entry
-----------------

The change that stores every dump's sums in block floating point in the
measurement entry was reviewed in the same way, by a reviewer who had only the
requirements and the specification. The reviewer found the bit packing, the
rounding boundaries and the error bound, the exponent limits, the atomicity of
single reads, the resets, the word 2 check for running channels and the read
rate arithmetic sound, and gave the cases below. Two of them changed the
hardware, and the others the text of the specification ("text" below).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - A channel writes two dumps with epoch count 0 in a row (register 8
       written with 0 in turn cycles 1 to 5, then the first dump of the new
       signal) with equal carrier cycle counts. Word 2 does not change, so a
       read that spans the second dump is accepted with ``E`` and ``m[0..2]``
       of one dump and ``m[3..9]`` of the other, and no field tells the two
       dumps apart.
     - Every dump inverts a dump toggle ``T`` in entry bit 255, and the
       coherent read checks word 7 as well as word 2 before and after words 3
       to 6. Software matches ``epoch_prev`` with the record's epoch count,
       and ``T`` tells two dumps with epoch count 0 apart.
     - ``sums``: two first dumps in a row of a channel with a carrier rate of
       0, and the coherent read of its entry across the second, in which word
       2 stays and ``T`` changes
   * - C2
     - minor
     - The read timing fixes ``reg_ack`` at edge 5, while the port's table
       gives 5 or 6, and 80 ns a read holds only with every synchronizer on
       time.
     - The read time is derived from ``reg_ack`` at edge 5 to 7 and a done
       synchronizer that resolves late as the level falls: 8 to 11
       ``clk_reg`` cycles, with the rates for eight reads an entry.
     - text
   * - C3
     - minor
     - After a sample domain reset two epoch words can fall in adjacent
       blocks, so two dumps of one channel can come far less than 0.95 ms
       apart.
     - The least spacing is one block less one pass (at least 9 us), and more
       than 0.95 ms only at 1 ms epochs with no sample domain reset since the
       previous epoch.
     - text
   * - C4
     - minor
     - The pipeline rules leave out the single SRAM port, so a read that meets
       a dump's write-back and a register write-back that meets a dump's are
       not stated. The dump latency is t + 9 in the interface and up to 16
       cycles in the signal processing.
     - The interface lists the in-flight requests that keep a request out of
       the pipeline. Both documents give t + 9 from the pipeline's take of the
       dump, 11 cycles after beat 1 with no wait, and the stage table follows
       the RTL.
     - text. ``meas_order`` already writes idle entries in the cycles that a
       dump's write-back blocks.
   * - C5
     - minor
     - A write of word 3 or 4 formed from a read made before a dump lands
       after the dump. The entry then holds stale sums beside the new dump,
       and the word 2 check passes.
     - A register write leaves the sums and ``T`` as they were. The
       read-modify-write merges the written word with a constant mask, so a
       write of word 3 or 4 changes only the other fields of the word, and a
       write of words 5 to 7 nothing.
     - ``sums``: writes of all ones and of all zeros to words 3 to 7 of two
       entries, read back with the sums and ``T`` unchanged and the other
       fields written
   * - C6
     - minor
     - The step ``2^E`` is said to be at most 1/1,024 of the largest
       magnitude, but the sum 4,095 gives ``E = 2``, a step of 4/4,095.
     - The bound is less than 1/1,023.
     - text
   * - C7
     - minor
     - The sums 8,386,560 to ``2^23 - 1`` give ``E = 13`` and ``m = 1024``,
       read as ``2^23``, which a signed 24-bit value cannot hold.
     - The decoded value is stated to need 25 bits.
     - text
   * - C8
     - minor
     - ``acc[a]`` is used as a signed value and ``acc[a][E-1]`` as a bit of
       it without saying which form.
     - ``acc[a]`` is a signed 24-bit value and ``acc[a][E-1]`` is bit ``E-1``
       of its two's-complement form.
     - text
   * - C9
     - minor
     - After a core reset an entry still holds the sums of its last dump
       (unknown after power-up in a four-state simulation), which the text
       does not say, nor how software learns of the reset.
     - Stated under Reading the sums and Core reset alone: the sums and
       ``T`` stay until the entry's next dump, and register 8 reads every
       enable as 0 and ``WORDS`` counts again from 0 after the reset.
     - text
   * - C10
     - minor
     - The entry does not say whether its sums cover one whole epoch. A first
       dump covers part of one, a dump after a sample gap spans the gap, and
       one after a lost epoch word about 2 ms.
     - The cases are listed with the record fields and status bits from which
       software takes the span.
     - text
   * - C11
     - minor
     - A rate write acts from the channel's next turn, at a block boundary
       and not at the epoch word, so the integration after a loop update runs
       on two rates.
     - The latency is stated for the loops: a part of the update shows in the
       next dump and all of it from the dump after.
     - text
   * - C12
     - minor
     - The plan says that every sum of every dump reaches the register port,
       but an entry keeps only its last dump's sums, and software cannot count
       the dumps of an epoch while enables change near it.
     - Reworded. The entry keeps the sums of its last dump until the next,
       the records of an epoch show that its dumps are written, and
       ``DUMPS`` matches the enabled channels only with no enable write near
       the epoch.
     - text

Bench gaps of release 1.0
-------------------------

Release 1.0 listed gaps in its benches. Release 1.0.1 closed them with the
benches and cases below (run 18). None of them found a fault, so the design
did not change.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Gap
     - Fix
     - Covered by
   * - B1
     - serious
     - The top bench reaches exponents 0 to 3 of the sums' block floating
       point, so a fault of the encoder at a larger exponent or at a rounding
       edge, such as an inverted rounding bit, passes every run.
     - The largest exponent that inputs can give is derived in the interface
       (Range of the sums). A unit bench checks the encoder over all 14
       exponents and every rounding edge, and a top case drives strong,
       aligned signals onto the edges of exponents 0 to 10.
     - ``make sums-unit`` in CI, which must also fail on an inverted rounding
       bit, and ``sums_range`` in the last run of ``tb/runs.txt``
   * - B2
     - serious
     - No partition case lets a swap meet a pass that still reads the ring,
       or two swaps meet one pass, so a fault in the overrun bit or in the
       block that a waiting pass takes passes both benches.
     - Partition cases on each side of the edges that the interface names
       (Overrun), with the unspecified dumps marked and the rest compared.
     - ``overrun_edges``, ``two_swaps`` and ``late_swap`` in the last run of
       ``tb/part_runs.txt``, each seen to fail on planted faults (run 18)
   * - B3
     - minor
     - The model has no ``overrun``, ``dump_overflow`` or dump buffer, so the
       generator takes those outcomes from its own copy of the interface
       rules.
     - The model times the partition's passes, turns and dump buffer, and
       the generator takes the status bits, register 17, skipped blocks and
       dropped dumps from it.
     - every partition case, the 22 earlier ones regenerated bit for bit
   * - B4
     - minor
     - A stuck bit 9 of the threefold carrier rate survives the top bench.
     - A channel in each partition whose lane 3 sample lies within 512
       units of an octant boundary and whose sums are read at ``E`` = 0.
     - ``sums_range``, and the mutant check of CI
   * - B5
     - minor
     - The arbiter's retry arm for a missing beat 1 is argued unreachable
       from a count over the runs only.
     - A proof by k-induction over the real ``dump_port`` and ``dump_arb``.
     - ``make formal`` in CI
   * - B6
     - minor
     - The interface says that dumps are exact when no block is skipped, and
       not what they are when one is.
     - Stated: they are exact and leave out the skipped block's words.
     - ``two_swaps``

Scan chains of release 1.0.1
----------------------------

Release 1.0.1's chains were far from balanced. Release 1.1 balances them at
the top and changes no function, port or partition (runs 22 and 23).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Gap
     - Fix
     - Covered by
   * - S1
     - serious
     - The top's two ``clk`` chains hold 2,596 flops each against 837 or
       838 in each partition chain, so every pattern takes 2,596 shift
       cycles where about 1,033 would do with the same ports and flops:
       about 2.5 times the block's share of test time.
     - Each partition chain goes on at the top through a segment of the
       top's own ``clk`` flops, taken in placement order between the
       partition pin and the port, and the rest form chains 16 and 17: all
       18 ``clk`` chains hold 1,032 or 1,033 flops.
     - the scan shift check of ``make targets`` on the routed netlists,
       which also fails on a flow chain report that differs from the
       netlist and on chains more than 5% from their mean (run 22)

Spare cells of release 1.1
--------------------------

Release 1.1 had no spare cells. Release 1.2 adds them to the base layers of
both levels, with a metal-only ECO stage, and changes no function, port,
scan chain or outline (runs 24 to 26).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Gap
     - Fix
     - Covered by
   * - E1
     - serious
     - A logic fix found after the base layers are frozen needs a new set
       of every mask, since no cell is free to take it and the flow has no
       stage that changes connections without placing cells.
     - Groups of 23 spare cells on a grid over each level (22 in each
       partition, 40 at the top), their inputs tied in the group and their
       outputs open, and a metal-only ECO stage that applies a list of pin
       connections to a released routed database and refuses any change to
       a cell.
     - the spare check of ``make targets`` (every group complete, tied and
       fixed, every logic cell within 30 um of each kind), seen to fail with
       a group removed; the ECO stage's guard, seen to refuse a list that
       resizes a cell; and the rehearsal of one fix on the partition, judged
       by sign-off's ``frozen``, ``equiv`` and ``rtl`` checks (run 25)

Overrun of release 1.2
----------------------

Release 1.2.1 changes the partition's function in one term and takes it into
the base layers of release 1.2 by a metal-only ECO (run 27).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Gap
     - Fix
     - Covered by
   * - O1
     - serious
     - A swap in the one cycle between two passes replaces the block that
       waits for the next pass. That block is skipped, with no turn, no dump
       and no count in register 17, and no status bit shows it, because
       ``overrun`` is set only by a swap that finds a pass running. A driver
       cannot tell from register 16 that a block was lost.
     - A swap that finds a block waiting sets ``overrun`` as well
       (``overrun <= swap && (running || start_pending)``), at the same cycle
       as one that finds a pass running, so every skipped block sets the bit.
     - ``two_swaps``: register 16 reads 0x3 after the swap that replaces
       block 5 and 0x1 after a write of 0x2. The case fails on release 1.2's
       RTL and passes on the changed one (run 27).

Register bridge under a short core reset
----------------------------------------

Release 1.3 changes the register bridge and gives ``scan_en`` a hold budget in
the partition's layout constraints. Both levels are laid out again (run 30).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Gap
     - Fix
     - Covered by
   * - R1
     - serious
     - The register side learned of a core reset only from a two-flop sample
       of the core's reset in ``clk_reg``. A reset of the minimum 8 ``clk``
       cycles can fall between two samples, so ``reg_ack`` stayed high under a
       held request, and the core, out of reset, took the request level as a
       new access. It performed a read or write again after the register side
       had taken its done, and reloaded the read data while the register side
       loaded ``reg_rdata`` from them.
     - The core keeps a reset mark until the register side returns it, each
       through a two-flop synchronizer. The register side drops ``reg_ack``
       and starts nothing while it sees the mark, and the core takes no
       request until the mark is cleared and the return withdrawn.
     - ``bridge_reset_tb`` runs ``ack`` and ``replay`` with probes of the
       bridge, and the top bench's ``rst_core_short`` with the tightened
       ``reg_ack`` rule. All fail on release 1.2.1's RTL and pass on the
       changed one (run 30).
   * - R2
     - minor
     - The partition's layout constraints freed ``scan_en`` but gave it no
       input delay, so its paths to every SE pin and to the clock gates' test
       enables had no hold check in the partition's layout.
     - ``scan_en`` takes the test mode's early budget, as at the top.
     - the partition's sign-off hold in the test mode (run 30)
