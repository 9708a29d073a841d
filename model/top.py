"""Word-level model of the whole block: broadcast, four partitions, measurement unit, banks."""

from dataclasses import dataclass, field

import numpy as np

from .measure import FILLING, COUNTER_MODULI, EpochContext, Measurement, ObservationBanks, pack_record
from .partition import STATUS_EPOCH_COLLISION, WORDS_PER_BLOCK, Partition, decode_samples

PARTITIONS = 4
TOP_ID = 0x54524B01

STATUS_OBS_DROP = 1 << 0
STATUS_SAMPLE_GAP = 1 << 1
STATUS_EPOCH_COLLISION = 1 << 2
STATUS_DUMP_LOSS = 1 << 3


def pack_words(i_codes, q_codes):
    """Band words from 2-bit I and Q sample codes; a trailing partial word is not taken."""
    i_codes = np.asarray(i_codes, dtype=np.uint32) & 3
    q_codes = np.asarray(q_codes, dtype=np.uint32) & 3
    count = len(i_codes) // 8
    nibbles = ((i_codes[:8 * count] << 2) | q_codes[:8 * count]).reshape(count, 8)
    shifts = (4 * np.arange(8)).astype(np.uint32)
    return np.bitwise_or.reduce(nibbles << shifts, axis=1).astype(np.uint32)


@dataclass
class Result:
    dumps: list = field(default_factory=list)
    records: list = field(default_factory=list)
    produced: list = field(default_factory=list)
    reads: list = field(default_factory=list)


class Tracker:
    """The correlator as seen at its ports, one sample word at a time.

    Register accesses act between words. A pass over block b runs, in the
    model, right after word 256 b + 255 is taken, so an access made before
    word W acts on the passes over block W // 256 and later.
    """

    def __init__(self, lanes=8):
        self.partitions = [Partition(index, lanes) for index in range(PARTITIONS)]
        self.lanes = lanes
        self.measurement = Measurement()
        self.banks = ObservationBanks()
        self.block = np.zeros((3, WORDS_PER_BLOCK), dtype=np.uint32)
        self.word_count = 0
        self.epoch_position = None
        self.pending = None
        self.gap_seen = False
        self.status = 0
        self.gap_words = 0
        self.collisions = 0
        self.epochs = 0
        self.obs_hold = set()
        self.result = Result()

    # register port

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address < 0x4000:
            self.partitions[(address >> 12) & 3].write(address & 0xFFF, data)
        elif address < 0x4800:
            self.measurement.write_entry((address >> 3) & 0xFF, address & 7, data)
        elif 0x8000 <= address <= 0x80FF:
            self._write_top(address & 0xFF, data)

    def read(self, address):
        if address < 0x4000:
            return self.partitions[(address >> 12) & 3].read(address & 0xFFF)
        if address < 0x4800:
            return self.measurement.read_entry((address >> 3) & 0xFF, address & 7)
        if 0x8000 <= address <= 0x80FF:
            return self._read_top(address & 0xFF)
        return 0

    def _write_top(self, offset, data):
        registers = self.measurement.registers
        if offset == 0x04:
            registers.lock_upper = data & 0xFFFFFF
        elif offset == 0x05:
            registers.lock_lower = data & 0xFFFFFF
        elif offset == 0x06:
            registers.lock_count = data & 0xF
        elif offset == 0x07:
            registers.smooth = data & 0xF
        elif offset == 0x08:
            registers.slip = data & 0xFFFF
        elif offset == 0x10:
            self.status &= ~(data & 0xF)

    def _read_top(self, offset):
        registers = self.measurement.registers
        channels = self.partitions[0].channels
        states = self.banks.states()
        values = {
            0x00: TOP_ID,
            0x01: self.lanes | (channels << 8) | (PARTITIONS << 16),
            0x04: registers.lock_upper,
            0x05: registers.lock_lower,
            0x06: registers.lock_count,
            0x07: registers.smooth,
            0x08: registers.slip,
            0x10: self.status,
            0x11: self.banks.dropped_epochs,
            0x12: self.banks.dropped_records,
            0x13: self.gap_words,
            0x14: self.collisions,
            0x15: self.measurement.dump_losses,
            0x18: self.word_count,
            0x19: self.epochs,
            0x1A: self.measurement.dumps,
            0x1B: self.banks.accepted,
            0x1C: states[0] | (states[1] << 2),
        }
        return values.get(offset, 0) & 0xFFFFFFFF

    # sample words

    def take_word(self, l1, l2, l5, epoch=False, gap=False):
        position = self.word_count % WORDS_PER_BLOCK
        if epoch and self.epoch_position is None:
            self.epoch_position = position
            self.pending = EpochContext(word=self.word_count, restart=self.gap_seen or bool(gap))
            self.gap_seen = False
            self.epochs += 1
        else:
            if epoch:
                self.collisions += 1
                self.status |= STATUS_EPOCH_COLLISION
                for partition in self.partitions:
                    partition.status |= STATUS_EPOCH_COLLISION
            if gap:
                self.gap_seen = True
        if gap:
            self.gap_words += 1
            self.status |= STATUS_SAMPLE_GAP

        self.block[:, position] = (l1, l2, l5)
        self.word_count += 1
        if position == WORDS_PER_BLOCK - 1:
            self._boundary(self.word_count // WORDS_PER_BLOCK - 1)

    def _boundary(self, block_index):
        epoch_position = self.epoch_position
        context = self.pending if epoch_position is not None else None
        self.epoch_position = None
        self.pending = None

        if self.banks.boundary(context.word if context else None):
            self.status |= STATUS_OBS_DROP

        samples = [decode_samples(self.block[band]) for band in range(3)]
        losses = self.measurement.dump_losses
        for partition in self.partitions:
            for dump in partition.run_pass(samples, epoch_position):
                self.result.dumps.append((block_index, dump))
                kept = any(bank.state == FILLING for bank in self.banks.banks)
                record = self.measurement.process(dump, context, kept)
                self.banks.write(record)
                self.result.produced.append((context.word, record, kept))
        if self.measurement.dump_losses != losses:
            self.status |= STATUS_DUMP_LOSS

        if block_index + 1 in self.obs_hold:
            self.banks.hold()
        else:
            self.banks.drain()
        self.result.records = self.banks.output

    def counters(self):
        """Word counters of the top modulo 10,230, 204,600 and 15,345,000."""
        return tuple(self.word_count % modulus for modulus in COUNTER_MODULI)


def run(bands, epoch_words=(), gap_words=(), writes=(), reads=(), obs_hold_blocks=(), lanes=8, tracker=None):
    """Run the model over a sample stream.

    bands: three (i_codes, q_codes) pairs (L1, L2, L5) of 2-bit codes, or an
    array of shape (words, 3) of packed band words.
    epoch_words, gap_words: word indices that carry smp_epoch or the gap bit.
    writes: (word, address, data) register writes, applied before that word.
    reads: (word, address) register reads, taken before that word.
    obs_hold_blocks: blocks over which obs_ready is held low.

    Returns a Result: dumps as (block, Dump), records as (epoch word, [record
    dicts]) in output order, produced as (epoch word, record, kept) for every
    record made, and reads as (word, address, value).
    """
    if isinstance(bands, np.ndarray):
        words = bands.astype(np.uint32)
    else:
        words = np.stack([pack_words(i_codes, q_codes) for i_codes, q_codes in bands], axis=1)
    tracker = tracker or Tracker(lanes)
    tracker.obs_hold = set(obs_hold_blocks)
    epochs = set(epoch_words)
    gaps = set(gap_words)

    events = {}
    for word, address, data in writes:
        events.setdefault(word, []).append(("write", address, data))
    for word, address in reads:
        events.setdefault(word, []).append(("read", address, None))

    def apply(word):
        for kind, address, data in events.pop(word, []):
            if kind == "write":
                tracker.write(address, data)
            else:
                tracker.result.reads.append((word, address, tracker.read(address)))

    for index in range(len(words)):
        apply(tracker.word_count)
        l1, l2, l5 = (int(value) for value in words[index])
        tracker.take_word(l1, l2, l5, tracker.word_count in epochs, tracker.word_count in gaps)
    for word in sorted(events):
        apply(word)
    return tracker.result


def record_words(result):
    """Every output record as a 128-bit integer, grouped by epoch word."""
    return [(word, [pack_record(record) for record in records]) for word, records in result.records]
