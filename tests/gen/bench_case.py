"""Testbench cases for tb/trk_tb.sv, built alongside the reference model."""

import copy
import math
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

import model  # noqa: E402
from model import codes  # noqa: E402

CASES = ROOT / "tests" / "cases"

# sequencer opcodes, as in tb/trk_tb.sv
OP_END = 0x00
OP_AT = 0x01
OP_DELAY = 0x02
OP_NOTE = 0x03
OP_DEADLINE = 0x04
OP_WRITE = 0x10
OP_READ = 0x11
OP_WRITE_START = 0x13
OP_READ_ALT = 0x14
OP_ALT_VALUE = 0x15
OP_FINISH = 0x16
OP_READ_HOLD = 0x17
OP_RELEASE = 0x18
OP_RESET_CORE = 0x30
OP_RESET_ADC = 0x31
OP_RESET_REG = 0x32
OP_ADC_HOLD = 0x33
OP_ADC_RELEASE = 0x34
OP_RESET_CORE_CLK = 0x35
OP_WAIT_RECORDS = 0x50
OP_CHECK_RECORDS = 0x51
OP_FIGURE_START = 0x60
OP_FIGURE_STOP = 0x61

FLAG_STRICT = 0x01
FLAG_BASE = 0x01
FLAG_MARKER = 0x01
FLAG_TOGGLE = 0x02

EVENT_EPOCH = 1
EVENT_READY = 2

# partition bench steps, as in tb/trk_part_tb.sv
PART_WRITE = 0x10
PART_READ = 0x11
PART_TIMED = 0x01
PART_BEATS = 240

READY_HIGH = 0
READY_LOW = 1
READY_RANDOM = 2

SETUP_MAGIC = 0x74726B5F63617365
KEY_MASK = 0xFFFFFF

WORDS_PER_BLOCK = 256
TURN = 264
LOCK_UPPER, LOCK_LOWER, LOCK_COUNT, SMOOTH, SLIP = 0x8004, 0x8005, 0x8006, 0x8007, 0x8008
STATUS, OBS_DROPS, RECORD_DROPS, GAP_WORDS, COLLISIONS, DUMP_LOSSES = 0x8010, 0x8011, 0x8012, 0x8013, 0x8014, 0x8015
WORDS, EPOCHS, DUMPS, RECORDS, OBS_STATE = 0x8018, 0x8019, 0x801A, 0x801B, 0x801C

# port timing estimates, ns
TAKE_NS = 8.0            # toggle edge to the word taken in clk
PASS_START_CYCLES = 16   # word taken to the first load of the pass
DRAIN_CYCLES = 200       # last store to its record written
ACCESS_NS = 150.0        # one register access, request to acknowledge low (about 90 seen)
MARGIN_NS = 400.0


def cfg_address(partition, channel, register):
    return (partition << 12) | (channel << 6) | register


def entry_address(partition, channel, word):
    return 0x4000 | ((64 * partition + channel) << 3) | word


class Case:
    def __init__(self, name, adc_ns=12.219, reg_ns=10.0, clk_ns=0.943, ready=READY_RANDOM, seed=1):
        self.name = name
        self.adc_ps = round(adc_ns * 1000)
        self.reg_ps = round(reg_ns * 1000)
        self.clk_ps = round(clk_ns * 1000)
        self.seed = seed
        self.script = []
        self.events = []
        self.notes = 0
        self.now = None
        self.tracker = model.Tracker()
        self.trackers_done = []
        self.segments = []
        self.core_resets = []
        self.epoch_words = set()
        self.hold_blocks = set()
        self.block_enabled = {}
        self.pending = {}
        self.words = None
        self.stream = None
        self.initial_ready = ready
        self.watchdog_us = 0
        self.part_steps = []
        self.partition_files = True

    # stream and word timeline

    def plan_adc(self, segments):
        """ADC segments as (first stream sample taken, last sample taken or None)."""
        self.segments = segments

    def plan_core_resets(self, resets):
        """Core resets as (stream sample of the pin fall, length in clk_adc cycles)."""
        self.core_resets = resets

    # times are in ps from the rising clk_adc edge of stream sample 0, which is the first edge with
    # rst_adc_n high after the first release. register accesses are placed where the model and the
    # RTL agree on their effect, with the port timing estimated from the constants above.

    def edge_ps(self, sample):
        return sample * self.adc_ps

    def sample_after(self, ps):
        """First stream sample whose falling edge before it is at or after ps."""
        return max(0, math.ceil((ps + (self.adc_ps - self.adc_ps // 2)) / self.adc_ps))

    def build_words(self, samples):
        """Core words as (first stream sample, take time ps, gap), split by core resets into runs."""
        runs = [[]]
        resets = sorted(self.core_resets)
        candidates = []
        for first, last in self.segments:
            word = 0
            while True:
                start = first + 8 * word
                if start + 8 > samples or (last is not None and start + 7 > last):
                    break
                candidates.append((start, self.edge_ps(start + 7) + TAKE_NS * 1000, word == 0))
                word += 1
        reset_index = 0
        for start, take, gap in candidates:
            while reset_index < len(resets):
                fall = self.edge_ps(resets[reset_index][0]) - self.adc_ps // 2
                rise = self.edge_ps(resets[reset_index][0] + resets[reset_index][1]) - self.adc_ps // 2
                if take < fall:
                    assert take < fall - 10000, f"word at sample {start} too close to a core reset"
                    break
                if take <= rise + 12000:
                    assert take > fall + 10000, f"word at sample {start} too close to a core reset"
                    gap = None
                    break
                assert take > rise + 12000
                runs.append([])
                reset_index += 1
            if gap is None:
                continue
            runs[-1].append((start, take, gap))
        self.words = runs
        return runs

    def word(self, index, run=None):
        run = len(self.trackers_done) if run is None else run
        return self.words[run][index]

    def take_ps(self, index, run=None):
        return self.word(index, run)[1]

    # script

    def emit(self, op, flags=0, argument=0, address=0, data=0, mask=0):
        self.script.append((op, flags, argument & 0xFFFFFFFF, address & 0xFFFF, data & 0xFFFFFFFF,
                            mask & 0xFFFFFFFF))

    def note(self):
        self.notes += 1
        self.emit(OP_NOTE, argument=self.notes)

    def at_ps(self, ps, strict=False):
        sample = self.sample_after(ps)
        self.emit(OP_AT, FLAG_STRICT if strict else 0, sample)
        start = sample * self.adc_ps - (self.adc_ps - self.adc_ps // 2)
        if strict:
            assert self.now is None or self.now <= start, f"{self.name}: sequencer late for a timed step"
        self.now = start if self.now is None else max(self.now, start)
        return sample

    def delay_ns(self, ns):
        self.emit(OP_DELAY, argument=round(ns))
        self.now += round(ns) * 1000

    def deadline_ps(self, ps):
        sample = self.sample_after(ps) - 1
        self.emit(OP_DEADLINE, argument=sample)
        assert self.now + ACCESS_NS * 1000 <= ps, f"{self.name}: accesses overrun their window"

    def part_step(self, op, address, data, mask=0xFFFFFFFF):
        """Partition 0 accesses again for the partition bench, at the time the sequencer starts them."""
        if address < 0x1000:
            self.part_steps.append((self.now, op, address, data, mask))

    def write(self, address, data, word=None, flags=0, argument=0):
        """A register write; the model takes it now, or before the given core word."""
        self.emit(OP_WRITE, flags, argument, address, data)
        self.part_step(PART_WRITE, address, data)
        self.model_write(address, data, word)
        if self.now is not None:
            self.now += ACCESS_NS * 1000

    def model_write(self, address, data, word=None):
        if word is None or word == self.tracker.word_count:
            self.tracker.write(address, data)
        else:
            assert word > self.tracker.word_count, "model write scheduled in the past"
            self.pending.setdefault(word, []).append((address, data))

    def read(self, address, mask=0xFFFFFFFF, expected=None):
        value = self.tracker.read(address) if expected is None else expected
        self.emit(OP_READ, 0, 0, address, value, mask)
        self.part_step(PART_READ, address, value, mask)
        if self.now is not None:
            self.now += ACCESS_NS * 1000
        return value

    def read_entry(self, partition, channel, word):
        """A read of a measurement entry word. Bit 31 of word 7 is the dump toggle, whose value after
        power-up is unknown, so the bench compares its changes with the model's from the first read on."""
        address = entry_address(partition, channel, word)
        if word != 7:
            return self.read(address)
        value = self.tracker.read(address)
        self.emit(OP_READ, FLAG_TOGGLE, 0, address, value, 0x7FFFFFFF)
        if self.now is not None:
            self.now += ACCESS_NS * 1000
        return value

    def write_start(self, address, data, word=None):
        self.emit(OP_WRITE_START, 0, 0, address, data)
        self.part_step(PART_WRITE, address, data)
        self.model_write(address, data, word)

    def read_alt(self, address, group, mask=0xFFFFFFFF):
        """A read whose value depends on an arrival order; merge_alternatives fills the second value."""
        value = self.tracker.read(address)
        self.emit(OP_READ_ALT, group, 0, address, value, mask)
        self.emit(OP_ALT_VALUE, 0, 0, address, value, mask)
        if self.now is not None:
            self.now += ACCESS_NS * 1000

    def at_exact_ps(self, ps):
        """Sequencer to an exact time: the falling clk_adc edge before it, then a delay."""
        high = self.adc_ps - self.adc_ps // 2
        sample = (ps + high) // self.adc_ps
        self.emit(OP_AT, 0, sample)
        fall = sample * self.adc_ps - high
        assert self.now is None or self.now <= fall, f"{self.name}: sequencer late for a timed step"
        self.now = fall
        self.delay_ns((ps - fall) / 1000)

    def finish_request(self):
        self.emit(OP_FINISH)
        if self.now is not None:
            self.now += ACCESS_NS * 1000

    def read_hold(self, address, mask=0xFFFFFFFF):
        """A read compared with the model's value, whose request the host keeps high after the acknowledge."""
        value = self.tracker.read(address)
        self.emit(OP_READ_HOLD, 0, 0, address, value, mask)
        if self.now is not None:
            self.now += ACCESS_NS * 1000
        return value

    def release(self, cycles):
        """Drop a held request after this many more clk_reg cycles and wait for reg_ack to be low."""
        self.emit(OP_RELEASE, argument=cycles)
        if self.now is not None:
            self.now += cycles * self.reg_ps + ACCESS_NS * 1000

    def core_reset_clk(self, cycles, offset_ps):
        """rst_n low for exactly this many clk cycles. It falls just after the first clk edge that comes
        offset_ps or more after the next clk_reg edge. The model starts again from reset."""
        self.emit(OP_RESET_CORE_CLK, argument=cycles, data=offset_ps)
        self.new_core_run()
        if self.now is not None:
            self.now += 2 * self.reg_ps

    # model

    def advance(self, word):
        """Take core words into the model up to, not including, this index."""
        run = self.words[len(self.trackers_done)]
        while self.tracker.word_count < word:
            index = self.tracker.word_count
            for address, data in self.pending.pop(index, []):
                self.tracker.write(address, data)
            start, _, gap = run[index]
            values = self.packed[start // 8] if start % 8 == 0 else self.word_value(start)
            block = index // WORDS_PER_BLOCK
            if index % WORDS_PER_BLOCK == WORDS_PER_BLOCK - 1:
                self.block_enabled[(len(self.trackers_done), block)] = [
                    list(partition.enable) for partition in self.tracker.partitions]
            run_index = len(self.trackers_done)
            self.tracker.take_word(values[0], values[1], values[2], (run_index, index) in self.epoch_words,
                                   bool(gap))
        for address, data in self.pending.pop(self.tracker.word_count, []):
            self.tracker.write(address, data)

    def word_value(self, start):
        return [int(model.pack_words(self.stream[band][0][start:start + 8],
                                     self.stream[band][1][start:start + 8])[0]) for band in range(3)]

    def pass_start_ps(self, block):
        return self.take_ps(WORDS_PER_BLOCK * block + 255) + PASS_START_CYCLES * self.clk_ps

    def enables(self, block):
        """Channel enables of each partition in the pass over block, the current ones if it is ahead."""
        key = (len(self.trackers_done), block)
        if key in self.block_enabled:
            return self.block_enabled[key]
        return [list(partition.enable) for partition in self.tracker.partitions]

    def pass_end_ps(self, block):
        enables = self.enables(block)
        enabled = max(sum(flags) for flags in enables)
        cycles = TURN * enabled + 64 - enabled + DRAIN_CYCLES
        return self.pass_start_ps(block) + cycles * self.clk_ps

    def turn_start_ps(self, block, partition, channel):
        """Start of a channel's turn in the pass over block; the pass must have been reached by advance()."""
        flags = self.enables(block)[partition]
        cycles = sum(TURN if enabled else 1 for enabled in flags[:channel])
        return self.pass_start_ps(block) + cycles * self.clk_ps

    def held_write(self, block, partition, channel, register, value, start=False):
        """A write to a channel in its turn of the pass over block, held until the channel's store."""
        turn = self.turn_start_ps(block, partition, channel)
        self.at_ps(turn + 30 * 1000, strict=True)
        if start:
            self.write_start(cfg_address(partition, channel, register), value)
        else:
            self.write(cfg_address(partition, channel, register), value)
            self.now = max(self.now, turn + (TURN * self.clk_ps) + 100 * 1000)
        return turn

    def window(self, block, late_ok=False):
        """Move the sequencer into the window of accesses that first act on the pass over block."""
        self.advance(WORDS_PER_BLOCK * block)
        start = self.take_ps(0) if block == 0 else self.pass_end_ps(block - 1) + MARGIN_NS * 1000
        self.window_end = self.take_ps(WORDS_PER_BLOCK * block + 255) - MARGIN_NS * 1000
        self.at_ps(start)
        assert late_ok or self.now < self.window_end, f"{self.name}: no room in the window of block {block}"

    def after_pass(self, block):
        """Move the sequencer past the pass over block, with the model at the next block's first word."""
        self.advance(WORDS_PER_BLOCK * (block + 1))
        self.at_ps(self.pass_end_ps(block) + MARGIN_NS * 1000)

    def close_window(self):
        self.deadline_ps(self.window_end)

    def new_core_run(self):
        """Core reset: the model starts again from reset, records so far are kept."""
        self.trackers_done.append(self.tracker)
        self.tracker = model.Tracker()

    # signals

    def synthesize(self, satellites, samples, seed=None):
        self.stream = model.synthesize(satellites, samples, seed=self.seed if seed is None else seed)
        pad = (-samples) % 8
        i_q = [(np.concatenate([i, np.zeros(pad, np.uint8)]), np.concatenate([q, np.zeros(pad, np.uint8)]))
               for i, q in self.stream]
        self.packed = np.stack([model.pack_words(i, q) for i, q in i_q], axis=1)
        self.samples = samples

    def block_sample(self, block, run=None):
        """Stream sample of the first sample of a block's first word."""
        return self.word(WORDS_PER_BLOCK * block, run)[0]

    # epochs and obs_ready

    def epoch(self, word, extra_strobes=0, offset=3, width=3):
        """Strobe in the middle of the word that is to carry smp_epoch, the next one broadcast after it."""
        start = self.word(word)[0]
        self.epoch_words.add((len(self.trackers_done), word))
        self.events.append((start + offset, EVENT_EPOCH, width))
        for index in range(extra_strobes):
            self.events.append((start + offset + 1 + index, EVENT_EPOCH, width))

    def strobe(self, sample, width=3):
        """A strobe at a stream sample that marks no word, as one during a sample domain reset."""
        self.events.append((sample, EVENT_EPOCH, width))

    def ready(self, ps, mode):
        self.events.append((self.sample_after(ps), EVENT_READY, mode))

    def hold_output(self, first_block, last_block):
        """obs_ready low over whole blocks, as the model's obs_hold_blocks."""
        for block in range(first_block, last_block + 1):
            self.hold_blocks.add(block)
        self.tracker.obs_hold = set(self.hold_blocks)
        low = self.take_ps(WORDS_PER_BLOCK * first_block - 1) - 2000 * 1000
        high = self.take_ps(WORDS_PER_BLOCK * (last_block + 1) - 1) + 1000 * 1000
        self.ready(low, READY_LOW)
        self.ready(high, self.initial_ready)

    # writing

    def expected_records(self):
        records = []
        order = 0
        for tracker in self.trackers_done + [self.tracker]:
            for _, bank in tracker.result.records:
                for record in bank:
                    records.append((order, 0, model.pack_record(record)))
                order += 1
        return records

    def write_files(self, command, records=None, folder=None):
        records = self.expected_records() if records is None else records
        folder = (folder or CASES) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        banner = f"// generated by {command}, do not edit\n"
        stream_words = len(self.packed)

        setup = [0] * 16
        setup[0] = self.adc_ps
        setup[1] = self.reg_ps
        setup[2] = self.watchdog_us * 1000
        setup[3] = stream_words
        setup[4] = len(self.script) + 1
        setup[5] = KEY_MASK
        setup[6] = len(self.events)
        setup[7] = self.initial_ready
        setup[15] = SETUP_MAGIC

        with open(folder / "setup.hex", "w") as file:
            file.write(banner)
            file.writelines(f"{value:032x}\n" for value in setup)

        with open(folder / "adc.hex", "w") as file:
            file.write(banner)
            for row in self.packed:
                value = int(row[0]) | (int(row[1]) << 32) | (int(row[2]) << 64)
                file.write(f"{value:024x}\n")

        with open(folder / "script.hex", "w") as file:
            file.write(banner)
            for op, flags, argument, address, data, mask in self.script + [(OP_END, 0, 0, 0, 0, 0)]:
                value = (op << 120) | (flags << 112) | (argument << 80) | (address << 64) | (data << 32) | mask
                file.write(f"{value:032x}\n")

        with open(folder / "events.hex", "w") as file:
            file.write(banner)
            file.write(f"{len(self.events):016x}\n")
            for sample, kind, argument in sorted(self.events):
                file.write(f"{(kind << 56) | (argument << 32) | sample:016x}\n")

        with open(folder / "records.hex", "w") as file:
            file.write(banner)
            file.write(f"{len(records):038x}\n")
            for order, tag, value in records:
                file.write(f"{(order << 136) | (tag << 128) | value:038x}\n")

        if not self.core_resets and self.partition_files:
            self.write_partition_files(folder, banner)
        return records

    def write_partition_files(self, folder, banner):
        """Words, partition 0 accesses and its dumps for tb/trk_part_tb.sv, on the same timeline."""
        words = self.tracker.word_count
        with open(folder / "part_words.hex", "w") as file:
            file.write(banner)
            file.write(f"{words:036x}\n")
            for index in range(words):
                start, take, _ = self.words[0][index]
                values = self.packed[start // 8] if start % 8 == 0 else self.word_value(start)
                data = int(values[0]) | (int(values[1]) << 32) | (int(values[2]) << 64)
                epoch = int((0, index) in self.epoch_words)
                file.write(f"{(round(take) << 104) | (epoch << 96) | data:036x}\n")

        with open(folder / "part_script.hex", "w") as file:
            file.write(banner)
            file.write(f"{(self.watchdog_us * 1000) << 64 | len(self.part_steps):036x}\n")
            for now, op, address, data, mask in self.part_steps:
                flags = 0 if now is None else PART_TIMED
                value = ((flags << 136) | (op << 128) | (round(now or 0) << 80) | (address << 64) | (data << 32)
                         | mask)
                file.write(f"{value:036x}\n")

        dumps = [dump for _, dump in self.tracker.result.dumps if dump.partition == 0]
        with open(folder / "part_dumps.hex", "w") as file:
            file.write(banner)
            file.write(f"{len(dumps):0122x}\n")
            for dump in dumps:
                beat0, beat1 = dump.beats()
                value = (dump.channel << (2 * PART_BEATS)) | (beat1 << PART_BEATS) | beat0
                file.write(f"{value:0122x}\n")


def merge_alternatives(first, second, groups):
    """Records of two arrival orders; records that differ are tagged with their channel's group."""
    def keyed(records):
        table = {}
        for order, _, value in records:
            key = (order, value & 0xFF)
            table.setdefault(key, []).append(value)
        return table

    table_first = keyed(first)
    table_second = keyed(second)
    assert table_first.keys() == table_second.keys(), "the two orders give different record keys"
    merged = []
    for key in sorted(table_first):
        order, channel_key = key
        group = groups.get(channel_key, 0)
        values_first = sorted(table_first[key])
        values_second = sorted(table_second[key])
        if values_first == values_second:
            merged.extend((order, 0, value) for value in values_first)
        else:
            assert group, f"record of channel key {channel_key:#x} differs but has no group"
            merged.extend((order, (group << 2) | 1, value) for value in values_first)
            merged.extend((order, (group << 2) | 2, value) for value in values_second)
    return merged


def channel_setup(satellite, code_type, sample, spacing=16, code_offset=0.0, doppler_error=0.0):
    """cfg words of a channel on a satellite, with an optional code offset (chips) and Doppler error (Hz)."""
    target = copy.copy(satellite)
    target.code_phase = satellite.code_phase + code_offset
    target.doppler = satellite.doppler + doppler_error
    return model.channel_words(target, code_type, sample, spacing=spacing)


# partition bench alone

PART_READY = 0x12
DUMP_READY_RANDOM = 0
DUMP_READY_LOW = 1
DUMP_READY_HIGH = 2
READY_LEVELS = {DUMP_READY_RANDOM: model.cycles.RANDOM, DUMP_READY_LOW: model.cycles.LOW,
                DUMP_READY_HIGH: model.cycles.HIGH}
# the random dump_ready of tb/trk_part_tb.sv is low when two bits of a maximal 16-bit LFSR are both 0,
# so for at most 14 cycles in a row
READY_LOW_RUN = 14
PART_LEVEL_SHIFT = 486
PART_LIMIT_SHIFT = 488
# cycles between the latest take of an optional dump and its limit in the bench, which counts cycles
# from its own origin to within a cycle or two
OPTIONAL_MARGIN = 20
CLK_PS = 943
# case times sit 300 ps into a clk cycle, so that the bench's waits for a falling edge never meet one
EDGE_OFFSET_PS = 300
# cycles from a word access's transfer to the bench's next step, at worst a held write and the longest
# stretch of cycles that are not quiet
WORD_ACCESS_CYCLES = 400
REGISTER_ACCESS_CYCLES = 8


class PartitionCase:
    """A case for tb/trk_part_tb.sv alone, timed in clk cycles.

    A word stepped to cycle k is on smp_valid in cycle k + 1, and a request stepped to cycle k is taken in
    cycle k + 2 when cfg_ready is high. model.PartitionCycles stands in for partition 0.
    """

    def __init__(self, name, seed=1):
        self.name = name
        self.seed = seed
        self.takes = []
        self.pulses = []
        self.ports = model.PartitionCycles(self.pulses, random_low_run=READY_LOW_RUN)
        self.partition = self.ports.partition
        self.epochs = set()
        self.steps = []
        self.status_reads = []
        self.pending = {}
        self.now = None
        self.watchdog_us = 40
        self.packed = None

    def synthesize(self, satellites, words):
        bands = model.synthesize(satellites, 8 * words, seed=self.seed)
        self.packed = np.stack([model.pack_words(i, q) for i, q in bands], axis=1)

    # stream and turns

    def add_block(self, spacing, epoch=None, longer=0, first=200):
        """256 words, one every spacing cycles and the first longer ones a cycle later, with an optional
        epoch word at a position."""
        assert spacing >= 8, "smp_valid pulses are at least 8 cycles apart"
        take = self.takes[-1] if self.takes else first - spacing
        if epoch is not None:
            self.epochs.add(len(self.takes) + epoch)
        for index in range(256):
            take += spacing + (index < longer)
            self.takes.append(take)
            self.pulses.append(take + 1)

    def word_cycle(self, index):
        return self.pulses[index]

    def pass_start(self, block):
        """Channel 0's turn cycle 0 in the pass over block, with the current enables if it is ahead."""
        return self.ports.pass_timing(block).first

    def turn_start(self, block, channel):
        return self.ports.pass_timing(block).turn_start(channel)

    def pass_end(self, block):
        """The first cycle after the pass over block."""
        return self.ports.pass_timing(block).last + 1

    # model

    def advance(self, word):
        """Take words into the model up to, not including, this index."""
        while self.ports.word_count < word:
            index = self.ports.word_count
            self.ports.settle(self.pulses[index] + 2)
            for address, data in self.pending.pop(index, []):
                self.ports.write(address, data)
            values = self.packed[index]
            self.ports.take_word(int(values[0]), int(values[1]), int(values[2]), index in self.epochs)
        if self.ports.word_count < len(self.pulses):
            self.ports.settle(self.pulses[self.ports.word_count] + 2)
        for address, data in self.pending.pop(self.ports.word_count, []):
            self.ports.write(address, data)

    def model_write(self, address, data, word=None):
        """The model takes a write now, or before the given word."""
        if word is None or word == self.ports.word_count:
            self.ports.write(address, data)
        else:
            assert word > self.ports.word_count, "model write scheduled in the past"
            self.pending.setdefault(word, []).append((address, data))

    def partition_dumps(self):
        return list(self.ports.dumps)

    # steps

    def at(self, cycle):
        assert self.now is None or self.now <= cycle, f"{self.name}: step at cycle {cycle} comes too late"
        self.now = cycle

    def at_transfer(self, cycle):
        """The next request is taken in this cycle."""
        self.at(cycle - 2)

    def timed_cycle(self):
        """Transfer cycle of the next request, which the bench starts on time only once the previous
        request has been answered."""
        assert self.now is not None, f"{self.name}: a status access or dump_ready step needs a cycle"
        for cycle, op, address, _, _ in reversed(self.steps):
            if op == PART_READY:
                continue
            gap = WORD_ACCESS_CYCLES if address & 0x3F < 8 else REGISTER_ACCESS_CYCLES
            assert cycle is None or cycle + gap <= self.now, \
                f"{self.name}: step at cycle {self.now} may wait for the request at cycle {cycle}"
            break
        return self.now + 2

    def step(self, op, address, data, mask=0xFFFFFFFF, cycles=30):
        self.steps.append((self.now, op, address, data, mask))
        if self.now is not None:
            self.now += cycles

    def write(self, address, data, word=None):
        if address & 0x3F == 16:
            self.ports.write(address, data, self.timed_cycle())
            self.step(PART_WRITE, address, data)
            return
        self.step(PART_WRITE, address, data)
        self.model_write(address, data, word)

    def read(self, address, mask=0xFFFFFFFF, expected=None, outcome=None):
        """A read compared with the model's value, or with expected. A read of register 16 or 17 takes its
        value from the model's cycles once the case is complete, and outcome is what the case requires."""
        if address & 0x3F in (16, 17):
            self.status_reads.append((len(self.steps), address, self.timed_cycle(), outcome))
            self.step(PART_READ, address, 0, mask)
            return None
        value = self.ports.read(address) if expected is None else expected
        self.step(PART_READ, address, value, mask)
        return value

    def dump_ready(self, mode):
        """dump_ready from this cycle on: random, held low or held high."""
        self.ports.dump_ready(self.timed_cycle() - 2, READY_LEVELS[mode])
        self.step(PART_READY, 0, mode, cycles=2)

    # outcomes, once every word is taken

    def finish(self):
        self.advance(len(self.pulses))
        self.ports.settle()
        for index, address, cycle, outcome in self.status_reads:
            value = self.ports.read(address, cycle)
            assert outcome is None or value == outcome, \
                f"{self.name}: register {address & 0x3F} in cycle {cycle} reads {value:#x}, the case needs {outcome:#x}"
            cycle_step, op, _, _, mask = self.steps[index]
            self.steps[index] = (cycle_step, op, address, value, mask)
        self.status_reads = []

    def slots(self):
        self.finish()
        return self.ports.slots()

    # files

    def write_files(self, command, records=None, folder=None):
        self.finish()
        folder = (folder or CASES) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        banner = f"// generated by {command}, do not edit\n"
        words = self.ports.word_count
        assert words == len(self.takes), f"{self.name}: the model took {words} of {len(self.takes)} words"

        with open(folder / "part_words.hex", "w") as file:
            file.write(banner)
            file.write(f"{words:036x}\n")
            for index in range(words):
                values = self.packed[index]
                data = int(values[0]) | (int(values[1]) << 32) | (int(values[2]) << 64)
                take = self.takes[index] * CLK_PS + EDGE_OFFSET_PS
                file.write(f"{(take << 104) | (int(index in self.epochs) << 96) | data:036x}\n")

        with open(folder / "part_script.hex", "w") as file:
            file.write(banner)
            file.write(f"{(self.watchdog_us * 1000) << 64 | len(self.steps):036x}\n")
            for cycle, op, address, data, mask in self.steps:
                flags = 0 if cycle is None else PART_TIMED
                time = 0 if cycle is None else cycle * CLK_PS + EDGE_OFFSET_PS
                value = (flags << 136) | (op << 128) | (time << 80) | (address << 64) | (data << 32) | mask
                file.write(f"{value:036x}\n")

        kept = [slot for slot in self.ports.slots() if not slot.dropped]
        check_optional(self.name, kept)
        optional = any(slot.level == model.cycles.OPTIONAL for slot in kept)
        digits = 132 if optional else 122
        with open(folder / "part_dumps.hex", "w") as file:
            file.write(banner)
            file.write(f"{len(kept):0{digits}x}\n")
            for slot in kept:
                beat0, beat1 = slot.dump.beats() if slot.dump is not None else (0, 0)
                value = ((slot.level << PART_LEVEL_SHIFT) | (slot.channel << (2 * PART_BEATS)) | (beat1 << PART_BEATS)
                         | beat0)
                if slot.level == model.cycles.OPTIONAL:
                    limit = (slot.beat1[1] + OPTIONAL_MARGIN) * CLK_PS + EDGE_OFFSET_PS
                    value |= limit << PART_LIMIT_SHIFT
                file.write(f"{value:0{digits}x}\n")
        return kept


def check_optional(name, slots):
    """The bench passes over an optional dump when the dump that arrives is of another channel or comes
    after the optional one's limit. The match is unique only if the channel's next slot comes after a
    dump of another channel that must come, or cannot be taken before that limit."""
    for index, slot in enumerate(slots):
        if slot.level != model.cycles.OPTIONAL:
            continue
        separated = False
        for later in slots[index + 1:]:
            if later.channel == slot.channel:
                separated = separated or later.beat1[0] > slot.beat1[1] + 2 * OPTIONAL_MARGIN
                assert separated, f"{name}: optional dump of channel {slot.channel} is not separated from the next"
                break
            separated = separated or later.level != model.cycles.OPTIONAL
