"""One partition at its ports in clk cycles: ring swaps, passes, status bits and the dump buffer."""

import math
from dataclasses import dataclass

import numpy as np

from .partition import (STATUS_DUMP_OVERFLOW, STATUS_EPOCH_COLLISION, STATUS_OVERRUN, WORDS_PER_BLOCK, Dump,
                        Partition, decode_samples)

TURN = 264
LAST_READ = 258
STATUS_RUNNING = 1 << 0

# how much of a dump the interface specifies
EXACT = 0
COUNT_OPEN = 1
CONTENTS_OPEN = 2
OPTIONAL = 3

# dump_ready levels
LOW = 0
HIGH = 1
RANDOM = 2


@dataclass
class Pass:
    block: int
    first: int
    enables: list

    def turn_start(self, channel):
        """Turn cycle 0 of a channel, or with channel = 64 the first cycle after the pass."""
        return self.first + sum(TURN if enabled else 1 for enabled in self.enables[:channel])

    @property
    def last(self):
        return self.turn_start(len(self.enables)) - 1


@dataclass
class Slot:
    """A dump, or a turn that may dump, on the partition's dump bus in pass order."""
    block: int
    channel: int
    turn: int
    epoch: int
    dump: Dump
    level: int = EXACT
    dropped: bool = False
    overflow: int = None
    beat1: tuple = None


class PartitionCycles:
    """A partition driven by the cycles in which its words arrive.

    word_cycles[w] is the cycle of word w's smp_valid pulse, and the list may grow while the model runs.
    The word-level Partition does the arithmetic. This class decides when each pass starts, which blocks
    are skipped, which turns the interface leaves unspecified, which dumps the buffer drops and what
    registers 16 and 17 read in a given cycle.
    """

    def __init__(self, word_cycles, index=0, lanes=8, random_low_run=14):
        self.word_cycles = word_cycles
        self.partition = Partition(index, lanes)
        self.random_low_run = random_low_run
        self.ring = np.zeros((2, 3, WORDS_PER_BLOCK), dtype=np.uint32)
        self.epoch_index = [None, None]
        self.word_count = 0
        self.blocks = {}
        self.passes = {}
        self.dumps = []
        self.log = []
        self.collisions = []
        self.clears = []
        self.ready_steps = []

    # swaps and passes

    def swap(self, block):
        """Cycle in which the halves swap after the block, None if its last word is not yet planned."""
        index = WORDS_PER_BLOCK * block + WORDS_PER_BLOCK - 1
        return self.word_cycles[index] + 2 if index < len(self.word_cycles) else None

    def schedule(self):
        """Passes, skipped blocks and overrun cycles over every planned block. Passes that the model has
        not yet run take the current enables."""
        passes = []
        skipped = []
        overruns = []
        last = -math.inf
        pending = None

        def start(block, first):
            run = self.passes.get(block)
            if run is not None and run.first != first:
                raise ValueError(f"the pass over block {block} moved from cycle {run.first} to {first}")
            enables = run.enables if run else list(self.partition.enable)
            passes.append(Pass(block, first, enables))
            return passes[-1].last

        block = 0
        while (swap := self.swap(block)) is not None:
            if pending is not None and last + 1 < swap:
                last = start(pending, last + 2)
                pending = None
            if swap <= last:
                overruns.append(swap + 1)
                if pending is not None:
                    skipped.append(pending)
                pending = block
            else:
                # a swap in the cycle between two passes replaces the waiting block
                if pending is not None:
                    overruns.append(swap + 1)
                    skipped.append(pending)
                    pending = None
                last = start(block, swap + 1)
            block += 1
        if pending is not None:
            start(pending, last + 2)
        return passes, skipped, overruns

    def pass_timing(self, block):
        for timing in self.schedule()[0]:
            if timing.block == block:
                return timing
        raise ValueError(f"block {block} has no pass")

    def skipped(self):
        return self.schedule()[1]

    def settle(self, limit=math.inf):
        """Run every pass of a completed block that starts before cycle limit."""
        while True:
            for timing in self.schedule()[0]:
                if timing.block not in self.passes:
                    break
            else:
                return
            if timing.first - 1 >= limit or timing.block not in self.blocks:
                return
            self._run(timing)

    def _run(self, timing):
        samples, epoch = self.blocks.pop(timing.block)
        timing.enables = list(self.partition.enable)
        dumps = self.partition.run_pass(samples, epoch)
        self.passes[timing.block] = timing
        self.dumps.extend(dumps)
        self.log.append(("pass", timing, epoch, dumps))

    # words

    def take_word(self, l1, l2, l5, epoch=False):
        cycle = self.word_cycles[self.word_count]
        self.settle(cycle + 2)
        position = self.word_count % WORDS_PER_BLOCK
        half = (self.word_count // WORDS_PER_BLOCK) % 2
        if position == 0:
            self.epoch_index[half] = None
        if epoch and self.epoch_index[half] is None:
            self.epoch_index[half] = position
        elif epoch:
            self.collisions.append(cycle + 2)
        self.ring[half, :, position] = (l1, l2, l5)
        self.word_count += 1

        if position == WORDS_PER_BLOCK - 1:
            block = self.word_count // WORDS_PER_BLOCK - 1
            samples = [decode_samples(self.ring[half, band]) for band in range(3)]
            self.blocks[block] = (samples, self.epoch_index[half])
            self.settle(cycle + 3)

    # register port

    def write(self, address, data, cycle=None):
        """A write, transferred in cycle for register 16."""
        register = address & 0x3F
        if register == 16:
            assert cycle is not None, "a write of register 16 needs its transfer cycle"
            self.clears.append((cycle + 1, data & 0xE))
            return
        self.partition.write(address, data)
        channel = (address >> 6) & 0x3F
        if register == 8 and channel < self.partition.channels:
            self.log.append(("control", channel))

    def read(self, address, cycle=None):
        register = address & 0x3F
        if register == 16:
            return self.status(cycle)
        if register == 17:
            return self.pass_count(cycle)
        return self.partition.read(address)

    def status(self, cycle):
        """Register 16 for a read transferred in cycle, which sees the status of the cycle after it."""
        assert cycle is not None, "a read of register 16 needs its transfer cycle"
        self._check_ahead(cycle)
        passes, _, overruns = self.schedule()
        value = 0
        if any(timing.first <= cycle + 1 <= timing.last for timing in passes):
            value |= STATUS_RUNNING
        overflows = [slot.overflow for slot in self.slots() if slot.dropped]
        for bit, events in ((STATUS_OVERRUN, overruns), (STATUS_EPOCH_COLLISION, self.collisions),
                            (STATUS_DUMP_OVERFLOW, overflows)):
            clears = [end for end, bits in self.clears if bits & bit]
            for event in events:
                if event <= cycle and not any(event < end <= cycle for end in clears):
                    value |= bit
        return value

    def pass_count(self, cycle):
        """Register 17 for a read transferred in cycle. The interface gives no cycle in which the count
        steps, so a read within three cycles of the end of a pass is refused."""
        assert cycle is not None, "a read of register 17 needs its transfer cycle"
        self._check_ahead(cycle)
        count = 0
        for timing in self.schedule()[0]:
            if abs(timing.last - cycle) <= 3:
                raise ValueError(f"register 17 read in cycle {cycle}, too close to the pass ending in {timing.last}")
            count += timing.last < cycle
        return count & 0xFFFFFFFF

    def _check_ahead(self, cycle):
        if self.word_count < len(self.word_cycles) and self.word_cycles[self.word_count] <= cycle:
            raise ValueError(f"status in cycle {cycle} asked before the model took the words up to it")
        for timing in self.schedule()[0]:
            if timing.first <= cycle and timing.block not in self.passes:
                raise ValueError(f"status in cycle {cycle} asked before the model ran the pass over block "
                                 f"{timing.block}")

    # dump bus

    def dump_ready(self, cycle, level):
        """dump_ready at a level from the cycle after this one on, RANDOM being the testbench's pattern."""
        assert not self.ready_steps or self.ready_steps[-1][0] <= cycle
        self.ready_steps.append((cycle, level))

    def ready_level(self, cycle):
        level = RANDOM
        for step, value in self.ready_steps:
            if step < cycle:
                level = value
        return level

    def take(self, offered):
        """Earliest and latest cycle in which a beat offered in a cycle is taken. RANDOM holds dump_ready
        low for at most random_low_run cycles in a row."""
        early = late = None
        randoms = 0
        cycle = offered
        while late is None:
            level = self.ready_level(cycle)
            if early is None and level != LOW:
                early = cycle
            randoms = randoms + 1 if level == RANDOM else 0
            if level == HIGH or randoms > self.random_low_run:
                late = cycle
            if level == LOW and cycle > self.ready_steps[-1][0]:
                raise ValueError(f"a dump beat offered in cycle {offered} is never taken")
            cycle += 1
        return early, late

    def slots(self):
        """Every dump of the passes run so far in pass order, with the turns that may dump, how much of each
        the interface specifies and whether the buffer drops it."""
        slots = []
        next_open = {}
        count_open = {}
        for entry in self.log:
            if entry[0] == "control":
                count_open[entry[1]] = False
                continue
            _, timing, epoch, dumps = entry
            by_channel = {dump.channel: dump for dump in dumps}
            # the block after this pass's own fills its half from this swap on
            hazard = self.swap(timing.block + 1)
            for channel, enabled in enumerate(timing.enables):
                if not enabled:
                    continue
                turn = timing.turn_start(channel)
                dump = by_channel.get(channel)
                if hazard is not None and turn + LAST_READ >= hazard:
                    slots.append(Slot(timing.block, channel, turn, epoch, dump, OPTIONAL))
                    next_open[channel] = True
                    count_open[channel] = True
                elif dump is not None:
                    level = EXACT
                    if next_open.get(channel):
                        level = CONTENTS_OPEN
                        next_open[channel] = False
                    elif count_open.get(channel):
                        level = COUNT_OPEN
                    slots.append(Slot(timing.block, channel, turn, epoch, dump, level))
        self._buffer(slots)
        return slots

    def _buffer(self, slots):
        """Claims, drops and beat takes of the two-entry buffer, as intervals where RANDOM or a dump that
        may not exist leaves the cycle open. An outcome that depends on either is refused."""
        kept = []
        for slot in slots:
            certain = slot.level != OPTIONAL
            if certain:
                claim = (slot.turn + 5 + slot.epoch,) * 2
            else:
                claim = (slot.turn + 5, slot.turn + 5 + WORDS_PER_BLOCK - 1)
            held = sum(1 for entry in kept if entry[0] and entry[1][0] >= claim[1])
            may_hold = sum(1 for entry in kept if entry[1][1] >= claim[0])
            if certain and held >= 2:
                slot.dropped = True
                slot.overflow = slot.turn + 6 + slot.epoch
                continue
            if may_hold >= 2:
                raise ValueError(f"the buffer may or may not drop the dump of channel {slot.channel} in the "
                                 f"pass over block {slot.block}")
            early = max([claim[0] + 5] + [entry[2][0] + 1 for entry in kept if entry[0]])
            late = max([claim[1] + 5] + [entry[2][1] + 1 for entry in kept])
            beat0 = (self.take(early)[0], self.take(late)[1])
            beat1 = (self.take(beat0[0] + 1)[0], self.take(beat0[1] + 1)[1])
            slot.beat1 = beat1
            kept.append((certain, beat0, beat1))
