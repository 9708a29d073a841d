Design review
=============

The plan was reviewed against the requirements before design work began. Each
finding below was shown with a concrete failing case, checked against the plan
and the kit, and fixed in the plan. The last column names the testbench run
(``+test=NAME``) or the flow stage that shows the fix holds. Testbench run names
are the planned ones and are confirmed when the testbench lands.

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
       set, the broadcast stage ignores the toggle and follows it. The next
       word carries a sample-gap flag, and at the next epoch every record
       shows loss of lock and smoothing and continuity restart.
     - ``+test=reset_adc``: no extra word, the gap flag, loss of lock in the
       records, and a sample taken in the first cycle after release.
   * - R2
     - serious
     - ``rst_reg_n`` is pulsed alone while a write W1 to the active channel is
       held. A write W2 issued in the first cycle after release is
       acknowledged by W1's late acknowledge and never performed, and a read
       in its place returns W1's data.
     - The core notes a fall of the request level during an operation and
       completes it without raising done. After its reset the register side
       waits for done to be low before it forwards a request.
     - ``+test=reset_reg``: reset during a held write, then a write and a read
       in the first cycle after release, each with its stated outcome.
   * - R3
     - serious
     - A channel enabled after reset loads SRAM B, which nothing has written
       (unknown in simulation, random in silicon). A channel moved to another
       PRN in mid-epoch adds the old PRN's partial sums to its first dump.
     - A fresh flag in flops for each channel, set by reset and by every
       enable write. The load then takes zero accumulators and epoch count,
       and the first dump carries a first-dump bit that restarts the
       channel's measurement entry.
     - Four-state reset simulation with the SRAMs starting unknown, and
       ``+test=reassign``, which moves a channel in mid-epoch and checks its
       first dump against the model.
   * - R4
     - serious
     - A register write to measurement entry c enters the pipeline one cycle
       after channel c's dump, reads the entry before the dump's write-back,
       and erases that epoch's Hatch, lock and cycle-count update.
     - A request is held at the pipeline entry while one in flight has the
       same entry index. The outcomes of both orders are stated in
       ``doc/interface.rst``.
     - ``+test=meas_order``: a register write in the cycle after a channel's
       dump, and the reverse order.
   * - R5
     - serious
     - SRAM clock pins hung 60 ps after their flops. At FF the hold need at an
       SRAM input is 60 + 50 + 10 = 120 ps against a clock-to-output of about
       55 ps, so about 3,700 SRAM inputs need delay cells, and the SRAM pins
       sit past the 590 ps insertion target.
     - SRAM clock pins are hung 30 to 50 ps earlier than their flops. The read
       path gains that time and the write path keeps over 700 ps.
     - Clock tree stage of both levels (hold at FF on SRAM inputs), sign-off
       timing, and the hold-buffer area script at both levels.
   * - R6
     - serious
     - An L5 Q5 channel whose code epoch falls halfway between receiver
       epochs. The NH20 code changes sign at 10 of its 20 boundaries, so the
       prompt cancels to about zero on half the epochs, and lock detection,
       smoothing and the bit sign fail.
     - The code generator wipes off NH10 (I5) and NH20 (Q5) with a
       per-channel index in SRAM A, stepped at each L5 primary code period
       and set by software.
     - A model case with an L5 channel whose code epoch lies mid-integration,
       run as ``+test=l5_secondary`` and checked for full prompt magnitude.
   * - R7
     - serious
     - State SRAMs at the outer edge with the ring SRAMs in front of their pin
       edges. 1,336 nets must cross the ring column, where M1 to M4 are
       blocked, against about 1,200 free M6 tracks.
     - Ring SRAMs at the outer edge, state SRAMs next to the logic with their
       pins facing it. No macro's pin edge faces another macro.
     - Global route stage of ``trk_part`` with no overflow, with its
       congestion map and layout picture kept in the run record.
   * - R8
     - minor
     - ``obs_ready`` is held low for 5 ms. Epoch 3 overwrites bank 1, which
       still holds epoch 1's unsent records, and nothing counts the loss.
     - Bank states in flops (free, filling, full, reading). An epoch writes
       only into a free bank, and otherwise its records are dropped and
       counted.
     - ``+test=obs_overrun``: ``obs_ready`` low over several epochs, checking
       the drop count and the records that do leave.
   * - R9
     - minor
     - At four lanes a pass takes 40 x 520 = 20,800 cycles against the fixed
       limit of 16,896. At eight lanes the pass has only a few cycles of
       margin, so any stall fails the figure. The block is 26,537 cycles, not
       26,530.
     - The pass has no stall in normal operation, dumps are buffered in the
       partition, and configuration writes never delay a state exchange. The
       limit becomes 20,800 at four lanes.
     - ``+test=workload``: the ``block_cycles`` figure with an epoch and
       configuration writes inside the block.

One point was not taken. The kit's Verilog for ``fakeram7_64x256`` was read as a
model of that SRAM, but it is an empty black-box stub with ports only, so the
project keeps its own model of the macro.
