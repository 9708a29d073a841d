"""Measurement unit: entries, lock detection, Hatch smoothing, records and observation banks."""

from dataclasses import dataclass

from . import codes

ENTRIES = 256
SUM_BITS = 24
MANTISSA_BITS = 12
EXPONENT_MAX = 13
CYCLES_PER_WORD = (154, 120, 115, 154)
COUNTER_MODULI = (10230, 204600, 15345000)

FREE, FILLING, FULL, READING = 0, 1, 2, 3


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cycles_per_step(code_type, band):
    factor = 1 if code_type in (codes.L5I, codes.L5Q) else 10
    return factor * CYCLES_PER_WORD[band]


def period_cycles(code_type, band):
    return CYCLES_PER_WORD[band] * codes.WORDS_PER_PERIOD[code_type]


# bit fields of the 256-bit entry: name, low bit, width
ENTRY_FIELDS = (
    ("smooth", 0, 48),
    ("phi_prev", 48, 38),
    ("epoch_prev", 86, 16),
    ("code_type", 102, 3),
    ("band", 105, 2),
    ("sums_low", 107, 21),
    ("count", 128, 16),
    ("lock_count", 144, 4),
    ("weak", 148, 1),
    ("locked", 149, 1),
    ("half_cycle", 150, 1),
    ("lli_pending", 151, 1),
    ("sums_high", 152, 103),
    ("toggle", 255, 1),
)

# entry bits that only a dump writes: the sums and the dump toggle
ENTRY_READ_ONLY = (((1 << 21) - 1) << 107) | (((1 << 104) - 1) << 152)

# bit fields of the 128-bit record
RECORD_FIELDS = (
    ("channel", 0, 6),
    ("partition", 6, 2),
    ("epoch_count", 8, 16),
    ("code_type", 24, 3),
    ("band", 27, 2),
    ("locked", 29, 1),
    ("lli", 30, 1),
    ("slip", 31, 1),
    ("half_cycle", 32, 1),
    ("data_bit", 33, 1),
    ("restart", 34, 1),
    ("weak", 35, 1),
    ("shift", 36, 4),
    ("code", 40, 40),
    ("carrier", 80, 32),
    ("prompt", 112, 16),
)


def unpack(value, layout):
    return {name: (value >> low) & ((1 << width) - 1) for name, low, width in layout}


def pack(values, layout):
    word = 0
    for name, low, width in layout:
        word |= (values.get(name, 0) & ((1 << width) - 1)) << low
    return word


# block floating-point copy of a dump's ten sums

def block_float(sums):
    """Shared exponent and the ten 12-bit mantissas of a dump's signed 24-bit sums."""
    sums = [to_signed(value, SUM_BITS) for value in sums]
    smallest = -(1 << (MANTISSA_BITS - 1))
    largest = (1 << (MANTISSA_BITS - 1)) - 1

    # the smallest exponent at which every sum, rounded half up, fits a mantissa
    for exponent in range(EXPONENT_MAX + 1):
        half = (1 << exponent) >> 1
        mantissas = [(value + half) >> exponent for value in sums]
        if all(smallest <= mantissa <= largest for mantissa in mantissas):
            return exponent, mantissas
    raise ValueError("sums beyond 24 bits")


def pack_block_float(exponent, mantissas):
    """The 124-bit value S: the exponent in [3:0], mantissa a in [12a+15:12a+4]."""
    value = exponent & 0xF
    for index, mantissa in enumerate(mantissas):
        value |= (mantissa & 0xFFF) << (MANTISSA_BITS * index + 4)
    return value


def unpack_block_float(value):
    """(exponent, signed mantissas) of a 124-bit value S."""
    return value & 0xF, [to_signed(value >> (MANTISSA_BITS * index + 4), MANTISSA_BITS) for index in range(10)]


def entry_block_float(entry):
    """(exponent, signed mantissas) held in a 256-bit entry."""
    fields = unpack(entry, ENTRY_FIELDS)
    return unpack_block_float(fields["sums_low"] | fields["sums_high"] << 21)


def words_block_float(words):
    """(exponent, signed mantissas) from entry words 3 to 7 as read on the register port."""
    entry = 0
    for index, word in enumerate(words):
        entry |= (word & 0xFFFFFFFF) << (32 * (3 + index))
    return entry_block_float(entry)


def block_float_values(exponent, mantissas):
    return [mantissa << exponent for mantissa in mantissas]


@dataclass
class Registers:
    lock_upper: int = 0x000400
    lock_lower: int = 0xFFFC00
    lock_count: int = 4
    smooth: int = 8
    slip: int = 0x03E8


@dataclass
class EpochContext:
    """What the top latches for the pass that follows a block with a kept epoch word."""
    word: int
    restart: bool

    def z(self, code_type):
        return self.word % codes.WORDS_PER_PERIOD[code_type]


class Measurement:
    def __init__(self):
        self.entries = [0] * ENTRIES
        self.initialized = [False] * ENTRIES
        self.registers = Registers()
        self.dump_losses = 0
        self.dumps = 0

    def read_entry(self, entry, word):
        return (self.entries[entry] >> (32 * word)) & 0xFFFFFFFF

    def write_entry(self, entry, word, data):
        mask = (0xFFFFFFFF << (32 * word)) & ~ENTRY_READ_ONLY
        self.entries[entry] = (self.entries[entry] & ~mask) | (((data & 0xFFFFFFFF) << (32 * word)) & mask)

    def process(self, dump, context, kept=True):
        """Update the entry of a dump and return its record as a dict of fields.

        kept tells whether the record will be written into a bank. A dropped record leaves
        lli_pending set, so that the next delivered record of the entry carries it.
        """
        registers = self.registers
        entry_index = 64 * dump.partition + dump.channel
        entry = unpack(self.entries[entry_index], ENTRY_FIELDS)
        self.dumps += 1

        code_type = dump.code_type
        band = dump.band
        ratio = cycles_per_step(code_type, band)
        word_cycles = CYCLES_PER_WORD[band]
        period = period_cycles(code_type, band) << 16
        length = codes.PERIOD[code_type]

        # code and carrier in units of 2^-16 cycle
        prompt_step = dump.gen_count - 4 if dump.gen_count >= 4 else dump.gen_count - 4 + length
        code = ratio * ((prompt_step << 16) + (dump.code_phase >> 16))
        nominal = (word_cycles * context.z(code_type)) << 16
        offset = code - nominal
        if offset < 0:
            offset += period
        phi = (dump.carr_cycles << 16) | (dump.carr_phase >> 16)
        dphi = to_signed(phi - entry["phi_prev"], 38)

        prompt = dump.accumulators[4]
        upper = to_signed(registers.lock_upper, 24)
        lower = to_signed(registers.lock_lower, 24)
        strong = prompt >= upper or prompt <= lower

        sequence_broken = dump.epoch_count != ((entry["epoch_prev"] + 1) & 0xFFFF)
        if self.initialized[entry_index] and not dump.first_dump and sequence_broken:
            self.dump_losses += 1
        restart = (not self.initialized[entry_index] or dump.first_dump or context.restart
                   or code_type != entry["code_type"] or band != entry["band"] or sequence_broken)

        slip = 0
        shift = 0
        if restart:
            entry.update(lock_count=0, weak=0, locked=0, half_cycle=0, count=0, lli_pending=1,
                         smooth=offset)
        else:
            # lock detection
            was_locked = entry["locked"]
            if strong:
                entry["lock_count"] = min(entry["lock_count"] + 1, 15)
            elif entry["weak"]:
                entry["lock_count"] = 0
            entry["weak"] = int(not strong)
            entry["locked"] = int(entry["lock_count"] >= max(registers.lock_count & 0xF, 1))
            if entry["locked"] and not was_locked:
                entry["half_cycle"] = int(prompt < 0)
            if was_locked and not entry["locked"]:
                entry["lli_pending"] = 1

            # smoothing and slip check
            if not entry["locked"]:
                entry.update(smooth=offset, count=0)
            elif entry["count"] == 0:
                entry.update(smooth=offset, count=1)
            else:
                residual = offset - entry["smooth"] - dphi
                if residual >= period >> 1:
                    residual -= period
                elif residual < -(period >> 1):
                    residual += period
                if abs(residual) > (registers.slip & 0xFFFF) << 16:
                    slip = 1
                    entry.update(smooth=offset, count=1, lli_pending=1)
                else:
                    count = min(entry["count"] + 1, 0xFFFF)
                    shift = min(count.bit_length() - 1, registers.smooth & 0xF)
                    smooth = offset - (residual - (residual >> shift))
                    if smooth < 0:
                        smooth += period
                    elif smooth >= period:
                        smooth -= period
                    entry.update(smooth=smooth, count=count)

        reported = entry["smooth"] + nominal
        if reported >= period:
            reported -= period
        carrier = ((dump.carr_cycles << 10) | (dump.carr_phase >> 22)) + (entry["half_cycle"] << 9)
        record = dict(
            channel=dump.channel,
            partition=dump.partition,
            epoch_count=dump.epoch_count,
            code_type=code_type,
            band=band,
            locked=entry["locked"],
            lli=entry["lli_pending"],
            slip=slip,
            half_cycle=entry["half_cycle"],
            data_bit=int(prompt < 0) ^ entry["half_cycle"],
            restart=int(restart),
            weak=int(not strong),
            shift=shift,
            code=reported >> 8,
            carrier=carrier & 0xFFFFFFFF,
            prompt=(prompt >> 8) & 0xFFFF,
        )
        if entry["locked"] and kept:
            entry["lli_pending"] = 0
        sums = pack_block_float(*block_float(dump.accumulators))
        entry.update(phi_prev=phi, epoch_prev=dump.epoch_count, code_type=code_type, band=band,
                     sums_low=sums & 0x1FFFFF, sums_high=sums >> 21, toggle=entry["toggle"] ^ 1)
        self.entries[entry_index] = pack(entry, ENTRY_FIELDS)
        self.initialized[entry_index] = True
        return record


@dataclass
class Bank:
    state: int = FREE
    records: list = None
    epoch_word: int = None
    full_order: int = 0


class ObservationBanks:
    def __init__(self):
        self.banks = [Bank(records=[]) for _ in range(2)]
        self.output = []
        self.dropped_epochs = 0
        self.dropped_records = 0
        self.accepted = 0
        self.full_sequence = 0

    def boundary(self, epoch_word):
        """Block boundary: filling to full, and a free bank to filling for a kept epoch word.

        Returns True when the epoch was dropped.
        """
        for bank in self.banks:
            if bank.state == FILLING:
                bank.state = FULL
                bank.full_order = self.full_sequence
                self.full_sequence += 1
        if epoch_word is None:
            return False
        for bank in self.banks:
            if bank.state == FREE:
                bank.state = FILLING
                bank.records = []
                bank.epoch_word = epoch_word
                return False
        self.dropped_epochs += 1
        return True

    def write(self, record):
        for bank in self.banks:
            if bank.state == FILLING:
                bank.records.append(record)
                return
        self.dropped_records += 1

    def queue(self):
        return sorted((bank for bank in self.banks if bank.state in (FULL, READING)),
                      key=lambda bank: bank.full_order)

    def drain(self):
        """obs_ready high: every full bank leaves in order and is free again."""
        for bank in self.queue():
            self.output.append((bank.epoch_word, bank.records))
            self.accepted += len(bank.records)
            bank.state = FREE
            bank.records = []

    def hold(self):
        """obs_ready low: the first full bank is being read and waits."""
        queue = self.queue()
        if queue:
            queue[0].state = READING

    def states(self):
        return [bank.state for bank in self.banks]


def pack_record(record):
    return pack(record, RECORD_FIELDS)


def unpack_record(value):
    return unpack(value, RECORD_FIELDS)
