Signal processing
=================

A partition correlates every enabled channel with the samples of its band,
eight samples a cycle, and at each epoch dumps ten sums together with a snapshot
of the channel's code and carrier state. The measurement unit at the top turns
each dump into an observation record. The definitions below are bit-exact, and
the Python model in ``model/`` follows them. Widths are in bits, sums wrap in
their stated width, and ``x[a:b]`` is a bit field of an unsigned integer.

Samples
-------

A 2-bit sample code ``s[1:0]`` has the value ``(s[1] ? -1 : +1) * (s[0] ? 3 : 1)``.
Sample ``k`` of a 32-bit band word (``k = 0`` oldest) sits at ``[4k+3:4k]``, with
the I code in ``[4k+3:4k+2]`` and the Q code in ``[4k+1:4k]``. Lane ``j`` takes
sample ``j`` of the word.

Code generators
---------------

Each code type has a generator that steps once per generator step, a period of
``L`` steps and a step rate. A generator step is one chip for C/A and L5, and one
slot of the combined L2C sequence at 1.023 Mchip/s for L2 CM and L2 CL.

========== ============ ========== ============== =====================
code_type  code         L (steps)  step rate      words per period (W)
========== ============ ========== ============== =====================
0          C/A          1,023      1.023 MHz      10,230
1          L2 CM        20,460     1.023 MHz      204,600
2          L2 CL        1,534,500  1.023 MHz      15,345,000
3          L5 I5        10,230     10.23 MHz      10,230
4          L5 Q5        10,230     10.23 MHz      10,230
5 to 7     reserved     1,023      1.023 MHz      10,230
========== ============ ========== ============== =====================

A word of 8 samples at 81.84 MS/s lasts exactly 0.1 step at 1.023 MHz and
1 step at 10.23 MHz, so the words per period column is ``10 L`` or ``L``.

Registers
~~~~~~~~~

The generator state is ``code_state`` (27 bits), ``gen_count`` (21 bits, the step
index in the period, ``0 <= gen_count < L``) and, for L5, ``nh_index``. In every
register below bit ``i`` holds stage ``i+1`` of the register as drawn in the
interface specification.

=========== =================== ========================= ==================================
code_type   code_state fields   restart value             output bit of the state
=========== =================== ========================= ==================================
C/A         ``[9:0]`` G1,       G1 = 0x3FF,               ``G1[9] ^ G2[9]``
            ``[19:10]`` G2      G2 = ``code_init[9:0]``
L2 CM, CL   ``[26:0]`` R        R = ``code_init``         ``R[0]`` in an own slot, else 0
L5 I5, Q5   ``[12:0]`` XA,      XA = 0x1FFF,              ``XA[12] ^ XB[12] ^ NH[nh_index]``
            ``[25:13]`` XB      XB = ``code_init[12:0]``
reserved    unchanged           unchanged                 0
=========== =================== ========================= ==================================

Unused ``code_state`` bits stay as written. One step of each register is:

* G1: ``G1 <= {G1[8:0], G1[2] ^ G1[9]}`` (taps at stages 3 and 10).
* G2: ``G2 <= {G2[8:0], G2[1] ^ G2[2] ^ G2[5] ^ G2[7] ^ G2[8] ^ G2[9]}``
  (stages 2, 3, 6, 8, 9, 10).
* R: ``R <= (R >> 1) ^ (R[0] ? 27'o445112474 : 0)``.
* XA: ``XA <= {XA[11:0], XA[8] ^ XA[9] ^ XA[11] ^ XA[12]}`` (stages 9, 10, 12, 13).
* XB: ``XB <= {XB[11:0], XB[0] ^ XB[2] ^ XB[3] ^ XB[5] ^ XB[6] ^ XB[7] ^ XB[11] ^ XB[12]}``
  (stages 1, 3, 4, 6, 7, 8, 12, 13).

The C/A, L2C and L5 sequences are those of IS-GPS-200 (section 3.3.2.3 and
Table 3-Ia for C/A, section 3.3.2.4 and Table 3-IIa for L2 CM and CL) and
IS-GPS-705 (section 3.3.2 and Tables 3-Ia and 3-Ib for I5 and Q5).
``code_init`` for a PRN is:

* C/A: the G2 state of the PRN's first chip. Because G1 starts at all ones, bit
  ``9-i`` of ``code_init`` is the complement of chip ``i`` (``i = 0..9``), so
  ``code_init = ~F & 0x3FF`` where ``F`` is the octal "first 10 chips" entry of
  Table 3-Ia (PRN 1: ``F = 1440`` octal, ``code_init = 0x0DF``).
* L2 CM and L2 CL: the octal initial register state of Table 3-IIa taken as a
  27-bit integer (PRN 1 CM: ``742417664`` octal).
* L5: the initial XB state of Table 3-Ia (I5) or 3-Ib (Q5). The table writes
  stages 1 to 13 from left to right, so its first digit is ``code_init[0]``
  (I5 PRN 1: ``0101011100100``, ``code_init = 0x04EA``).

The secondary codes are ``NH10 = 0000110101`` on I5 and
``NH20 = 00000100110101001110`` on Q5, first transmitted bit leftmost, and
``NH[k]`` is bit ``k`` counted from the left. An ``nh_index`` at or above the
code's length reads ``NH`` as 0 and returns to 0 at the next wrap.

Step and wrap
~~~~~~~~~~~~~

The output bit of the state describes chip ``gen_count``. One generator step from
step index ``g`` does the following:

1. ``g' = g + 1``, and if ``g' == L`` then ``g' = 0`` (a wrap).
2. On a wrap every register takes its restart value, and for L5
   ``nh_index <= (nh_index + 1 >= N) ? 0 : nh_index + 1`` with ``N = 10`` for I5
   and 20 for Q5.
3. Otherwise the registers step, with two exceptions. For L5, when ``g' == 8190``
   XA takes its restart value instead of stepping, so XA repeats every 8,190
   chips, while XB steps. For L2C, R steps only when ``g`` is an own slot.
4. ``gen_count <= g'``.

The own slots of L2 CM are the even step indices and those of L2 CL the odd
ones (the CM slot comes first). The output of a non-own slot is 0 and never
reaches a tap product, because the tap is zeroed there. R therefore always holds
the chip of the first own slot at or after ``gen_count``.

Code NCO and chip window
------------------------

``window[5:0]`` (cfg word 7 ``[26:21]``, ``window[i]`` at bit ``21+i``) holds the
chips ``n-2 .. n+3``, where ``n`` is the prompt chip of lane 0 at the start of a
cycle, and the generator describes chip ``n+4``. A chip bit 0 is +1 and 1 is -1.
Every cycle of a turn:

1. ``sum[33:0] = code_phase + (code_rate << 3)`` and ``carry = sum[33:32]``.
2. ``code_phase <= sum[31:0]``.
3. If ``slew != 0`` the generator and the window hold,
   ``slew <= (slew > carry) ? slew - carry : 0``, and every tap value of the
   cycle is 0.
4. Otherwise the window shifts by ``carry``. At 1 the new
   ``window = {out(g), window[5:1]}``, and at 2 it is
   ``{out(g+1), out(g), window[5:2]}``, where ``out(g)`` is the output bit before
   the first generator step of the cycle and ``out(g+1)`` the one after it. The
   generator takes ``carry`` steps.

The RTL precomputes all three next states (0, 1 and 2 steps) of the generator,
window and step index, and selects one by ``carry``.

Taps
~~~~

Tap ``k`` (0 very early, 1 early, 2 prompt, 3 late, 4 very late) of lane ``j``
uses the cycle-start values::

    x   = code_phase + j * code_rate + (k - 2) * (spacing << 27)     (signed, 36 bits)
    idx = x >>> 32                                                     (-2 .. 3)
    tap = window[idx + 2] ? -1 : +1

``spacing`` is in 1/32 chip. For L2C the tap is 0 when chip ``n + idx`` is not an
own slot, which is when ``gen_count[0] ^ idx[0]`` differs from 0 (CM) or 1 (CL).

Software must keep ``7 * code_rate + 2 * (spacing << 27) < 3 * 2^32``, so that
``idx`` never exceeds 3. This holds for every spacing at the L5 rate
(``code_rate`` near ``2^29``) and for spacings up to 19 at the largest legal
``code_rate``. The model rejects a configuration outside this range, and the RTL
result is then undefined.

Carrier NCO and wipe-off
------------------------

Lane ``j`` uses ``p = carr_phase + j * carr_rate`` (mod 2^32, ``carr_rate``
signed) and looks up ``p[31:29]`` in the eight-phase table of "The Design on
FPGA-based Correlator in GPS Receiver Using ISE", section IV.A, Table I:

========== ==== ==== ==== ==== ==== ==== ==== ====
p[31:29]   0    1    2    3    4    5    6    7
========== ==== ==== ==== ==== ==== ==== ==== ====
sin        1    2    2    1    -1   -2   -2   -1
cos        2    1    -1   -2   -2   -1   1    2
========== ==== ==== ==== ==== ==== ==== ==== ====

With sample values ``sI`` and ``sQ`` the wiped-off values are
``I' = sI * cos + sQ * sin`` and ``Q' = sQ * cos - sI * sin`` (each within -9 to 9),
which is the sample rotated by ``-p``. Every cycle
``carr_phase <= carr_phase + 8 * carr_rate`` (mod 2^32) and ``carr_cycles``
(22 bits, wrapping) changes by the signed carry of that add: +1 when
``carr_rate >= 0`` and the unsigned sum wraps, -1 when ``carr_rate < 0`` and it
does not wrap, else 0. Software keeps ``|carr_rate| < 2^29``.

Accumulation and dump
---------------------

Every cycle the ten 24-bit accumulators add::

    acc[2k]   += sum over lanes j of I'_j * tap(k, j)
    acc[2k+1] += sum over lanes j of Q'_j * tap(k, j)

A channel whose half has an epoch word at position ``e`` dumps when it reaches
that word. The dump holds the accumulators after words ``0 .. e-1`` of the turn
and the NCO and code state at the start of word ``e``. The accumulators then
restart at zero with word ``e`` as the first word of the new integration, and
the epoch count increments (the dump carries the count before the increment).

Each channel has two flags, both set by core reset and by a write of its
control register. While ``clear`` is set, a load takes zero accumulators and a
zero epoch count, and the first turn clears it. ``fresh`` is cleared by the
channel's next dump, which carries ``first_dump = 1`` and epoch count 0. The
first dump after an enable therefore holds every word from the enable's first
turn to the epoch word, however many blocks that spans.

================ ======== ===========================================
beat, bits       width    content
================ ======== ===========================================
0, [24a+23:24a]  24       ``acc[a]``, ``a = 2k + (0 for I, 1 for Q)``
1, [31:0]        32       ``code_phase``
1, [52:32]       21       ``gen_count``
1, [84:53]       32       ``carr_phase``
1, [106:85]      22       ``carr_cycles``
1, [122:107]     16       ``epoch_count``
1, [123]         1        ``first_dump``
1, [126:124]     3        ``code_type``
1, [128:127]     2        ``band``
1, [133:129]     5        ``nh_index``
1, [239:134]     106      0
================ ======== ===========================================

Starting a channel
------------------

To place lane 0's prompt at step index ``m`` with fraction ``f`` (chips x 2^32),
software writes ``code_phase = f``, the window with the outputs of steps
``m-2 .. m+3`` (mod ``L``), and the generator state and ``gen_count`` of step
``m+4``. For L5, ``nh_index`` is the secondary code index of the code period
that holds step ``m+4``. ``model.codes.channel_code_state`` computes these values.

Measurement unit
----------------

The measurement unit turns each dump of partition ``p``, channel ``c`` into one
observation record and updates the entry ``e = 64p + c`` of its state. Lock
detection and the record use the prompt in-phase sum ``PI = acc[4]`` (signed 24
bits) and the snapshot. All ten sums are stored in the entry in block floating
point (Sums in the entry), where software reads them to close its code and
carrier loops.

Epoch context at the top
~~~~~~~~~~~~~~~~~~~~~~~~

The top keeps three word counters, cleared by core reset and stepped by every
taken word, modulo 10,230, 204,600 and 15,345,000. ``Z`` of a dump is the epoch
word's index from core reset, the number of words taken before it, modulo the
code type's ``W``. It is the value of that counter as the epoch word is taken,
before the word steps it.

The kept epoch word of a block is its first word with ``smp_epoch``, the same
word the partitions keep. The top also keeps a flag ``gap_seen``. A taken word
with the gap bit sets it, unless the word is a kept epoch word. A kept epoch
word latches ``Z`` of all three counters and a restart flag equal to
``gap_seen | gap`` of the word, and clears ``gap_seen``. At the end of the block
(the word at position 255 taken) these values become the context of every dump
of the pass that follows, so a gap anywhere after the previous kept epoch word,
up to and including this one, restarts every entry that dumps at this epoch.
An epoch strobe during a sample domain reset marks no word (see the interface
specification, Epoch strobe), so that epoch has no kept epoch word, no dumps
and no records, and the gap restarts the entries at the next kept epoch word.

Band constants
~~~~~~~~~~~~~~

``K`` is the band's carrier cycles per sample word (carrier frequency over
10.23 MHz): 154 for L1, 120 for L2, 115 for L5, and 154 for band 3. The carrier
cycles per generator step are ``ratio = 10 K`` for the 1.023 MHz code types and
``ratio = K`` for L5, and the code period in carrier cycles is ``P = K W``
(1,575,420 for C/A on L1). Both products can be shift-add trees
(``154 = 128 + 16 + 8 + 2``, ``120 = 128 - 8``, ``115 = 128 - 16 + 2 + 1``).

Code and carrier in cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~

All smoothing arithmetic is in units of ``2^-16`` carrier cycle::

    q   = (gen_count >= 4) ? gen_count - 4 : gen_count - 4 + L      (prompt step of lane 0)
    M   = ratio * (q * 2^16 + code_phase[31:16])                     (code, 0 <= M < P * 2^16)
    G   = M - K * Z * 2^16,  plus P * 2^16 if negative              (code less nominal time)
    phi = {carr_cycles, carr_phase[31:16]}                          (38 bits)
    dphi = (phi - phi_prev) as signed 38 bits

``G`` moves only with the Doppler, because one word advances the code by exactly
``K`` cycles of the band at zero Doppler, so between two epochs ``G`` changes by
``dphi`` plus noise. This removes the code-period wrap and any multiply by the
word count. Because ``Z`` counts the words actually taken, the spacing of the
epochs may vary. The strobe is on ``clk`` and the words on ``clk_adc``, so with
a clock offset the spacing is 10,229 or 10,231 words now and then instead of
10,230. The extra or missing word moves ``M`` and ``K * Z`` alike and leaves
``G`` unchanged, so smoothing and the slip check see no step.

Restart
~~~~~~~

An entry restarts when any of these holds for the dump:

* the entry's initialized flag (in flops, cleared by core reset) is clear;
* ``first_dump`` is set;
* the epoch's restart flag from the top is set;
* ``code_type`` or ``band`` differs from the entry;
* ``epoch_count != epoch_prev + 1`` (mod 2^16). When the initialized flag is
  set and ``first_dump`` is clear, this also sets the sticky ``dump_loss``
  status bit and counts.

A restart clears ``lock_count``, ``weak``, ``locked``, ``half_cycle`` and
``count``, sets ``lli_pending`` and ``H = G``, and skips lock detection and
smoothing for this dump.

Lock detection
~~~~~~~~~~~~~~

Lock detection compares ``PI`` with an upper and a lower margin, after "VLSI
Design of Digital Correlators for GPS Receivers", section IV. The epoch is strong
when ``PI >= LOCK_UPPER`` or ``PI <= LOCK_LOWER`` (both signed 24-bit registers),
and weak otherwise. Without a restart:

1. Strong: ``lock_count <= min(lock_count + 1, 15)``. Weak after a weak epoch:
   ``lock_count <= 0``. Weak after a strong epoch: ``lock_count`` holds, so one
   weak epoch (a data-bit edge inside the integration) is ridden through.
2. ``weak <= !strong``.
3. ``locked <= lock_count >= max(LOCK_COUNT, 1)`` with the new ``lock_count``.
4. When ``locked`` rises, ``half_cycle <= PI < 0``. When it falls,
   ``lli_pending <= 1``.

``half_cycle`` resolves the half-cycle ambiguity of the carrier phase from the
data-bit sign at the epoch where lock is declared. It holds until the next
restart or lock acquisition. For the pilot codes (L2 CL, Q5) the prompt sign is
the true carrier sign. For data codes the filter can still flip the result from
the navigation message. The record's ``data_bit`` is ``(PI < 0) ^ half_cycle``.

Hatch smoothing and slip check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The entry keeps ``H``, the smoothed value of ``G`` (``0 <= H < P * 2^16``,
48 bits), and ``count``, the locked epochs behind it (16 bits, saturating). After lock
detection, without a restart:

* Not locked: ``H = G``, ``count = 0``, ``shift = 0``.
* Locked and ``count == 0``: ``H = G``, ``count = 1``, ``shift = 0``.
* Locked and ``count >= 1``::

      r = G - H - dphi                                  (signed, 50 bits)
      if r >= P * 2^15:      r = r - P * 2^16
      else if r < -P * 2^15: r = r + P * 2^16

  If ``|r| > SLIP << 16`` the epoch is a slip: ``slip = 1``, ``lli_pending = 1``,
  ``H = G``, ``count = 1``, ``shift = 0``. Otherwise::

      count = min(count + 1, 65535)
      shift = min(floor(log2(count)), SMOOTH)
      H     = G - (r - (r >>> shift)),  plus or minus P * 2^16 into [0, P * 2^16)

This is the Hatch filter ``S = pred + (M - pred) / 2^shift`` with
``pred = S_prev + K * (words between epochs) + dphi``, written in the ``G``
domain. The window grows in powers of two up to ``2^SMOOTH`` epochs, so no
divider is needed. The reported smoothed code is
``S = H + K * Z * 2^16`` reduced once by ``P * 2^16``.

Record
~~~~~~

``lli`` of the record is ``lli_pending`` after the steps above. Then, if the
record is locked and is written into a bank, ``lli_pending`` is cleared. A
record that is dropped (Observation banks) leaves ``lli_pending`` set, so the
indication of a slip, restart or loss of lock reaches the first record of the
entry that is delivered. Every record of an unlocked entry, and the first
locked one after a restart, loss of lock or slip, has ``lli = 1``.
The entry keeps ``phi``, ``epoch_count``, ``code_type``, ``band`` and the sums of
the dump and sets its initialized flag.

=========== ====== =====================================================
bits        width  field
=========== ====== =====================================================
[5:0]       6      channel
[7:6]       2      partition
[23:8]      16     ``epoch_count`` of the dump
[26:24]     3      ``code_type``
[28:27]     2      ``band``
[29]        1      ``locked``
[30]        1      ``lli``
[31]        1      ``slip``
[32]        1      ``half_cycle``
[33]        1      ``data_bit``
[34]        1      ``restart``
[35]        1      ``weak`` (this epoch's prompt inside the margins)
[39:36]     4      ``shift``
[79:40]     40     code, ``S >> 8`` (cycles x 2^8, below ``P * 2^8``)
[111:80]    32     carrier, ``({carr_cycles, carr_phase[31:22]} + (half_cycle << 9)) mod 2^32`` (cycles x 2^10)
[127:112]   16     ``PI[23:8]``
=========== ====== =====================================================

Records of one epoch leave in the order in which they were made, which depends
on the dump arbitration, so a testbench compares them as a set.

Sums in the entry
~~~~~~~~~~~~~~~~~

Every write-back of a dump, restart dumps included, stores the dump's ten sums
in the entry as a shared exponent ``E`` (4 bits) and ten 12-bit two's-complement
mantissas ``m[a]``, with ``a`` as in the dump (``a = 2k`` for I and ``2k + 1`` for
Q of tap ``k``). Each ``acc[a]`` is a signed 24-bit value::

    m_e[a] = floor(acc[a] / 2^e + 1/2)
    E      = smallest e in 0 .. 13 with -2048 <= m_e[a] <= 2047 for every a
    m[a]   = m_E[a], and sum a is read as m[a] * 2^E

The rounding is half up, which for ``E > 0`` is ``(acc[a] >>> E) + acc[a][E-1]``,
where ``acc[a][E-1]`` is bit ``E-1`` of the two's-complement form of ``acc[a]``.
Because the exponent is chosen after rounding, no mantissa is clamped, and
``|acc[a] - m[a] * 2^E| <= 2^(E-1)`` for every sum (exact at ``E = 0``). For
``e > 0`` the condition is ``-2^(11+e) - 2^(e-1) <= acc[a] < 2^(11+e) - 2^(e-1)``.
The exponent follows the largest sum, so at ``E > 0`` the step ``2^E`` is less
than 1/1,023 of the largest magnitude (4,095 gives ``E = 2``). The sum ``-2^23``
gives ``E = 12`` and ``m = -2048``, the sums 8,386,560 to ``2^23 - 1`` give
``E = 13`` and ``m = 1024``, ten zero sums give ``E = 0`` and zero mantissas,
and ``E`` is never 14 or 15. The value ``m[a] * 2^E`` thus lies in ``-2^23`` to
``2^23`` and needs 25 bits. A dump over one 1 ms epoch has sums within
±736,560 (design plan, Accumulator width), so its ``E`` is at most 9.

The 124-bit value ``S = {m[9], ..., m[0], E}`` holds ``E`` in ``S[3:0]`` and
``m[a]`` in ``S[12a+15:12a+4]``. ``S[20:0]`` is stored in entry bits
``[127:107]`` and ``S[123:21]`` in ``[254:152]``. The same write-back inverts
the dump toggle ``T`` (bit 255) from the value that the dump read, so ``T``
changes at every dump. The sums and ``T`` take no part in the entry's update.
``model.measure.block_float`` gives ``E`` and the mantissas, and
``words_block_float`` decodes them from entry words 3 to 7.

Entry layout
~~~~~~~~~~~~

An entry is 256 bits, the low half in the first ``sram_256x128`` and the high
half in the second. Register word ``w`` of the entry (address
``0x4000 + 8e + w``) is bits ``[32w+31:32w]``. A register write changes only the
SRAM and never the initialized flag. It leaves the sums and ``T`` as they were,
so a write of word 3 changes only its bits [10:0], a write of word 4 only its
bits [23:0], and a write of words 5 to 7 nothing.

=========== ====== ==================================
bits        width  field
=========== ====== ==================================
[47:0]      48     ``H``
[85:48]     38     ``phi_prev``
[101:86]    16     ``epoch_prev``
[104:102]   3      ``code_type``
[106:105]   2      ``band``
[127:107]   21     ``S[20:0]``, sums (Sums in the entry)
[143:128]   16     ``count``
[147:144]   4      ``lock_count``
[148]       1      ``weak``
[149]       1      ``locked``
[150]       1      ``half_cycle``
[151]       1      ``lli_pending``
[254:152]   103    ``S[123:21]``, sums
[255]       1      ``T``, dump toggle
=========== ====== ==================================

Pipeline
~~~~~~~~

The pipeline has nine stages. A dump that it takes in cycle t writes its entry
and offers its record in cycle t + 9, and the dump arbiter offers a dump two
cycles after it takes the dump's beat 1, with dumps at least six cycles apart
(interface specification, Measurement pipeline).

=========== ================================================================
stage       work
=========== ================================================================
1, 2        registered SRAM read, beside the shift-add terms of
            ``ratio * (...)`` and ``K * Z``
3           entry read, restart and lock detection, ``dphi``, the last add
            of ``ratio * (...)``
4           ``G`` and its wrap, the prediction ``H + dphi``, the smoothing
            shift
5           ``r``
6           wrap of ``r``
7           slip compare and ``r >>> shift``
8           ``H`` and the reported code, write command
9           write-back of the entry and the record
=========== ================================================================

Both products are shift-add trees, so no multiplier is built. A request whose
entry index matches one in flight waits at the entry of the pipeline, so no
forwarding is needed. The sums in block floating point are formed beside the
first three stages from the ten sums of beat 0: stage 1 finds the exponents at
which all ten sums fit, stage 2 takes the smallest as ``E`` and stage 3 rounds
the mantissas. ``S`` and the inverted ``T`` are then held until the dump's
write-back.

Observation banks
-----------------

Each of the two banks is free, filling, full or reading, in flops, and all are
free after core reset. At each block boundary, in this order, at the second
``clk`` edge after the edge that takes the top's word at position 255 (the end
of the block is registered once after the broadcast stage takes that word):

1. A filling bank becomes full.
2. If the block just ended holds a kept epoch word, a free bank becomes filling,
   bank 0 first. If no bank is free, the epoch is dropped, ``obs_drop`` is set
   and the dropped-epoch count increments.

A record leaving the pipeline is written into the filling bank, or, with none
filling, dropped and counted. A bank holds 256 records, which is one a channel,
so a filling bank always has room for the records of its epoch. A full bank starts reading when the other bank is
not reading, banks leave in the order in which they became full, and a bank is
free again when its last record has been accepted on ``obs_valid`` and
``obs_ready``. A full bank with no records becomes free at once. The cycles from
a bank becoming full to its first record are given in Interface of the tracking
correlator (Observation port).

A bank whose last record is taken at or before the ``clk`` edge that takes the
block's word 255 is free for the epoch of that boundary. A bank whose last
record is taken at a later edge is not, and the epoch is dropped if the other
bank is not free either.

At the rated clock periods the pass over a block ends at most 16,896 cycles
after the swap, in a block of about 26,537 cycles, so every record of an epoch
meets the bank that became filling for it. Clock periods at which a pass
nearly fills a block are outside the specification (Interface of the tracking
correlator, Samples). At such periods the last records of an epoch can meet the
next epoch's bank or none.

Top registers
-------------

Word addresses 0x8000 to 0x80FF. Unlisted addresses read 0 and ignore writes.
Counters are 32 bits, wrap, and are cleared only by core reset. Read-write fields
read back as written, and bits above them read 0.

======== =============== ====== ============ ===================================================
address  name            access reset        content
======== =============== ====== ============ ===================================================
0x8000   ID              R      0x54524B01   block identifier
0x8001   CONFIG          R      0x00044008   ``[3:0]`` LANES, ``[15:8]`` CHANNELS, ``[19:16]`` partitions (4)
0x8004   LOCK_UPPER      RW     0x000400     ``[23:0]`` upper margin, signed
0x8005   LOCK_LOWER      RW     0xFFFC00     ``[23:0]`` lower margin, signed
0x8006   LOCK_COUNT      RW     4            ``[3:0]`` strong epochs to declare lock
0x8007   SMOOTH          RW     8            ``[3:0]`` largest smoothing shift
0x8008   SLIP            RW     0x03E8       ``[15:0]`` slip threshold in carrier cycles
0x8010   STATUS          RW1C   0            sticky: ``[0]`` obs_drop, ``[1]`` sample_gap, ``[2]`` epoch_collision, ``[3]`` dump_loss
0x8011   OBS_DROPS       R      0            epochs dropped for want of a free bank
0x8012   RECORD_DROPS    R      0            records dropped (no filling bank)
0x8013   GAP_WORDS       R      0            taken words with the gap bit
0x8014   COLLISIONS      R      0            epoch words after the kept one in a block
0x8015   DUMP_LOSSES     R      0            dumps with a broken epoch count sequence
0x8018   WORDS           R      0            taken words (``word_count``)
0x8019   EPOCHS          R      0            kept epoch words
0x801A   DUMPS           R      0            dumps processed
0x801B   RECORDS         R      0            records accepted on the observation port
0x801C   OBS_STATE       R      0            ``[1:0]`` bank 0, ``[3:2]`` bank 1 (0 free, 1 filling, 2 full, 3 reading)
======== =============== ====== ============ ===================================================

This release builds eight lanes only (``LANES`` = 8, the value that the first
synthesis of the partition chose), so CONFIG reads 0x00044008 in every build.
``sample_gap`` is set by every taken word
with the gap bit and ``epoch_collision`` by every epoch word after the kept one in
its block, as seen by the top. The partitions keep their own ``overrun``,
``epoch_collision`` and ``dump_overflow`` bits, and a dump dropped in a partition
shows up at the top as a dump loss at that channel's next dump.
