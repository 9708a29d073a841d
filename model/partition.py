"""Word-level model of one partition: channel state, passes and dumps."""

from dataclasses import dataclass

import numpy as np

from . import codes

WORDS_PER_BLOCK = 256
ACC_BITS = 24

SIN = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)
COS = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)

STATUS_OVERRUN = 1 << 1
STATUS_EPOCH_COLLISION = 1 << 2
STATUS_DUMP_OVERFLOW = 1 << 3

CFG_WORD_MASK = (0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0x3FFFFFFF,
                 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF)


def channels_for(lanes):
    return 64 if lanes == 8 else 40


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decode_samples(words):
    """Sample values (I, Q) of band words, each shaped (words, 8)."""
    words = np.asarray(words, dtype=np.uint32).astype(np.int64)
    shifts = 4 * np.arange(8, dtype=np.int64)
    nibbles = (words[:, None] >> shifts) & 0xF
    i_code = nibbles >> 2
    q_code = nibbles & 3

    def value(code):
        return np.where(code & 2, -1, 1) * np.where(code & 1, 3, 1)

    return value(i_code), value(q_code)


@dataclass
class ChannelState:
    """SRAM A in its register view (cfg words 0 to 7)."""
    words: list

    carr_phase = property(lambda self: self.words[0])
    carr_rate = property(lambda self: to_signed(self.words[1], 32))
    code_phase = property(lambda self: self.words[2])
    code_rate = property(lambda self: self.words[3] & 0x3FFFFFFF)
    carr_cycles = property(lambda self: self.words[4] & 0x3FFFFF)
    slew = property(lambda self: self.words[4] >> 22)
    code_state = property(lambda self: self.words[5] & 0x7FFFFFF)
    nh_index = property(lambda self: self.words[5] >> 27)
    code_init = property(lambda self: self.words[6] & 0x7FFFFFF)
    code_type = property(lambda self: (self.words[6] >> 27) & 7)
    band = property(lambda self: self.words[6] >> 30)
    gen_count = property(lambda self: self.words[7] & 0x1FFFFF)
    window = property(lambda self: (self.words[7] >> 21) & 0x3F)
    spacing = property(lambda self: self.words[7] >> 27)


def pack_state(carr_phase=0, carr_rate=0, code_phase=0, code_rate=0, carr_cycles=0, slew=0,
               code_state=0, nh_index=0, code_init=0, code_type=0, band=0, gen_count=0,
               window=0, spacing=0):
    """The eight cfg words of a channel from its fields."""
    return [
        carr_phase & 0xFFFFFFFF,
        carr_rate & 0xFFFFFFFF,
        code_phase & 0xFFFFFFFF,
        code_rate & 0x3FFFFFFF,
        (carr_cycles & 0x3FFFFF) | ((slew & 0x3FF) << 22),
        (code_state & 0x7FFFFFF) | ((nh_index & 0x1F) << 27),
        (code_init & 0x7FFFFFF) | ((code_type & 7) << 27) | ((band & 3) << 30),
        (gen_count & 0x1FFFFF) | ((window & 0x3F) << 21) | ((spacing & 0x1F) << 27),
    ]


@dataclass
class Dump:
    partition: int
    channel: int
    accumulators: list
    code_phase: int
    gen_count: int
    carr_phase: int
    carr_cycles: int
    epoch_count: int
    first_dump: int
    code_type: int
    band: int
    nh_index: int

    def beats(self):
        """(beat 0, beat 1) as 240-bit integers."""
        beat0 = 0
        for index, value in enumerate(self.accumulators):
            beat0 |= (value & 0xFFFFFF) << (24 * index)
        beat1 = (self.code_phase
                 | self.gen_count << 32
                 | self.carr_phase << 53
                 | self.carr_cycles << 85
                 | self.epoch_count << 107
                 | self.first_dump << 123
                 | self.code_type << 124
                 | self.band << 127
                 | self.nh_index << 129)
        return beat0, beat1

    @classmethod
    def from_beats(cls, partition, channel, beat0, beat1):
        accumulators = [to_signed(beat0 >> (24 * index), 24) for index in range(10)]
        return cls(partition, channel, accumulators,
                   beat1 & 0xFFFFFFFF, (beat1 >> 32) & 0x1FFFFF, (beat1 >> 53) & 0xFFFFFFFF,
                   (beat1 >> 85) & 0x3FFFFF, (beat1 >> 107) & 0xFFFF, (beat1 >> 123) & 1,
                   (beat1 >> 124) & 7, (beat1 >> 127) & 3, (beat1 >> 129) & 0x1F)


def check_channel(state):
    code_type = state.code_type
    if state.gen_count >= codes.PERIOD[code_type]:
        raise ValueError(f"gen_count {state.gen_count} outside the period of code type {code_type}")
    if 7 * state.code_rate + 2 * (state.spacing << 27) >= 3 << 32:
        raise ValueError("code_rate and spacing put a tap beyond the chip window")


def run_turn(state, accumulators, epoch_count, clear, fresh, samples, epoch_position):
    """One turn of a channel over a block.

    samples is (I, Q) of its band, each (256, 8). Returns the new cfg words,
    accumulators, epoch count and the dump fields (or None).
    """
    check_channel(state)
    cycles = WORDS_PER_BLOCK
    code_type = state.code_type
    cycle = np.arange(cycles + 1, dtype=np.int64)

    # code NCO
    code_rate = state.code_rate
    code_unwrapped = state.code_phase + cycle * (code_rate << 3)
    carried = code_unwrapped >> 32
    carry = np.diff(carried)
    slewing = carried[:-1] < state.slew
    advance = np.where(slewing, 0, carry)
    advanced = np.concatenate(([0], np.cumsum(advance)))
    steps = int(advanced[-1])
    final_slew = max(0, state.slew - int(carried[-1]))

    # chips n0-2 .. n0+3+steps
    window_bits = [(state.window >> i) & 1 for i in range(6)]
    bits, states = codes.run(code_type, state.code_init, state.code_state, state.gen_count,
                             state.nh_index, steps)
    sequence = np.array(window_bits + bits, dtype=np.int64)
    generator = [(state.code_state, state.gen_count, state.nh_index)] + states

    # taps
    lane = np.arange(8, dtype=np.int64)
    tap_offset = (np.arange(5, dtype=np.int64) - 2) * (state.spacing << 27)
    code_phase = code_unwrapped[:-1] & 0xFFFFFFFF
    position = code_phase[:, None, None] + lane[None, :, None] * code_rate + tap_offset[None, None, :]
    index = position >> 32
    chip_index = advanced[:-1, None, None] + index + 2
    taps = 1 - 2 * sequence[chip_index]
    if code_type in (codes.L2CM, codes.L2CL):
        own_parity = 1 if code_type == codes.L2CL else 0
        slot_parity = (state.gen_count + advanced[:-1, None, None] + index) & 1
        taps = np.where(slot_parity == own_parity, taps, 0)
    taps = np.where(slewing[:, None, None], 0, taps)

    # carrier NCO and wipe-off
    carr_rate = state.carr_rate
    carrier_unwrapped = state.carr_phase + cycle * (8 * carr_rate)
    carrier_phase = (carrier_unwrapped[:-1, None] + lane[None, :] * carr_rate) & 0xFFFFFFFF
    octant = carrier_phase >> 29
    sin = SIN[octant]
    cos = COS[octant]
    sample_i, sample_q = samples
    wiped_i = sample_i * cos + sample_q * sin
    wiped_q = sample_q * cos - sample_i * sin

    # products, per cycle
    sum_i = np.einsum("cj,cjk->ck", wiped_i, taps)
    sum_q = np.einsum("cj,cjk->ck", wiped_q, taps)
    per_cycle = np.empty((cycles, 10), dtype=np.int64)
    per_cycle[:, 0::2] = sum_i
    per_cycle[:, 1::2] = sum_q

    if clear:
        accumulators = [0] * 10
        epoch_count = 0

    dump = None
    if epoch_position is None:
        totals = np.array(accumulators, dtype=np.int64) + per_cycle.sum(axis=0)
    else:
        before = np.array(accumulators, dtype=np.int64) + per_cycle[:epoch_position].sum(axis=0)
        code_state_at, gen_count_at, nh_at = generator[int(advanced[epoch_position])]
        dump = dict(
            accumulators=[to_signed(int(value), ACC_BITS) for value in before],
            code_phase=int(code_unwrapped[epoch_position] & 0xFFFFFFFF),
            gen_count=gen_count_at,
            carr_phase=int(carrier_unwrapped[epoch_position] & 0xFFFFFFFF),
            carr_cycles=(state.carr_cycles + int(carrier_unwrapped[epoch_position] >> 32)) & 0x3FFFFF,
            epoch_count=epoch_count,
            first_dump=int(fresh),
            code_type=code_type,
            band=state.band,
            nh_index=nh_at,
        )
        totals = per_cycle[epoch_position:].sum(axis=0)
        epoch_count = (epoch_count + 1) & 0xFFFF
    accumulators = [to_signed(int(value), ACC_BITS) for value in totals]

    # state after the turn
    code_state_end, gen_count_end, nh_end = generator[steps]
    window_end = sum(int(bit) << i for i, bit in enumerate(sequence[steps:steps + 6]))
    words = pack_state(
        carr_phase=int(carrier_unwrapped[-1] & 0xFFFFFFFF),
        carr_rate=carr_rate,
        code_phase=int(code_unwrapped[-1] & 0xFFFFFFFF),
        code_rate=code_rate,
        carr_cycles=(state.carr_cycles + int(carrier_unwrapped[-1] >> 32)) & 0x3FFFFF,
        slew=final_slew,
        code_state=code_state_end,
        nh_index=nh_end,
        code_init=state.code_init,
        code_type=code_type,
        band=state.band,
        gen_count=gen_count_end,
        window=window_end,
        spacing=state.spacing,
    )
    return words, accumulators, epoch_count, dump


class Partition:
    """One partition: SRAM A and B of every channel, enables, clear and fresh flags and status."""

    def __init__(self, index, lanes=8):
        self.index = index
        self.lanes = lanes
        self.channels = channels_for(lanes)
        self.state = [[0] * 8 for _ in range(self.channels)]
        self.accumulators = [[0] * 10 for _ in range(self.channels)]
        self.epoch_count = [0] * self.channels
        self.enable = [False] * self.channels
        self.fresh = [True] * self.channels
        self.clear = [True] * self.channels
        self.status = 0
        self.pass_count = 0

    def write(self, address, data):
        channel = (address >> 6) & 0x3F
        register = address & 0x3F
        data &= 0xFFFFFFFF
        if register == 16:
            self.status &= ~(data & 0xE)
            return
        if channel >= self.channels:
            return
        if register < 8:
            self.state[channel][register] = data & CFG_WORD_MASK[register]
        elif register == 8:
            self.enable[channel] = bool(data & 1)
            self.fresh[channel] = True
            self.clear[channel] = True

    def read(self, address):
        channel = (address >> 6) & 0x3F
        register = address & 0x3F
        if register == 16:
            return self.status
        if register == 17:
            return self.pass_count & 0xFFFFFFFF
        if register == 18:
            return self.lanes | (self.channels << 8)
        if channel >= self.channels:
            return 0
        if register < 8:
            return self.state[channel][register]
        if register == 8:
            return int(self.enable[channel]) | (int(self.fresh[channel]) << 1) | (int(self.clear[channel]) << 2)
        return 0

    def run_pass(self, band_samples, epoch_position):
        """Pass over one block. band_samples[b] is (I, Q) of band b; returns the dumps in order."""
        dumps = []
        for channel in range(self.channels):
            if not self.enable[channel]:
                continue
            state = ChannelState(self.state[channel])
            band = state.band if state.band < 3 else 0
            words, accumulators, epoch_count, dump = run_turn(
                state, self.accumulators[channel], self.epoch_count[channel], self.clear[channel],
                self.fresh[channel], band_samples[band], epoch_position)
            self.state[channel] = words
            self.accumulators[channel] = accumulators
            self.epoch_count[channel] = epoch_count
            self.clear[channel] = False
            if dump is not None:
                self.fresh[channel] = False
                dumps.append(Dump(self.index, channel, **dump))
        self.pass_count += 1
        return dumps
