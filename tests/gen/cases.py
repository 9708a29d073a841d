#!/usr/bin/env python3
"""Testbench cases in tests/cases/NAME/, written from the reference model."""

import argparse
import time
from pathlib import Path

import numpy as np

import bench_case as bc
from bench_case import Case, cfg_address, entry_address, model, codes

L1, L2, L5 = 0, 1, 2
BLOCK_SAMPLES = 2048
# stream samples from the rst_adc_n release to the packer's first sample: two synchronizer edges,
# then the first edge out of reset
FIRST_SAMPLE = 2
RESTART_SAMPLE = 2

COMMAND = "python3 tests/gen/cases.py"


# satellites and channels

def satellites(cn0=70.0):
    """Two satellites per band, with Doppler of both signs and code phases well apart."""
    return [
        model.Satellite(band=L1, prn=1, code_phase=101.3, doppler=1800.0, carrier_phase=0.10, cn0=cn0),
        model.Satellite(band=L1, prn=3, code_phase=517.8, doppler=-2300.0, carrier_phase=0.62, cn0=cn0),
        model.Satellite(band=L2, prn=1, code_phase=2012.4, doppler=1402.5, carrier_phase=0.33, cn0=cn0),
        model.Satellite(band=L2, prn=2, code_phase=9001.7, doppler=-1790.0, carrier_phase=0.81, cn0=cn0),
        model.Satellite(band=L5, prn=1, code_phase=3030.2, doppler=1345.0, carrier_phase=0.47, cn0=cn0),
        model.Satellite(band=L5, prn=2, code_phase=7777.6, doppler=-1720.0, carrier_phase=0.05, cn0=cn0),
    ]


CODE_TYPES = {L1: (codes.CA,), L2: (codes.L2CM, codes.L2CL), L5: (codes.L5I, codes.L5Q)}


def trackables(sats):
    return [(sat, code_type) for sat in sats for code_type in CODE_TYPES[sat.band]]


def channel_plan(sats, count, seed=0):
    """count channel settings cycling over the trackable codes with varied spacing and offsets."""
    items = trackables(sats)
    plan = []
    for index in range(count):
        sat, code_type = items[(index + seed) % len(items)]
        round_number = (index + seed) // len(items)
        spacing = 8 + (3 * index + seed) % 12
        code_offset = ((round_number * 7) % 5 - 2) * 0.1
        doppler_error = ((round_number * 3) % 5 - 2) * 40.0
        plan.append((sat, code_type, spacing, code_offset, doppler_error))
    return plan


def channel_words(case, entry, block=0, run=None):
    sat, code_type, spacing, code_offset, doppler_error = entry
    return bc.channel_setup(sat, code_type, case.block_sample(block, run), spacing, code_offset, doppler_error)


def load_channel(case, partition, channel, words, enable=True):
    for register, value in enumerate(words):
        case.write(cfg_address(partition, channel, register), value)
    if enable:
        case.write(cfg_address(partition, channel, 8), 1)


def measurement_settings(case, lock_count=1, smooth=3, slip=200, upper=0x000400, lower=0xFFFC00):
    case.write(bc.LOCK_UPPER, upper)
    case.write(bc.LOCK_LOWER, lower)
    case.write(bc.LOCK_COUNT, lock_count)
    case.write(bc.SMOOTH, smooth)
    case.write(bc.SLIP, slip)


def power_up(case, configure):
    """Release the register and core resets, configure with the ADC domain held, then start the stream."""
    case.emit(bc.OP_RESET_REG, argument=10)
    case.emit(bc.OP_RESET_CORE, argument=4)
    case.read(0x8000, expected=model.top.TOP_ID)
    case.note()
    configure()
    case.note()
    case.emit(bc.OP_RESET_ADC, bc.FLAG_BASE, argument=8)
    case.now = 0


def finish(case, last_block, checks=()):
    """Wait for the last bank to leave, compare the records and read the end state."""
    case.after_pass(last_block + 1)
    expected = case.expected_records()
    case.emit(bc.OP_WAIT_RECORDS, argument=len(expected), mask=200)
    case.emit(bc.OP_CHECK_RECORDS)
    for address in checks:
        case.read(address)


def status_checks(partitions=range(4)):
    checks = [bc.STATUS, bc.OBS_DROPS, bc.RECORD_DROPS, bc.GAP_WORDS, bc.COLLISIONS, bc.DUMP_LOSSES,
              bc.EPOCHS, bc.DUMPS, bc.RECORDS, bc.OBS_STATE]
    for partition in partitions:
        checks += [cfg_address(partition, 0, 16), cfg_address(partition, 0, 17)]
    return checks


def stream_samples(blocks):
    """Stream length for the blocks, the block whose boundary releases the last bank, and a tail."""
    return FIRST_SAMPLE + BLOCK_SAMPLES * (blocks + 2) + 64


# cases

def small_case(name, channels_per_partition=4, blocks=7, adc_ns=4.0, seed=1, ready=bc.READY_RANDOM,
               segments=None):
    case = Case(name, adc_ns=adc_ns, ready=ready, seed=seed)
    sats = satellites()
    case.synthesize(sats, stream_samples(blocks))
    case.plan_adc(segments or [(FIRST_SAMPLE, None)])
    case.build_words(case.samples)
    case.watchdog_us = 400
    case.sats = sats
    case.plan = channel_plan(sats, 4 * channels_per_partition, seed=seed)
    return case


def spread_channels(case, placements, block, run=None):
    """Load channels over the windows from block on, each with the words for the block it starts in."""
    case.window(block)
    for partition, channel, entry in placements:
        if case.now + 10 * bc.ACCESS_NS * 1000 > case.window_end:
            case.close_window()
            block += 1
            case.window(block)
        load_channel(case, partition, channel, channel_words(case, entry, block, run))
    case.close_window()
    return block


def word_sample(word):
    return FIRST_SAMPLE + 8 * word


def read_queue(case, items, first_block, last_block):
    """Spread reads over the windows of the blocks, round the list as often as they fit."""
    position = 0
    for block in range(first_block, last_block + 1):
        case.window(block)
        while case.now + 2 * bc.ACCESS_NS * 1000 <= case.window_end:
            case.read(items[position % len(items)])
            position += 1
        case.close_window()
    assert position >= len(items), f"{case.name}: only {position} of {len(items)} reads fit"
    return position


def custom_words(code_type, band, position, code_rate, spacing, carr_phase, carr_rate, code_fraction=0,
                 carr_cycles=0, slew=0, nh_base=0, prn=1, nh_index=None, code_state=None):
    """cfg words of a channel that follows no satellite, with lane 0's prompt at a step position."""
    init = codes.code_init(code_type, prn) if code_type <= codes.L5Q else 0x4B5A3C1
    state, gen_count, nh, window = codes.channel_code_state(code_type, init, position, nh_base)
    return model.pack_state(carr_phase=carr_phase, carr_rate=carr_rate, code_phase=code_fraction,
                            code_rate=code_rate, carr_cycles=carr_cycles, slew=slew,
                            code_state=state if code_state is None else code_state,
                            nh_index=nh if nh_index is None else nh_index, code_init=init,
                            code_type=code_type, band=band, gen_count=gen_count, window=window,
                            spacing=spacing)


def case_epochs():
    """Epoch words at both block edges, two epochs in one block and strobes merged into one word."""
    case = small_case("epochs", seed=3)
    case.epoch(100)
    case.epoch(256 + 0)
    case.epoch(512 + 255)
    case.epoch(768 + 60)
    case.epoch(768 + 190)
    case.epoch(1024 + 128, extra_strobes=2)

    def configure():
        measurement_settings(case)
        for index, entry in enumerate(case.plan):
            load_channel(case, index % 4, 8 * (index // 4) + index % 3, channel_words(case, entry))
    power_up(case, configure)

    case.window(2)
    case.read(cfg_address(0, 0, 16))
    case.read(bc.STATUS)
    case.write(bc.STATUS, 0x2)
    case.close_window()
    case.window(4)
    for partition in range(4):
        case.read(cfg_address(partition, 0, 16))
    case.read(bc.STATUS)
    case.read(bc.COLLISIONS)
    case.read(bc.EPOCHS)
    case.write(cfg_address(1, 0, 16), 0x4)
    case.write(bc.STATUS, 0x4)
    case.read(cfg_address(1, 0, 16))
    case.read(cfg_address(2, 0, 16))
    case.read(bc.STATUS)
    case.close_window()
    finish(case, 6, status_checks())
    return case


def case_workload():
    """All 256 channels at the real clock periods, an epoch in every block and carrier rate updates
    written to each channel while it is active, which also time the turns of the measured pass."""
    case = Case("workload", ready=bc.READY_HIGH)
    sats = satellites()
    blocks = 4
    measured = 2
    case.synthesize(sats, stream_samples(blocks))
    case.plan_adc([(FIRST_SAMPLE, None)])
    case.build_words(case.samples)
    case.watchdog_us = 600

    plan = channel_plan(sats, 256)
    for block in range(blocks):
        case.epoch(256 * block + 100)

    def configure():
        measurement_settings(case)
        for index, entry in enumerate(plan):
            load_channel(case, index // 64, index % 64, channel_words(case, entry))
    power_up(case, configure)

    case.window(measured)
    case.read(cfg_address(0, 0, 17))
    case.close_window()

    case.advance(256 * (measured + 1))
    case.emit(bc.OP_FIGURE_START)
    for channel in range(64):
        partition = channel % 4
        address = cfg_address(partition, channel, 1)
        rate = case.tracker.read(address)
        case.at_ps(case.turn_start_ps(measured, partition, channel) + 60 * 1000)
        case.write(address, rate + (channel % 7 - 3) * 1000, flags=bc.FLAG_MARKER, argument=channel)
    case.emit(bc.OP_FIGURE_STOP, argument=64)
    case.note()

    # an enable write restarts its own channel and disables another, and must leave the
    # enables and fresh flags of every other channel alone
    case.window(measured + 1)
    for partition in range(4):
        case.write(cfg_address(partition, 17 + 11 * partition, 8), 1)
        case.write(cfg_address(partition, 40 + partition, 8), 0)
    for partition in range(4):
        for channel in (0, 17 + 11 * partition, 40 + partition, 63):
            case.read(cfg_address(partition, channel, 8))
    case.close_window()

    finish(case, blocks - 1, status_checks())
    return case


def case_cfg_active():
    """Register map, and configuration writes to the active channel, to channels already visited
    and to channels still ahead in the pass, each with the read that follows."""
    case = small_case("cfg_active", seed=5)
    for block in range(6):
        case.epoch(256 * block + 128)

    def configure():
        top = case.tracker
        case.read(0x8001)
        for address in (bc.LOCK_UPPER, bc.LOCK_LOWER, bc.LOCK_COUNT, bc.SMOOTH, bc.SLIP, bc.STATUS):
            case.read(address)
        # the last measurement entry has never been dumped, so its sums are unknown
        for address in (0x8002, 0x80FF, 0x4800, 0x47FC, 0x5000, 0x9000, 0xC123, 0xFFFF):
            case.write(address, 0xFFFFFFFF)
            case.read(address, mask=0x00FFFFFF if address == 0x47FC else 0xFFFFFFFF)
        for address in (bc.LOCK_COUNT, bc.SMOOTH, bc.SLIP, bc.LOCK_UPPER):
            case.write(address, 0xFFFFFFFF)
            case.read(address)
        for partition in range(4):
            case.read(cfg_address(partition, 0, 18))
            case.read(cfg_address(partition, 63, 20))
            case.write(cfg_address(partition, 5, 63), 0x12345678)
            case.read(cfg_address(partition, 5, 63))
        case.write(cfg_address(3, 63, 3), 0xFFFFFFFF)
        case.read(cfg_address(3, 63, 3))
        measurement_settings(case)
        for index, entry in enumerate(case.plan):
            load_channel(case, index % 4, 3 * (index // 4), channel_words(case, entry))
        assert top is case.tracker
    power_up(case, configure)

    # held writes in the pass over block 2: a live field and a rate, each read back at once
    case.advance(256 * 3)
    phase = case.tracker.read(cfg_address(0, 3, 0))
    case.held_write(2, 0, 3, 0, (phase + 0x08000000) & 0xFFFFFFFF)
    case.read(cfg_address(0, 3, 0))
    rate = case.tracker.read(cfg_address(2, 9, 1))
    case.held_write(2, 2, 9, 1, rate - 2500)
    case.read(cfg_address(2, 9, 1))

    # a channel already visited, then one still ahead of the pass
    case.advance(256 * 4 - 1)
    partition = 1
    case.at_ps(case.turn_start_ps(3, partition, 6) + 60 * 1000, strict=True)
    rate = case.tracker.read(cfg_address(partition, 0, 1))
    case.write(cfg_address(partition, 0, 1), rate + 1700, word=256 * 4)
    rate = case.tracker.read(cfg_address(partition, 9, 1))
    case.write(cfg_address(partition, 9, 1), rate - 1700)

    case.window(4)
    for partition, channel in ((0, 3), (2, 9), (1, 0), (1, 9)):
        for register in range(8):
            case.read(cfg_address(partition, channel, register))
        case.read(cfg_address(partition, channel, 8))
    case.close_window()

    # an enable write that lands between the load and the dump of the active channel restarts it
    # from its next turn
    case.advance(256 * 5)
    for partition in range(4):
        case.at_ps(case.turn_start_ps(4, partition, 3 * partition) + 30 * 1000, strict=True)
        case.write(cfg_address(partition, 3 * partition, 8), 1)
    case.window(5)
    for partition in range(4):
        case.read(cfg_address(partition, 3 * partition, 8))
    case.close_window()
    finish(case, 5, status_checks())
    return case


def case_rst_adc():
    """rst_adc_n alone just after a block boundary, with records leaving and the last pass running.
    Checks: no extra word (WORDS while held), the gap bit, restart of every record at the next epoch,
    and the first sample after the release as sample 0 of a new word."""
    hold_at = word_sample(768) + 3
    hold_cycles = 200
    case = small_case("rst_adc", seed=7, segments=[(FIRST_SAMPLE, hold_at + 1),
                                                   (hold_at + hold_cycles + RESTART_SAMPLE, None)])
    for block in range(7):
        case.epoch(256 * block + 128)
    case.ready(case.take_ps(767) - 3000 * 1000, 3)

    def configure():
        measurement_settings(case)
        for index, entry in enumerate(case.plan):
            load_channel(case, index % 4, 2 * (index // 4) + 1, channel_words(case, entry))
    power_up(case, configure)

    case.window(1)
    case.read(bc.GAP_WORDS)
    case.write(bc.STATUS, 0x2)
    case.read(bc.STATUS)
    case.close_window()

    case.advance(768)
    case.at_ps(case.edge_ps(hold_at) - case.adc_ps // 2, strict=True)
    case.emit(bc.OP_ADC_HOLD)
    case.note()
    case.read(bc.WORDS)
    case.read(bc.GAP_WORDS)
    case.read(bc.STATUS)
    case.read(bc.EPOCHS)
    case.at_ps(case.edge_ps(hold_at + hold_cycles) - case.adc_ps // 2, strict=True)
    case.emit(bc.OP_ADC_RELEASE)
    case.note()
    case.ready(case.take_ps(1023), bc.READY_RANDOM)

    case.window(4)
    case.read(bc.GAP_WORDS)
    case.read(bc.STATUS)
    case.read(bc.EPOCHS)
    case.read(bc.WORDS, mask=0xFFFFFF00)
    case.close_window()
    finish(case, 6, status_checks())
    return case


def case_rst_reg():
    """rst_reg_n alone while a write is held on the active channel, with an access in the first
    clk_reg cycle after the release: a read of the held word, then a write to the same channel."""
    case = small_case("rst_reg", seed=9)
    for block in range(7):
        case.epoch(256 * block + 128)

    def configure():
        measurement_settings(case)
        for index, entry in enumerate(case.plan):
            load_channel(case, index % 4, index // 4, channel_words(case, entry))
    power_up(case, configure)

    case.window(1)
    case.read(bc.EPOCHS)
    case.close_window()

    # W1 held on channel 2 of partition 0 in the pass over block 2, read in place of W2
    case.advance(256 * 3)
    address = cfg_address(0, 2, 1)
    held = (case.tracker.read(address) + 2000) & 0xFFFFFFFF
    case.held_write(2, 0, 2, 1, held, start=True)
    case.delay_ns(70)
    case.emit(bc.OP_RESET_REG, argument=8)
    case.read(address, expected=held)
    case.note()

    # W1 held on channel 3 of partition 1 in the pass over block 4, then W2 writes the same channel
    case.window(4)
    case.read(bc.EPOCHS)
    case.close_window()
    case.advance(256 * 5)
    rate_address = cfg_address(1, 3, 1)
    phase_address = cfg_address(1, 3, 0)
    case.held_write(4, 1, 3, 1, (case.tracker.read(rate_address) - 3000) & 0xFFFFFFFF, start=True)
    case.delay_ns(70)
    case.emit(bc.OP_RESET_REG, argument=8)
    case.write(phase_address, 0x40000000)
    case.note()

    # a reset with nothing in flight, and a read at once
    case.window(5)
    case.emit(bc.OP_RESET_REG, argument=8)
    case.read(0x8000)
    case.read(rate_address)
    case.read(phase_address)
    case.read(address)
    case.close_window()
    finish(case, 6, status_checks())
    return case


def case_rst_core():
    """rst_n alone twice in mid-traffic: once with a write held across it and a record offered but
    not taken, once with an access raised in the first clk_reg cycle after it."""
    first_reset = (word_sample(768 + 16) + 3, 3)
    second_reset_word = 3 * 256 + 40
    case = Case("rst_core", adc_ns=6.0, seed=11)
    sats = satellites()
    case.synthesize(sats, FIRST_SAMPLE + 2048 * 15)
    case.plan_adc([(FIRST_SAMPLE, None)])
    case.plan_core_resets([first_reset])
    runs = case.build_words(case.samples)
    second_start = runs[1][second_reset_word][0] + 3
    case.plan_core_resets([first_reset, (second_start, 3)])
    case.build_words(case.samples)
    case.watchdog_us = 500
    plan = channel_plan(sats, 12, seed=11)
    placements = [(index % 4, 4 * (index // 4) + 1, entry) for index, entry in enumerate(plan)]

    for block in range(3):
        case.epoch(256 * block + 128)
    case.ready(case.take_ps(767) - 3000 * 1000, bc.READY_LOW)
    case.tracker.obs_hold = {3}

    def configure():
        measurement_settings(case)
        for partition, channel, entry in placements:
            load_channel(case, partition, channel, channel_words(case, entry))
    power_up(case, configure)

    case.window(2)
    case.read(bc.SMOOTH)
    case.close_window()

    # first reset, with a write to SMOOTH held across it
    case.advance(768 + 16)
    fall = case.edge_ps(first_reset[0]) - case.adc_ps // 2
    case.at_ps(fall - 3 * case.adc_ps, strict=True)
    case.write_start(bc.SMOOTH, 5)
    case.emit(bc.OP_AT, bc.FLAG_STRICT, first_reset[0])
    case.emit(bc.OP_RESET_CORE, argument=first_reset[1])
    case.new_core_run()
    case.ready(case.take_ps(0) + 2000 * 1000, bc.READY_RANDOM)
    case.finish_request()
    case.model_write(bc.SMOOTH, 5)
    case.read(bc.SMOOTH)
    case.read(bc.EPOCHS)
    case.read(bc.STATUS)
    case.read(cfg_address(0, 1, 8))
    case.read(cfg_address(0, 0, 17))
    for block in range(1, 3):
        case.epoch(256 * block + 128)
    case.write(bc.LOCK_COUNT, 1)
    spread_channels(case, placements[:6], 0, run=1)

    # second reset, with a read and a write in the first clk_reg cycle after it
    case.advance(second_reset_word)
    case.at_ps(case.edge_ps(second_start) - case.adc_ps // 2, strict=True)
    case.emit(bc.OP_RESET_CORE, argument=3)
    case.new_core_run()
    case.read(cfg_address(2, 0, 18))
    case.write(bc.LOCK_COUNT, 2)
    case.read(bc.LOCK_COUNT)
    case.read(bc.SMOOTH)
    case.read(bc.EPOCHS)
    case.read(cfg_address(1, 1, 8))
    for block in range(2, 5):
        case.epoch(256 * block + 128)
    spread_channels(case, placements[6:], 1, run=2)
    finish(case, 4, status_checks())
    return case


def case_rst_core_short():
    """rst_n for exactly 8 clk cycles under an acknowledged read of ID that the host still holds, at 20
    phases over a clk_reg period. reg_ack must be low from the fifth clk_reg edge after the fall until
    the host drops the request, and the accesses after it see the reset state."""
    case = Case("rst_core_short", seed=12)
    case.synthesize(satellites(), FIRST_SAMPLE + 8 * 512)
    case.plan_adc([(FIRST_SAMPLE, None)])
    case.build_words(case.samples)
    case.watchdog_us = 100
    case.partition_files = False

    power_up(case, lambda: None)
    phases = 20
    for phase in range(phases):
        case.write(bc.LOCK_UPPER, 0x123 | (phase << 12))
        case.read_hold(0x8000)
        case.core_reset_clk(8, phase * case.reg_ps // phases)
        case.release(10)
        case.read(0x8000)
        case.read(bc.LOCK_UPPER)
    case.note()
    case.emit(bc.OP_CHECK_RECORDS)
    return case


def case_reassign():
    """A channel moved to another satellite in mid-epoch with and without the enable write, a channel
    disabled and enabled again, all on SRAMs that nothing has written (run with random start)."""
    case = small_case("reassign", seed=13, blocks=8)
    for block in range(0, 8, 2):
        case.epoch(256 * block + 128)

    def configure():
        measurement_settings(case)
        for index, entry in enumerate(case.plan):
            load_channel(case, index % 4, 5 * (index // 4) + 2, channel_words(case, entry))
    power_up(case, configure)

    items = trackables(case.sats)
    case.window(1)
    load_channel(case, 0, 2, channel_words(case, (items[8][0], items[8][1], 12, 0.0, 0.0), 1))
    for register, value in enumerate(channel_words(case, (items[2][0], items[2][1], 14, 0.1, 0.0), 1)):
        case.write(cfg_address(1, 7, register), value)
    case.write(cfg_address(3, 12, 8), 0)
    case.read(cfg_address(0, 2, 8))
    case.read(cfg_address(1, 7, 8))

    # same band with another code type, and the same code on the reserved band, both without the
    # enable write, so only the measurement unit sees the change
    for register, value in enumerate(channel_words(case, (items[7][0], items[7][1], 15, 0.0, 0.0), 1)):
        case.write(cfg_address(1, 17, register), value)
    word6 = case.tracker.read(cfg_address(0, 12, 6))
    case.write(cfg_address(0, 12, 6), word6 | (3 << 30))
    case.close_window()

    case.window(3)
    load_channel(case, 2, 40, channel_words(case, (items[5][0], items[5][1], 10, 0.0, 20.0), 3))
    case.read(cfg_address(3, 12, 8))
    case.close_window()

    case.window(5)
    for register, value in enumerate(channel_words(case, (items[0][0], items[0][1], 9, -0.1, 0.0), 5)):
        case.write(cfg_address(3, 12, register), value)
    case.write(cfg_address(3, 12, 8), 1)
    case.close_window()
    finish(case, 7, status_checks())
    return case


def meas_order_case(order):
    """Build the measurement-order case for one arrival order: 1 writes before the dumps, 2 after."""
    case = small_case("meas_order", channels_per_partition=6, blocks=6, adc_ns=6.0, seed=15)
    channels = 24
    plan = channel_plan(case.sats, channels, seed=15)
    for block in range(6):
        case.epoch(256 * block + 128)

    def configure():
        measurement_settings(case)
        for channel, entry in enumerate(plan):
            load_channel(case, 0, channel, channel_words(case, entry))
    power_up(case, configure)

    case.window(2)
    case.read(bc.DUMPS)
    case.close_window()

    # sweep the write across each channel's dump in the pass over block 2
    word = 256 * 2 + 255 if order == 1 else 256 * 3
    dump_cycles = 8 + 128 + 6 + 12
    for channel in range(channels):
        value = 6 | (9 << 16) | (1 << 20) | ((channel & 1) << 22)
        target = case.turn_start_ps(2, 0, channel) + dump_cycles * case.clk_ps - 55 * 1000
        case.at_exact_ps(int(target + round((channel - channels / 2) * 3.5 * 1000)))
        case.write(entry_address(0, channel, 4), value, word=word)

    case.window(3)
    for channel in range(channels):
        case.read_alt(entry_address(0, channel, 4), channel + 1)
    case.close_window()

    # writes to idle entries while each dump is a few stages down the pipeline, where the write
    # must wait for the memory port, each read back after its pass
    for block in (3, 4):
        case.advance(256 * (block + 1))
        for channel in range(channels):
            value = 0x5A000000 | (block << 16) | (channel << 8) | channel
            target = case.turn_start_ps(block, 0, channel) + (dump_cycles + 8) * case.clk_ps - 55 * 1000
            shift = (channel - channels / 2 + (block - 3) / 2) * 0.85
            case.at_exact_ps(int(target + round(shift * 1000)))
            case.write(entry_address(1 + block % 2, channel, 3), value)
        case.window(block + 1)
        for channel in range(channels):
            case.read(entry_address(1 + block % 2, channel, 3), mask=0x7FF)
        case.close_window()
    finish(case, 5, status_checks([0]))
    return case


def case_meas_order():
    """A register write to a channel's measurement entry swept across its dump, both orders."""
    first = meas_order_case(1)
    second = meas_order_case(2)
    assert len(first.script) == len(second.script)
    for index, (line_first, line_second) in enumerate(zip(first.script, second.script)):
        if line_first[0] == bc.OP_ALT_VALUE:
            first.script[index] = line_second
        elif line_first[0] != bc.OP_READ_ALT:
            assert line_first == line_second, f"the two orders differ at script line {index}"
    groups = {channel: channel + 1 for channel in range(24)}
    first.merged = bc.merge_alternatives(first.expected_records(), second.expected_records(), groups)
    return first


def case_l5_mid():
    """L5 channels whose 1 ms code period ends in the middle of an integration, where both secondary
    codes change sign, so the prompt stays whole only if NH10 and NH20 are wiped off."""
    case = small_case("l5_mid", adc_ns=2.0, seed=17)
    scale = 10.23e6 / 81.84e6
    wrap_sample = case.block_sample(4)
    code_phase = 6 * 10230 - scale * (1 + 500.0 / 1176.45e6) * wrap_sample
    crossing = model.Satellite(band=L5, prn=1, code_phase=code_phase, doppler=500.0, carrier_phase=0.2, cn0=72.0)
    steady = model.Satellite(band=L5, prn=2, code_phase=2500.5, doppler=-800.0, carrier_phase=0.7, cn0=72.0)
    others = [sat for sat in satellites() if sat.band != L5]
    case.synthesize([crossing, steady] + others, case.samples)
    case.sats = [crossing, steady] + others
    placements = [(0, 0, (crossing, codes.L5I, 12, 0.0, 0.0)), (0, 1, (crossing, codes.L5Q, 12, 0.0, 0.0)),
                  (1, 0, (crossing, codes.L5I, 16, 0.0, 0.0)), (1, 1, (crossing, codes.L5Q, 16, 0.0, 0.0)),
                  (2, 0, (steady, codes.L5I, 12, 0.0, 0.0)), (2, 1, (steady, codes.L5Q, 12, 0.0, 0.0)),
                  (3, 0, (others[0], codes.CA, 16, 0.0, 0.0)), (3, 1, (others[2], codes.L2CL, 16, 0.0, 0.0))]
    for block in range(6):
        case.epoch(256 * block + 128)

    def configure():
        measurement_settings(case)
        for partition, channel, entry in placements:
            load_channel(case, partition, channel, channel_words(case, entry))
    power_up(case, configure)
    finish(case, 5, status_checks())

    prompts = {}
    for _, bank in case.tracker.result.records:
        for record in bank:
            value = record["prompt"] - (1 << 16) if record["prompt"] >> 15 else record["prompt"]
            prompts.setdefault((record["partition"], record["channel"]), []).append(abs(value))
    for partition in (0, 1):
        for channel in (0, 1):
            series = prompts[(partition, channel)]
            crossing_epoch = series[4]
            others_full = [value for index, value in enumerate(series) if index in (2, 3, 5)]
            assert crossing_epoch >= 0.8 * min(others_full), f"L5 prompt lost at the code period end: {series}"
    return case


def case_obs_stall():
    """obs_ready low over four blocks: two epochs are kept in the banks, the later ones are dropped and
    counted, and the kept ones leave in epoch order once obs_ready rises."""
    case = small_case("obs_stall", seed=19, blocks=8)
    for block in range(8):
        case.epoch(256 * block + 128)

    def configure():
        measurement_settings(case)
        for index, entry in enumerate(case.plan):
            load_channel(case, index % 4, 16 * (index % 4) + index // 4, channel_words(case, entry))
    power_up(case, configure)

    case.hold_output(2, 5)
    case.window(4)
    for address in (bc.OBS_STATE, bc.OBS_DROPS, bc.RECORD_DROPS, bc.STATUS, bc.RECORDS):
        case.read(address)
    case.close_window()
    case.window(6)
    for address in (bc.OBS_STATE, bc.OBS_DROPS, bc.RECORD_DROPS, bc.STATUS, bc.RECORDS):
        case.read(address)
    case.write(bc.STATUS, 0x1)
    case.read(bc.STATUS)
    case.close_window()
    finish(case, 7, status_checks())
    return case


def two_chip_start(code_type, fraction, rate, first, targets, cycles):
    """First prompt step from first on at which the generator starts a two-chip cycle at every
    target step index within the cycles."""
    period = codes.PERIOD[code_type]
    carried = (fraction + np.arange(cycles + 1, dtype=np.int64) * (rate << 3)) >> 32
    carry = np.diff(carried)
    for position in range(first, first + 400):
        counts = (position + 4 + carried[:-1]) % period
        if all(np.any((counts == target) & (carry == 2)) for target in targets):
            return position
    raise AssertionError(f"no start for code type {code_type} that reaches {targets}")


def case_codes():
    """Generators and NCOs at the edges of their ranges in every partition: two-chip cycles that
    end a code period or the L5 XA short cycle on either chip, secondary code wraps, slew over
    two-chip carries, out-of-range nh_index, reserved code types and band 3, and carrier rates
    near the limit. The generator words and the measurement entries are read back while the edges
    are crossed, and the NCO words once all have been."""
    case = small_case("codes", channels_per_partition=2, blocks=10, adc_ns=6.0, seed=21)
    for block in range(10):
        case.epoch(256 * block + 120 + 9 * block)
    cycles = 256 * 5

    fast_ca = 0x2F000000
    fast_l2 = 0x30000000
    fast_l5 = 0x3CCCCCCD
    carriers = [(0x13579BDF, -(1 << 29) + 0x1234), (0xF0000000, (1 << 29) - 0x777),
                (0x1FFFFF00, -1234567), (0x7FFFFFF0, 0x10000001)]
    l5_carriers = [(0x2468ACE0, (1 << 29) - 1), (0x00000000, 1 - (1 << 29)), (0xDEADBEEF, 0x0ABCDEF1),
                   (0x55555555, -1)]
    out_of_range = {(2, 42): 12, (3, 45): 25}
    special = []
    for partition in range(4):
        carr_phase, carr_rate = carriers[partition]
        words = {}

        # period ends on the first and on the second chip of a two-chip cycle
        for offset, channel in enumerate((5, 6)):
            fraction = 0x9E3779B9 * (partition + 2 * offset + 1) & 0xFFFFFFFF
            rate = fast_ca + 0x1357 * partition
            position = two_chip_start(codes.CA, fraction, rate, 1023 - 40 - 7 * partition, (1022 - offset,),
                                      cycles)
            words[channel] = custom_words(codes.CA, L1, position, rate, 27 - partition, carr_phase, carr_rate,
                                          code_fraction=fraction, carr_cycles=0x3FFFF0 + partition,
                                          prn=1 + offset)

        # the XA short cycle and the period end, each on either chip
        l5_targets = ((8188, 10229), (8189, 10228), (8188, 10228), (8189, 10229))
        for index, channel in enumerate((42, 43, 44, 45)):
            code_type = codes.L5I if index < 2 else codes.L5Q
            fraction = 0x7F4A7C15 * (partition + 4 * index + 1) & 0xFFFFFFFF
            rate = fast_l5 - 0x2468 * partition - 0x777 * index
            position = two_chip_start(code_type, fraction, rate, 8190 - 90 - 5 * partition - 3 * index,
                                      l5_targets[index], cycles)
            nh_base = codes.nh_length(code_type) - 1
            words[channel] = custom_words(code_type, L5, position, rate, 20 - index % 2, *l5_carriers[partition],
                                          code_fraction=fraction, nh_base=nh_base, prn=1 + (partition + index) % 4,
                                          nh_index=out_of_range.get((partition, channel)))

        for index, channel in enumerate((50, 51, 52, 53)):
            code_type = codes.L2CM if index < 2 else codes.L2CL
            period = codes.PERIOD[code_type]
            fraction = 0xC2B2AE35 * (partition + 4 * index + 1) & 0xFFFFFFFF
            rate = fast_l2 + 0x100 * partition + 0x333 * index
            position = two_chip_start(code_type, fraction, rate, period - 220 - 3 * partition,
                                      (period - 1 - index % 2,), cycles)
            words[channel] = custom_words(code_type, L2, position, rate, 26, carr_phase ^ 0x5A5A5A5A, -carr_rate,
                                          code_fraction=fraction, prn=1 + (partition + index) % 4)

        # slew over two-chip carries (longer than a turn on partition 1), reserved code types
        slew_channels = [
            custom_words(codes.CA, L1, 500, fast_ca, 24, 0x01000000, 0x00200000, slew=200, prn=3),
            custom_words(codes.L5Q, L5, 10230 - 300, fast_l5, 18, 0x80000000, -0x00300000, slew=700, nh_base=19),
            custom_words(codes.L2CM, L2, 7001, fast_l2, 22, 0x40000000, 0x1FFFFFFF, slew=150, prn=2),
            custom_words(codes.L2CL, L2, 90001, fast_l2 + 0x10000, 21, 0x30000000, -0x0FFFFFFF, slew=333, prn=3),
        ]
        reserved_channels = [
            custom_words(5, 3, 1000, fast_ca, 16, 0x20000000, -0x1FFFFFFF, code_state=0x5A5A5A5, nh_index=7),
            custom_words(6, 3, 17, fast_ca, 12, 0x60000000, 0x1FFFFFFF, slew=30, code_state=0x2C3C4C5),
            custom_words(7, 0, 1022, fast_l2, 14, 0x0, 0x12345678, code_state=0x7FFFFFF, nh_index=31),
            custom_words(codes.L5I, L5, 5000, fast_l5, 19, 0x0ABCDEF0, -0x05555555, slew=333, nh_base=4),
        ]
        words[63] = slew_channels[partition]
        words[62] = reserved_channels[partition]

        # code types on the bands of other codes, for the measurement unit's period tables
        crossed = [((L2, codes.CA), (L5, codes.L2CM)), ((L5, codes.L2CL), (L1, codes.L2CM)),
                   ((3, codes.L2CM), (L1, codes.L2CL)), ((3, codes.L2CL), (L2, codes.L5I))]
        for channel, (band, code_type) in zip((60, 61), crossed[partition]):
            rate = fast_l5 if code_type >= codes.L5I else fast_l2
            words[channel] = custom_words(code_type, band, 1000 + 77 * channel, rate, 12, 0x0F0F0F0F * partition,
                                          0x01234567 - 0x00ABCDEF * partition)
        special.append(words)

    def configure():
        measurement_settings(case, lock_count=2)
        for index, entry in enumerate(case.plan):
            partition = index % 4
            load_channel(case, partition, 21 * (index // 4), channel_words(case, entry))
        for partition, words in enumerate(special):
            for channel, values in words.items():
                load_channel(case, partition, channel, values)
    power_up(case, configure)

    early = []
    late = []
    for partition, words in enumerate(special):
        for channel in words:
            early += [cfg_address(partition, channel, register) for register in (5, 7)]
            late += [cfg_address(partition, channel, register) for register in (0, 2, 4)]
        late += [cfg_address(partition, 44, register) for register in (1, 3, 6)]
        for channel in (0, 5, 21):
            early += [entry_address(partition, channel, word) for word in range(5)]
    read_queue(case, early, 1, 5)

    # saturated lock and smoothing counts, written into one entry of each partition
    case.window(6)
    for partition in range(4):
        case.write(entry_address(partition, 21, 4), 0xFFFF | (15 << 16) | (1 << 21))
    case.close_window()
    read_queue(case, late, 6, 9)
    finish(case, 9, status_checks())
    return case


def read_rule(case, address, value, mask=0xFFFFFFFF):
    """A read whose value a rule of the interface fixes, which the model must give as well."""
    model_value = case.tracker.read(address)
    assert model_value & mask == value & mask, \
        f"{case.name}: model reads {model_value:#x} at {address:#x}, the rule gives {value:#x}"
    case.read(address, mask=mask, expected=value)


def produced_records(case, partition, channel):
    """Every record the model made for a channel, delivered or dropped, as (epoch word, record, kept)."""
    return [(word, record, kept) for word, record, kept in case.tracker.result.produced
            if (record["partition"], record["channel"]) == (partition, channel)]


def delivered_epochs(case):
    return {word: records for word, records in case.tracker.result.records}


def block_samples(case, block, band):
    """Decoded (I, Q) samples of one band over a block of the first core run."""
    values = []
    for index in range(bc.WORDS_PER_BLOCK * block, bc.WORDS_PER_BLOCK * (block + 1)):
        start = case.word(index, 0)[0]
        row = case.packed[start // 8] if start % 8 == 0 else case.word_value(start)
        values.append(int(row[band]))
    return model.partition.decode_samples(np.array(values, dtype=np.uint32))


def case_drop_slip():
    """A locked C/A channel slips at an epoch whose records are all dropped, by half a chip written
    into its code NCO alone. Its next delivered record must still show loss of lock."""
    case = small_case("drop_slip", seed=23)
    slipping = (1, 5)
    placements = [(index % 4, 16 * (index % 4) + index // 4, entry) for index, entry in enumerate(case.plan)]
    placements.append((*slipping, (case.sats[0], codes.CA, 12, 0.0, 0.0)))
    for block in range(7):
        case.epoch(256 * block + 128)
    slip_block = 2
    slip_word = 256 * slip_block + 128

    def configure():
        measurement_settings(case)
        for partition, channel, entry in placements:
            load_channel(case, partition, channel, channel_words(case, entry))
    power_up(case, configure)
    case.hold_output(slip_block, slip_block + 1)

    # half a chip on the code phase, carrier untouched, between the epochs of blocks 1 and 2
    case.window(slip_block)
    address = cfg_address(*slipping, 2)
    case.write(address, case.tracker.read(address) ^ 0x80000000)
    case.close_window()

    case.window(slip_block + 2)
    read_rule(case, bc.OBS_DROPS, 2)
    read_rule(case, bc.RECORD_DROPS, 2 * len(placements))
    case.read(bc.STATUS)
    case.close_window()
    finish(case, 6, status_checks())

    produced = produced_records(case, *slipping)
    index = [word for word, _, _ in produced].index(slip_word)
    _, before, kept = produced[index - 1]
    assert kept and before["locked"] and not before["slip"], f"channel not locked and delivered before: {before}"
    _, at_slip, kept = produced[index]
    assert at_slip["slip"] and at_slip["locked"] and not kept, f"no slip in a dropped record: {at_slip}"
    word, first, _ = next(item for item in produced[index + 1:] if item[2])
    assert first["locked"] and first["lli"] == 1, f"record of word {word} after the dropped slip: {first}"
    return case


def case_reuse():
    """A channel that tracked one satellite is disabled, loaded for another PRN and enabled again
    four blocks before the next epoch. Its first dump must hold every word from its first turn on."""
    case = small_case("reuse", seed=25, blocks=8)
    sats = satellites()
    sats[1].cn0 = 76.0
    case.synthesize(sats, case.samples)
    case.sats = sats
    reused = (0, 6)
    old_entry = (sats[0], codes.CA, 12, 0.0, 0.0)
    new_entry = (sats[1], codes.CA, 14, 0.0, 0.0)
    placements = [(index % 4, 8 + index // 4, entry) for index, entry in enumerate(case.plan)]
    placements.append((*reused, old_entry))
    enable_block = 2
    epoch_block = 6
    for block in (0, 1, epoch_block, epoch_block + 1):
        case.epoch(256 * block + 128)

    def configure():
        measurement_settings(case)
        for partition, channel, entry in placements:
            load_channel(case, partition, channel, channel_words(case, entry))
    power_up(case, configure)

    case.window(enable_block)
    case.write(cfg_address(*reused, 8), 0)
    new_words = channel_words(case, new_entry, enable_block)
    load_channel(case, *reused, new_words)
    read_rule(case, cfg_address(*reused, 8), 0x7)
    case.close_window()

    case.window(epoch_block)
    read_rule(case, cfg_address(*reused, 8), 0x3)
    case.close_window()
    finish(case, epoch_block + 1, status_checks())

    # the same words correlated block by block from zero, then summed
    state = model.partition.ChannelState(list(new_words))
    sums = np.zeros(10, dtype=np.int64)
    for block in range(enable_block, epoch_block + 1):
        position = 128 if block == epoch_block else None
        words, accumulators, _, dump = model.run_turn(state, [0] * 10, 0, True, True,
                                                      block_samples(case, block, L1), position)
        sums += np.array(accumulators if dump is None else dump["accumulators"], dtype=np.int64)
        state = model.partition.ChannelState(words)
    expected = [model.partition.to_signed(int(value), 24) for value in sums]

    dump = next(dump for block, dump in case.tracker.result.dumps
                if (dump.partition, dump.channel) == reused and block >= enable_block)
    assert dump.first_dump == 1 and dump.epoch_count == 0, f"first dump after the enable: {dump}"
    assert dump.accumulators == expected, f"dump {dump.accumulators} against the summed blocks {expected}"
    assert abs(dump.accumulators[4]) > bc.WORDS_PER_BLOCK * 8 * 9, f"prompt {dump.accumulators[4]} fits one block"
    record = next(record for word, record, _ in produced_records(case, *reused) if word == 256 * epoch_block + 128)
    assert record["restart"] == 1 and record["lli"] == 1, f"record of the first dump: {record}"
    return case


EPOCH_POSITIONS = (128, 128, 129, 129, 128, 127, 127, 128)


def case_epoch_spacing():
    """Steadily tracked channels with epochs 256, 257, 255 words apart. Neither smoothing nor the slip
    check may take the odd word for a code step."""
    case = small_case("epoch_spacing", seed=27)
    items = trackables(case.sats)
    placements = [(index % 4, 3 + 2 * (index // 4), (sat, code_type, 12, 0.0, 0.0))
                  for index, (sat, code_type) in enumerate(items)]
    epoch_words = [256 * block + position for block, position in enumerate(EPOCH_POSITIONS[:7])]
    spacings = {later - earlier for earlier, later in zip(epoch_words, epoch_words[1:])}
    assert spacings == {255, 256, 257}
    for word in epoch_words:
        case.epoch(word)

    # a slip threshold under one word of code on every band, so that a one-word step would trip it
    def configure():
        measurement_settings(case, slip=40)
        for partition, channel, entry in placements:
            load_channel(case, partition, channel, channel_words(case, entry))
    power_up(case, configure)
    finish(case, 6, status_checks())

    for partition, channel, (sat, code_type, _, _, _) in placements:
        produced = produced_records(case, partition, channel)
        assert [word for word, _, _ in produced] == epoch_words, f"channel {partition}.{channel} missed an epoch"
        assert all(kept for _, _, kept in produced)
        locked = [index for index, (_, record, _) in enumerate(produced) if record["locked"]]
        assert locked and locked[0] <= 2, f"channel {partition}.{channel} never locked"
        for word, record, _ in produced[locked[0]:]:
            assert record["locked"] and not record["slip"] and not record["restart"], \
                f"channel {partition}.{channel} at word {word}: {record}"

        # code minus its nominal advance follows the carrier within a quarter of a word
        band = sat.band
        step = model.measure.CYCLES_PER_WORD[band]
        period = model.measure.period_cycles(code_type, band)
        for (word_a, first, _), (word_b, second, _) in zip(produced, produced[1:]):
            carrier = model.partition.to_signed(second["carrier"] - first["carrier"], 32) / 1024
            residual = (second["code"] - first["code"]) / 256 - step * (word_b - word_a) - carrier
            residual = (residual + period / 2) % period - period / 2
            assert abs(residual) < step / 4, \
                f"channel {partition}.{channel}: code step of {residual:.1f} cycles at word {word_b}"
    return case


def case_empty_epochs():
    """Two epochs with no channel enabled, then channels enabled and normal epochs. The empty banks
    must be freed, so nothing is dropped."""
    case = small_case("empty_epochs", seed=29)
    placements = [(index % 4, 2 + index // 4, entry) for index, entry in enumerate(case.plan)]
    first_block = 2
    for block in range(5):
        case.epoch(256 * block + 128)

    # words loaded disabled, so that only the enables go in the window
    def configure():
        measurement_settings(case)
        for partition, channel, entry in placements:
            load_channel(case, partition, channel, channel_words(case, entry, first_block), enable=False)
    power_up(case, configure)

    case.window(first_block)
    read_rule(case, bc.EPOCHS, 2)
    for partition, channel, _ in placements:
        case.write(cfg_address(partition, channel, 8), 1)
    case.close_window()
    finish(case, 4)
    for address in (bc.OBS_DROPS, bc.RECORD_DROPS, bc.OBS_STATE):
        read_rule(case, address, 0)
    read_rule(case, bc.STATUS, 0, mask=0x1)
    read_rule(case, bc.RECORDS, 3 * len(placements))
    read_rule(case, bc.EPOCHS, 5)

    delivered = delivered_epochs(case)
    assert [len(delivered[256 * block + 128]) for block in range(5)] == [0, 0] + [len(placements)] * 3
    assert all(kept for _, _, kept in case.tracker.result.produced)
    return case


def case_strobe_adc_reset():
    """An epoch strobe while rst_adc_n is asserted, with the words resuming a few microseconds before
    the next strobe in the same block. The strobe in the reset marks no word, so there is no collision,
    and the next epoch's records all restart."""
    hold_at = word_sample(512 + 40) + 3
    hold_cycles = 1600
    segments = [(FIRST_SAMPLE, hold_at + 1), (hold_at + hold_cycles + RESTART_SAMPLE, None)]
    case = small_case("strobe_adc_reset", seed=31, blocks=8, segments=segments)
    placements = [(index % 4, 4 + 3 * (index // 4), entry) for index, entry in enumerate(case.plan)]
    for block in range(7):
        case.epoch(256 * block + 128)
    strobe_at = hold_at + hold_cycles // 2
    case.strobe(strobe_at)
    next_epoch = 256 * 2 + 128
    resume = case.word(512 + 40)[0]
    assert case.edge_ps(resume) + 2000 * 1000 < case.edge_ps(case.word(next_epoch)[0]), "no room after the release"

    def configure():
        measurement_settings(case)
        for partition, channel, entry in placements:
            load_channel(case, partition, channel, channel_words(case, entry))
    power_up(case, configure)

    case.advance(512 + 40)
    case.at_ps(case.edge_ps(hold_at) - case.adc_ps // 2, strict=True)
    case.emit(bc.OP_ADC_HOLD)
    case.note()
    read_rule(case, bc.WORDS, 512 + 40)
    case.at_ps(case.edge_ps(strobe_at + 64) - case.adc_ps // 2, strict=True)
    read_rule(case, bc.EPOCHS, 2)
    case.at_ps(case.edge_ps(hold_at + hold_cycles) - case.adc_ps // 2, strict=True)
    case.emit(bc.OP_ADC_RELEASE)
    case.note()

    case.window(3)
    read_rule(case, bc.COLLISIONS, 0)
    read_rule(case, bc.EPOCHS, 3)
    read_rule(case, bc.STATUS, 0, mask=0x4)
    case.close_window()
    finish(case, 6, status_checks())
    read_rule(case, bc.COLLISIONS, 0)

    delivered = delivered_epochs(case)
    assert sorted(delivered) == [256 * block + 128 for block in range(7)], "an epoch word moved or was added"
    records = delivered[next_epoch]
    assert len(records) == len(placements), "records of the epoch after the reset are missing"
    assert all(record["restart"] == 1 and record["lli"] == 1 for record in records), \
        "a record of the epoch after the reset did not restart"
    return case


def entry_sums(case, partition, channel):
    """The model's sums and dump toggle of a measurement entry."""
    entry = case.tracker.measurement.entries[64 * partition + channel]
    return model.entry_block_float(entry), entry >> 255


def read_entries(case, entries):
    """Words 2 to 7 of each entry. The window that follows checks that they end in time."""
    for partition, channel in entries:
        for word in range(2, 8):
            case.read_entry(partition, channel, word)


def case_sums():
    """The ten sums of every enabled channel read from the measurement entries after two epochs, register writes
    that must leave the sums and the dump toggle alone, and the coherent read of one entry across a dump that
    leaves word 2 as it was."""
    case = small_case("sums", seed=41, blocks=9)
    quiet = [model.Satellite(band=band, prn=prn, code_phase=333.3, doppler=-600.0, cn0=0.0)
             for band, prn in ((L1, 5), (L2, 4), (L5, 3), (L1, 7))]
    quiet_codes = (codes.CA, codes.L2CM, codes.L5Q, codes.CA)
    placements = [(index % 4, 4 + 9 * (index // 4), entry) for index, entry in enumerate(case.plan[:12])]
    placements += [(partition, 40 + partition, (sat, code_type, 10 + partition, 0.0, 0.0))
                   for partition, (sat, code_type) in enumerate(zip(quiet, quiet_codes))]

    # a carrier rate of 0 holds carr_cycles, so two first dumps in a row leave word 2 as it was
    coherent = (1, 0)
    coherent_words = channel_words(case, (case.sats[0], codes.CA, 12, 0.0, 0.0))
    coherent_words[1] = 0
    entries = [(partition, channel) for partition, channel, _ in placements] + [coherent]
    written = ((0, 4), (3, 22))
    for block in (0, 1, 4, 7):
        case.epoch(256 * block + 128)

    def configure():
        measurement_settings(case)
        for partition, channel, entry in placements:
            load_channel(case, partition, channel, channel_words(case, entry))
        load_channel(case, *coherent, coherent_words)
    power_up(case, configure)

    case.after_pass(1)
    first = {entry: entry_sums(case, *entry) for entry in entries}
    read_entries(case, entries)

    # writes of words 3 to 7 change only the other fields of words 3 and 4
    case.window(4)
    for word in range(3, 8):
        case.write(entry_address(*written[0], word), 0xFFFFFFFF)
        case.write(entry_address(*written[1], word), 0)
    for entry in written:
        assert entry_sums(case, *entry) == first[entry], f"a register write changed the sums of {entry}"
        for word in range(2, 8):
            case.read_entry(*entry, word)
    case.write(cfg_address(*coherent, 8), 1)
    case.close_window()

    case.after_pass(4)
    second = {entry: entry_sums(case, *entry) for entry in entries}
    read_entries(case, entries)
    assert all(second[entry][1] != first[entry][1] for entry in entries), "an entry missed the dump at block 4"
    exponents = sorted({sums[0][0] for sums in list(first.values()) + list(second.values())})
    assert exponents == [0, 1, 2, 3], f"exponents {exponents} are not those that the case was built to cover"

    # the coherent read: words 2 and 7 before the entry's dump, then words 3 to 6, 7 and 2 after it
    case.window(7)
    case.write(cfg_address(*coherent, 8), 1)
    case.close_window()
    case.advance(256 * 7 + 255)
    boundary = case.take_ps(256 * 7 + 255)
    case.at_ps(boundary - 1500 * 1000, strict=True)
    before = [case.read_entry(*coherent, word) for word in (2, 7)]
    assert case.now + bc.MARGIN_NS * 1000 < boundary
    case.advance(256 * 8)
    case.at_ps(case.turn_start_ps(7, *coherent) + 1000 * 1000, strict=True)
    for word in range(3, 7):
        case.read_entry(*coherent, word)
    after = [case.read_entry(*coherent, word) for word in (7, 2)]
    assert before[0] == after[1], "word 2 changed, so this dump would not show the hole that the toggle closes"
    assert (before[1] ^ after[0]) >> 31 == 1, "the dump toggle did not change"
    finish(case, 7, status_checks())
    return case


# sums over their whole range

EPOCH_SAMPLES = 81840
SAMPLE_CODE = {1: 0, 3: 1, -1: 2, -3: 3}
SAMPLE_VALUE = {code: value for value, code in SAMPLE_CODE.items()}
# sample (I, Q) as multiples of the prompt chip, by how much they take off its product of 9 at octant 0,
# where the table entry is (2, 1)
REDUCTIONS = {0: (3, 3), 2: (3, 1), 6: (1, 1), 8: (1, -1)}


def prompt_taps(words):
    """Prompt chip (+1 or -1) of every sample of a turn over one block, (256, 8), for a C/A or I5 channel
    that does not slew."""
    state = model.partition.ChannelState(list(words))
    assert state.slew == 0 and state.code_type in (codes.CA, codes.L5I)
    cycle = np.arange(bc.WORDS_PER_BLOCK + 1, dtype=np.int64)
    unwrapped = state.code_phase + cycle * (state.code_rate << 3)
    advanced = unwrapped >> 32
    bits, _ = codes.run(state.code_type, state.code_init, state.code_state, state.gen_count, state.nh_index,
                        int(advanced[-1]))
    sequence = np.array([(state.window >> i) & 1 for i in range(6)] + bits, dtype=np.int64)
    position = (unwrapped[:-1] & 0xFFFFFFFF)[:, None] + np.arange(8, dtype=np.int64) * state.code_rate
    return 1 - 2 * sequence[advanced[:-1, None] + (position >> 32) + 2]


def reference_words(words, blocks):
    """cfg words of a channel at the start of each block's turn, from block 0 on."""
    silent = (np.zeros((bc.WORDS_PER_BLOCK, 8), dtype=np.int64),) * 2
    states = [list(words)]
    for _ in range(blocks - 1):
        state = model.partition.ChannelState(states[-1])
        states.append(model.run_turn(state, [0] * 10, 0, False, False, silent, None)[0])
    return states


def spread_reductions(count, reduction):
    """Reductions (0, 2, 6 or 8) of count samples that take reduction off a sum of 9 a sample."""
    for eights in range(count + 1):
        rest = reduction - 8 * eights
        assert rest >= 0, f"a reduction of {reduction} over {count} samples"
        sixes = min(count - eights, rest // 6)
        twos = (rest - 6 * sixes) // 2
        if eights + sixes + twos <= count and rest % 2 == 0:
            values = np.zeros(count, dtype=np.int64)
            for value, number in ((8, eights), (6, sixes), (2, twos)):
                chosen = np.flatnonzero(values == 0)
                picks = chosen[np.linspace(0, len(chosen) - 1, number).astype(np.int64)] if number else []
                values[picks] = value
            return values
    raise AssertionError(f"no reductions of {count} samples add to {reduction}")


def design_band(case, band, taps, chains):
    """Set a band's samples so that a channel on the reference code at octant 0 has each target prompt sum.
    chains holds (end word, [(first word, target)]) with the spans from the shortest, and the words that a
    span adds to the one inside it add what its target adds."""
    i_codes, q_codes = case.stream[band]
    starts = np.array([case.word(index)[0] for index in range(len(taps))], dtype=np.int64)
    reduction = np.zeros(taps.shape, dtype=np.int64)
    for end, spans in chains:
        inner_start, inner_target = end, 0
        for start, target in spans:
            count = 8 * (inner_start - start)
            added = target - inner_target
            reduction[start:inner_start] = spread_reductions(count, 9 * count - added).reshape(-1, 8)
            inner_start, inner_target = start, target
    for index in range(len(taps)):
        for lane in range(8):
            magnitude_i, magnitude_q = REDUCTIONS[int(reduction[index, lane])]
            chip = int(taps[index, lane])
            i_codes[starts[index] + lane] = SAMPLE_CODE[chip * magnitude_i]
            q_codes[starts[index] + lane] = SAMPLE_CODE[chip * magnitude_q]


def repack(case):
    pad = (-case.samples) % 8
    case.packed = np.stack([model.pack_words(np.concatenate([i, np.zeros(pad, np.uint8)]),
                                             np.concatenate([q, np.zeros(pad, np.uint8)]))
                            for i, q in case.stream], axis=1)


def crossing_words(prn, block_sample, rate, cycle, octant, above, spacing):
    """A C/A channel on L2, where no signal is, whose lane 3 sample in a cycle of its first turn lies a few
    units above an octant boundary. 3 x rate has bit 9 set, so that sample falls below the boundary if
    that bit of the lane offset is lost."""
    assert (3 * rate) & 0x200, f"3 x {rate} has bit 9 clear"
    phase = ((octant << 29) + above - 8 * rate * cycle - 3 * rate) & 0xFFFFFFFF
    sat = model.Satellite(band=L2, prn=prn, code_phase=200.5 + 37 * prn, doppler=0.0, cn0=0.0)
    words = bc.channel_setup(sat, codes.CA, block_sample, spacing)
    words[0] = phase
    words[1] = rate & 0xFFFFFFFF
    return words


def case_sums_range():
    """Prompt sums on every rounding edge that inputs reach, up to the exponent of 10 that a strobe lost in a
    sample domain reset gives, and a carrier sample a few units above an octant boundary in every
    partition, whose sums must read back exactly."""
    epoch_first = 256 * 8 + 120
    hold_cycles = 160
    strobe_first = FIRST_SAMPLE + 8 * epoch_first + 3
    lost_strobe = strobe_first + EPOCH_SAMPLES
    hold_at = lost_strobe - hold_cycles // 2
    segments = [(FIRST_SAMPLE, hold_at + 1), (hold_at + hold_cycles + RESTART_SAMPLE, None)]
    last_block = 96
    case = Case("sums_range", adc_ns=1.5, seed=43)
    case.synthesize([], stream_samples(last_block) + hold_cycles + 16)
    case.plan_adc(segments)
    case.build_words(case.samples)
    case.watchdog_us = 700
    case.partition_files = False
    assert case.word(epoch_first)[0] + 3 == strobe_first

    # the kept epoch two strobes later, 2 ms of samples on, less the words lost in the reset
    strobe_last = strobe_first + 2 * EPOCH_SAMPLES
    epoch_last = next(index for index, (start, _, _) in enumerate(case.words[0])
                      if start + 8 > strobe_last - 3)
    first_block, last_epoch_block = epoch_first // 256, epoch_last // 256
    case.epoch(epoch_first)
    case.strobe(lost_strobe)
    case.epoch(epoch_last)
    lost_words = 2 * 10230 - (epoch_last - epoch_first)
    assert 0 < lost_words < 40 and 60 <= epoch_last % 256 <= 120, (lost_words, epoch_last % 256)

    # every channel on L1 or L5 follows one reference code at octant 0 (sigma 1) or 4 (sigma -1), and its
    # first dump covers the words from its first turn to the next kept epoch word. Targets are the prompt
    # sums that those dumps must hold, listed from the shortest span, with 0 for the channels that start
    # at block 0 and take the epoch to epoch span.
    plans = {
        L1: ([(first_block, -1, -2048), (7, -1, -8194), (6, 1, 16380), (5, -1, -32776), (0, 1, 65520)],
             [(last_epoch_block, 1, 2048), (last_epoch_block - 10, 1, 131040),
              (last_epoch_block - 22, -1, -262208), (last_epoch_block - 42, 1, 524160), (0, 1, 1048320)]),
        L5: ([(first_block, 1, 4096), (7, 1, 8190), (6, -1, -16388), (5, 1, 32760), (0, -1, -65552)],
             [(last_epoch_block, -1, -4096), (last_epoch_block - 10, -1, -131104),
              (last_epoch_block - 22, 1, 262080), (last_epoch_block - 42, -1, -524416), (0, -1, -1048832)]),
    }
    references = {
        L1: custom_words(codes.CA, L1, 300, (1 << 32) // 80, 0, 1 << 28, 0, prn=1),
        L5: custom_words(codes.L5I, L5, 4000, 1 << 29, 0, 1 << 28, 0, prn=1),
    }
    blocks = len(case.words[0]) // 256
    channels = []
    for band, (early, late) in plans.items():
        states = reference_words(references[band], blocks)
        taps = np.concatenate([prompt_taps(states[block]) for block in range(blocks)])
        chains = [(epoch_first, [(256 * block, sigma * target) for block, sigma, target in early]),
                  (epoch_last, [(256 * block if block else epoch_first, sigma * target)
                                for block, sigma, target in late])]
        design_band(case, band, taps, chains)
        for index, (block, sigma, target) in enumerate(early + late[:-1]):
            words = list(states[block])
            words[0] = (1 << 28) + (1 << 31 if sigma < 0 else 0)
            words[7] = (words[7] & ~(0x1F << 27)) | ((4 + index) << 27)
            channels.append((band, block, sigma, target, words))
    repack(case)

    placements = [(index % 4, 5 + 7 * (index // 4), block, words)
                  for index, (_, block, _, _, words) in enumerate(channels)]

    # one channel a partition whose lane 3 sample crosses an octant boundary without bit 9 of 3 x rate
    crossings = []
    for partition, (rate, cycle, octant, above) in enumerate(((52482, 17, 3, 200), (-78849, 140, 6, 40),
                                                              (131243, 201, 1, 511), (-157446, 63, 5, 0))):
        block = 2 + partition // 2
        words = crossing_words(2 + 2 * partition, case.block_sample(block), rate, cycle, octant, above,
                               6 + partition)
        crossings.append((partition, 60 + partition, block, cycle, words))
    placements += [(partition, channel, block, words) for partition, channel, block, _, words in crossings]

    def configure():
        measurement_settings(case)
        for partition, channel, block, words in placements:
            load_channel(case, partition, channel, words, enable=block == 0)
    power_up(case, configure)

    def enable_from(block):
        starting = [(partition, channel) for partition, channel, start, _ in placements if start == block]
        if starting:
            case.window(block)
            for partition, channel in starting:
                case.write(cfg_address(partition, channel, 8), 1)
            case.close_window()

    def read_sums(block):
        enabled = [(partition, channel) for partition, channel, start, _ in placements if start <= block]
        for partition, channel in enabled:
            for word in range(3, 8):
                case.read_entry(partition, channel, word)

    for block in range(1, first_block + 1):
        enable_from(block)
    case.after_pass(first_block)
    read_sums(first_block)

    # a sample domain reset around the strobe of the middle epoch, which marks no word
    gap_word = next(index for index, (_, _, gap) in enumerate(case.words[0]) if gap and index > 0)
    for block in range(first_block + 1, last_epoch_block + 1):
        if block == gap_word // 256:
            case.advance(gap_word)
            case.at_ps(case.edge_ps(hold_at) - case.adc_ps // 2, strict=True)
            case.emit(bc.OP_ADC_HOLD)
            case.at_ps(case.edge_ps(hold_at + hold_cycles) - case.adc_ps // 2, strict=True)
            case.emit(bc.OP_ADC_RELEASE)
        enable_from(block)
    case.after_pass(last_epoch_block)
    read_sums(last_epoch_block)
    assert last_epoch_block + 6 < last_block, "no room for the reads after the last epoch"
    finish(case, last_block - 1, status_checks(partitions=()))

    delivered = delivered_epochs(case)
    assert sorted(delivered) == [epoch_first, epoch_last], f"epochs {sorted(delivered)}"
    exponents = set()
    for (band, block, sigma, target, _), (partition, channel, _, _) in zip(channels, placements):
        dumps = [dump for _, dump in case.tracker.result.dumps
                 if (dump.partition, dump.channel) == (partition, channel)]
        assert dumps[0].accumulators[4] == target, \
            f"channel {partition}.{channel}: {dumps[0].accumulators} for a prompt of {target}"
        for dump in dumps:
            exponents.add(model.block_float(dump.accumulators)[0])
            assert max(abs(value) for value in dump.accumulators) == abs(dump.accumulators[4]), \
                f"channel {partition}.{channel}: a sum larger than the prompt in {dump.accumulators}"
    assert exponents == set(range(11)), f"exponents {sorted(exponents)}"

    # the crossing sample changes I or Q of every tap, and the first dump reads back exactly
    cos, sin = model.partition.COS, model.partition.SIN
    for partition, channel, block, cycle, words in crossings:
        phase = (words[0] + 8 * model.partition.to_signed(words[1], 32) * cycle + 3 * words[1]) % (1 << 32)
        assert phase % (1 << 29) < 512
        octant, below = phase >> 29, ((phase >> 29) - 1) % 8
        sample = case.word(256 * block + cycle)[0] + 3
        value_i, value_q = (SAMPLE_VALUE[int(band_codes[sample])] for band_codes in case.stream[L2])
        change_i = value_i * (cos[octant] - cos[below]) + value_q * (sin[octant] - sin[below])
        change_q = value_q * (cos[octant] - cos[below]) - value_i * (sin[octant] - sin[below])
        assert change_i or change_q, f"channel {partition}.{channel}: the crossing sample changes nothing"
        first = next(dump for _, dump in case.tracker.result.dumps
                     if (dump.partition, dump.channel) == (partition, channel))
        assert model.block_float(first.accumulators)[0] == 0, f"channel {partition}.{channel}: {first.accumulators}"
    return case


# partition bench alone

PART_STATUS = 16
PART_PASSES = 17
STATUS_RUNNING = 0x1
STATUS_OVERRUN = 0x2
STATUS_DUMP_OVERFLOW = 0x8


def part_words(entry, block):
    sat, code_type, spacing, code_offset, doppler_error = entry
    return bc.channel_setup(sat, code_type, bc.WORDS_PER_BLOCK * 8 * block, spacing, code_offset, doppler_error)


def read_status(case, value):
    """Register 16 as the model's cycles give it, which must equal the value that the case is built for."""
    case.read(cfg_address(0, 0, PART_STATUS), outcome=value)


# flags of register 8 change in these turn cycles: (channel, turn cycle, data)
EDGE_WRITES = ((1, 0, 1), (2, 1, 1), (3, 5, 1), (4, 6, 1), (5, 6, 0), (6, 5, 0))


def case_turn_edges():
    """Enable writes whose flags change in turn cycles 0, 1, 5 and 6 of running channels, reads of a live word
    inside and after its channel's turn, and single-word writes each followed by a read of all eight words."""
    case = bc.PartitionCase("turn_edges", seed=33)
    sats = satellites()
    case.synthesize(sats, 3 * bc.WORDS_PER_BLOCK)
    for block in range(3):
        case.add_block(10, epoch=100)
    plan = channel_plan(sats, 7, seed=33)

    # one word at a time into a disabled channel, which must leave the other seven words alone
    spare = 10
    first = [0x13579BDF * (register + 1) & 0xFFFFFFFF for register in range(8)]
    for register, value in enumerate(first):
        case.write(cfg_address(0, spare, register), value)
    for register in range(8):
        case.write(cfg_address(0, spare, register), ~first[register] & 0xFFFFFFFF)
        for other in range(8):
            case.read(cfg_address(0, spare, other))

    for channel, entry in enumerate(plan):
        load_channel(case, 0, channel, part_words(entry, 0))
    case.at(0)
    case.read(cfg_address(0, 0, 18))

    # the writes in the pass over block 1: up to turn cycle 5 the model takes them before the pass,
    # from turn cycle 6 after it. A write of 0 in turn cycles 1 to 5 runs the turn as a write of 1 does
    # and leaves the channel disabled.
    case.advance(256 + 255)
    for channel, turn_cycle, data in EDGE_WRITES:
        address = cfg_address(0, channel, 8)
        case.at_transfer(case.turn_start(1, channel) + turn_cycle - 2)
        case.step(bc.PART_WRITE, address, data)
        if turn_cycle <= 5:
            case.model_write(address, 1)
        else:
            case.model_write(address, data, word=512)
    case.advance(512)
    case.partition.enable[6] = False

    dumps = {dump.channel: dump for dump in case.partition_dumps()[7:14]}
    for channel in (1, 2, 3, 6):
        assert dumps[channel].first_dump == 1 and dumps[channel].epoch_count == 0, dumps[channel]
    for channel in (0, 4, 5):
        assert dumps[channel].first_dump == 0 and dumps[channel].epoch_count == 1, dumps[channel]

    case.at(case.pass_end(1) + 60)
    flags = [case.read(cfg_address(0, channel, 8)) for channel in range(7)]
    assert flags == [1, 1, 1, 1, 7, 6, 0], flags

    # live carrier phase of channel 0 inside its turn of the pass over block 2, then after it
    case.advance(512 + 255)
    before = case.ports.read(cfg_address(0, 0, 0))
    case.at_transfer(case.turn_start(2, 0) + 40)
    case.read(cfg_address(0, 0, 0))
    case.read(cfg_address(0, 1, 0))
    case.advance(768)
    after = case.ports.read(cfg_address(0, 0, 0))
    assert after != before
    case.at_transfer(case.turn_start(2, 2) + 40)
    case.read(cfg_address(0, 0, 0), expected=after)

    dumps = {dump.channel: dump for dump in case.partition_dumps()[14:]}
    assert sorted(dumps) == [0, 1, 2, 3, 4]
    assert dumps[4].first_dump == 1 and dumps[4].epoch_count == 0, dumps[4]
    return case


# lanes with a tap on a chip edge at spacing 4, for a code phase of 0 and of half a chip
CHIP_SETS = ({0, 1, 2, 6, 7}, {2, 3, 4, 5, 6})


def edge_position(first, prn, fraction, rate, targets):
    """First prompt step from first on at which each target (lane, cycle, side) has a tap on a chip edge
    (side 0) or a unit below one (side -1) between two chips that differ."""
    init = codes.code_init(codes.L5I, prn)
    for position in range(first, first + 400):
        sequence = codes.chips(codes.L5I, init, position - 8, 320)
        found = True
        for lane, cycle, side in targets:
            total = fraction + cycle * 8 * rate
            base = 8 + (total >> 32)
            edges = []
            for tap in range(5):
                x = (total & 0xFFFFFFFF) + lane * rate + (tap - 2) * (4 << 27)
                if x % (1 << 32) == side % (1 << 32):
                    edges.append(sequence[base + (x >> 32)] != sequence[base + ((x - 1 - 2 * side) >> 32)])
            assert edges, f"no tap of lane {lane} at the edge in cycle {cycle}"
            found = found and any(edges)
        if found:
            return position
    raise AssertionError(f"no prompt step from {first} puts differing chips at the edges {targets}")


# (side, step, lanes): side 0 puts a sample exactly on an edge and side -1 a unit below one
EDGE_GROUPS = ((0, 1, range(8)), (-1, 1, range(8)), (0, 7, (1, 3, 5, 7)), (-1, 8, (1, 3, 5, 7)))


def case_lane_edges():
    """Carrier and code phases of each lane exactly on a boundary of the phase table or of a chip, or a unit
    below one, so that an error of either sign in any lane offset moves a table index or a tap."""
    case = bc.PartitionCase("lane_edges", seed=35)
    case.synthesize(satellites(), bc.WORDS_PER_BLOCK)
    case.add_block(25, epoch=255)

    # sample n of a turn (lane n mod 8 in cycle n div 8) has carrier phase p + n r. A rate of 2^29 - d puts
    # the samples d apart below octant boundaries and a rate of d puts them d apart above, so a whole turn
    # stays within 2,048 d of a boundary, and p puts sample n0 of the chosen lane on the boundary or a unit
    # below it. The lane offsets (multiples of the rate) have most low bits 1 at 2^29 - d and most low bits
    # 0 at d, and steps 1 and 7, or 1 and 8, leave no low bit of the offsets 3r, 5r and 7r at one value, so
    # a stuck offset bit gives an error of the sign that the side catches.
    # Code rates 2^29 -/+ d with spacing 4 do the same for the taps that sit a whole number of eighth chips
    # from the prompt, at prompt steps where the two chips at the edge differ.
    channel = 0
    for side, step, lanes in EDGE_GROUPS:
        for lane in lanes:
            crossing = 1000 + 8 * channel + lane
            carr_rate = (1 << 29) - step if side == 0 else step
            carr_phase = side - crossing * carr_rate & 0xFFFFFFFF
            assert (carr_phase + crossing * carr_rate - side) % (1 << 29) == 0

            code_rate = (1 << 29) - step if side == 0 else (1 << 29) + step
            eighths = 0 if lane in CHIP_SETS[0] else 4
            fraction = (eighths << 29) + side + (step * crossing if side == 0 else -step * crossing) & 0xFFFFFFFF
            prn = 1 + channel % 4
            position = edge_position(1000 + 37 * channel, prn, fraction, code_rate,
                                     ((lane, crossing // 8, side),))
            words = custom_words(codes.L5I, L5, position, code_rate, 4, carr_phase, carr_rate,
                                 code_fraction=fraction, prn=prn)
            load_channel(case, 0, channel, words)
            channel += 1
    case.at(0)
    case.read(cfg_address(0, 0, 18))
    case.advance(bc.WORDS_PER_BLOCK)
    assert len(case.partition_dumps()) == channel
    return case


def case_dump_overflow():
    """dump_ready held low over a pass in which four channels dump, except for two cycles that take the first
    dump while the second waits. The third dump takes the freed entry, the fourth finds both full and is
    dropped, and dump_overflow holds until it is written with 1. The dropped channel's next dump follows as
    if the dropped one had been sent."""
    case = bc.PartitionCase("dump_overflow", seed=37)
    sats = satellites()
    case.synthesize(sats, 2 * bc.WORDS_PER_BLOCK)
    case.add_block(8, epoch=100)
    case.add_block(8, epoch=100)
    plan = channel_plan(sats, 4, seed=37)
    channels = (3, 17, 40, 63)
    for channel, entry in zip(channels, plan):
        load_channel(case, 0, channel, part_words(entry, 0))
    case.at(0)
    read_status(case, 0)

    case.at(case.word_cycle(200))
    case.dump_ready(bc.DUMP_READY_LOW)
    pulse = case.turn_start(0, channels[2]) - 60
    assert pulse > case.turn_start(0, channels[1]) + 100 + 40
    case.at(pulse)
    case.dump_ready(bc.DUMP_READY_HIGH)
    case.at(pulse + 2)
    case.dump_ready(bc.DUMP_READY_LOW)
    case.advance(bc.WORDS_PER_BLOCK)
    dumps = case.partition_dumps()
    assert [dump.channel for dump in dumps] == list(channels)
    assert all(dump.first_dump == 1 for dump in dumps)

    case.at(case.pass_end(0) + 100)
    read_status(case, STATUS_DUMP_OVERFLOW)
    case.write(cfg_address(0, 0, PART_STATUS), 0x7)
    read_status(case, STATUS_DUMP_OVERFLOW)
    case.dump_ready(bc.DUMP_READY_RANDOM)
    case.write(cfg_address(0, 0, PART_STATUS), STATUS_DUMP_OVERFLOW)
    read_status(case, 0)
    assert case.now + 100 < case.pass_start(1)

    case.advance(2 * bc.WORDS_PER_BLOCK)
    later = case.partition_dumps()[4:]
    assert all(dump.first_dump == 0 and dump.epoch_count == 1 for dump in later), later
    dropped = [(slot.block, slot.channel) for slot in case.slots() if slot.dropped]
    assert dropped == [(0, channels[3])], dropped
    return case


def case_overrun():
    """Halves that swap while the last channels of a pass take their single cycles, after the last ring read
    of the pass. overrun is set, the next pass starts when the running one ends and processes its own block,
    and the bit holds until it is written with 1."""
    case = bc.PartitionCase("overrun", seed=39)
    sats = satellites()
    case.synthesize(sats, 4 * bc.WORDS_PER_BLOCK)
    case.add_block(9, epoch=100)
    case.add_block(9, epoch=100)
    # block 2's epoch word arrives early in the pass over block 1, which keeps its own half's index
    case.add_block(8, epoch=3, longer=90)
    case.add_block(11, epoch=200)
    plan = channel_plan(sats, 8, seed=39)
    for channel, entry in enumerate(plan):
        load_channel(case, 0, channel, part_words(entry, 0))

    # only the swap after block 2 finds a pass running, after the last ring read of that pass (turn cycle
    # 258 of channel 7), and the pass over block 2 waits for it
    swap = [case.word_cycle(256 * block + 255) for block in range(4)]
    passes, skipped, overruns = case.ports.schedule()
    assert skipped == [] and overruns == [swap[2] + 3], (skipped, overruns)
    assert case.turn_start(1, 7) + 258 + 20 < swap[2] and swap[2] + 20 < passes[1].last
    assert passes[2].first == passes[1].last + 2

    case.at(0)
    read_status(case, 0)
    case.at_transfer(swap[2] + 10)
    read_status(case, STATUS_RUNNING | STATUS_OVERRUN)

    case.advance(768 + 10)
    case.at(passes[2].last + 100)
    read_status(case, STATUS_OVERRUN)
    case.read(cfg_address(0, 0, PART_PASSES), outcome=3)
    case.write(cfg_address(0, 0, PART_STATUS), STATUS_OVERRUN)
    read_status(case, 0)
    assert case.now + 100 < swap[3]
    case.advance(1024)
    slots = case.slots()
    assert len(case.ports.passes) == 4 and all(slot.level == model.cycles.EXACT for slot in slots)
    return case


def add_block_at(case, pulse, epoch=None):
    """A block of evenly spaced words, the first ones a cycle later, whose word 255 pulses in a cycle."""
    spacing, longer = divmod(pulse - case.word_cycle(len(case.takes) - 1), bc.WORDS_PER_BLOCK)
    assert spacing >= 8, f"{case.name}: no block ends in cycle {pulse}"
    case.add_block(spacing, epoch=epoch, longer=longer)


def slot_levels(case):
    return [(slot.block, slot.channel, slot.level) for slot in case.slots() if slot.level != model.cycles.EXACT]


def case_overrun_edges():
    """Swaps on either side of the two overrun edges. A running pass whose last cycle is P + 1 lets the next
    pass start at the swap, and one whose last cycle is P + 2 sets overrun. A turn whose last ring read, on
    the epoch word at position 255, falls in P + 1 dumps exactly, and one whose read falls in P + 2 leaves
    that turn, the channel's next dump and later epoch counts unspecified, but not its words 0 to 7."""
    case = bc.PartitionCase("overrun_edges", seed=45)
    sats = satellites()
    case.synthesize(sats, 6 * bc.WORDS_PER_BLOCK)
    plan = channel_plan(sats, 8, seed=45)
    for channel, entry in enumerate(plan):
        load_channel(case, 0, channel, part_words(entry, 0))
    watched = 7

    # the swap after block 1 in the last cycle of pass 0 plus one, the swap after block 2 in the last
    # cycle of pass 1, then channel 7's last ring read in P + 1 of the swap after block 3 and in P + 2 of
    # the swap after block 4
    case.add_block(9, epoch=255)
    add_block_at(case, case.ports.pass_timing(0).last - 1, epoch=255)
    add_block_at(case, case.ports.pass_timing(1).last - 2, epoch=255)
    add_block_at(case, case.turn_start(2, watched) + model.cycles.LAST_READ - 1, epoch=255)
    add_block_at(case, case.turn_start(3, watched) + model.cycles.LAST_READ - 2, epoch=255)
    case.add_block(9, epoch=255)

    pulse = [case.word_cycle(256 * block + 255) for block in range(6)]
    passes, skipped, overruns = case.ports.schedule()
    assert skipped == [] and overruns == [pulse[2] + 3, pulse[3] + 3, pulse[4] + 3], overruns
    assert passes[1].first == pulse[1] + 3 and passes[2].first == pulse[2] + 4
    assert passes[5].first == pulse[5] + 3

    case.at(0)
    read_status(case, 0)
    case.at_transfer(pulse[1] + 3)
    read_status(case, STATUS_RUNNING)
    case.at_transfer(pulse[1] + 100)
    read_status(case, STATUS_RUNNING)

    # the cycle between passes 1 and 2, then overrun from the end of P + 3
    case.at_transfer(pulse[2] + 2)
    read_status(case, 0)
    case.at_transfer(pulse[2] + 32)
    read_status(case, STATUS_RUNNING | STATUS_OVERRUN)
    case.write(cfg_address(0, 0, PART_STATUS), STATUS_OVERRUN)
    read_status(case, STATUS_RUNNING)

    case.at_transfer(pulse[3] + 3)
    read_status(case, STATUS_RUNNING | STATUS_OVERRUN)
    case.write(cfg_address(0, 0, PART_STATUS), STATUS_OVERRUN)
    read_status(case, STATUS_RUNNING)
    case.at_transfer(pulse[4] + 3)
    read_status(case, STATUS_RUNNING | STATUS_OVERRUN)

    # words 0 to 7 of the channel after its unspecified turn, read in the turn of channel 1 of pass 4
    case.advance(4 * bc.WORDS_PER_BLOCK + 200)
    assert 3 in case.ports.passes and 4 not in case.ports.passes
    case.at_transfer(case.turn_start(4, 1) + 20)
    for register in range(8):
        case.read(cfg_address(0, watched, register))

    case.advance(6 * bc.WORDS_PER_BLOCK)
    case.at(case.pass_end(5) + 100)
    read_status(case, STATUS_OVERRUN)
    case.read(cfg_address(0, 0, PART_PASSES), outcome=6)
    for register in range(8):
        case.read(cfg_address(0, watched, register))

    levels = slot_levels(case)
    assert levels == [(3, watched, model.cycles.OPTIONAL), (4, watched, model.cycles.CONTENTS_OPEN),
                      (5, watched, model.cycles.COUNT_OPEN)], levels
    exact = [slot for slot in case.slots() if (slot.block, slot.channel) == (2, watched)]
    assert len(exact) == 1 and exact[0].epoch == 255 and exact[0].dump is not None
    return case


def read_words(case, channel):
    for register in range(8):
        case.read(cfg_address(0, channel, register))


def case_two_swaps():
    """Sixteen channels, so that a pass outlasts a block of words 8 cycles apart. Two swaps fall inside
    pass 0, and later a second swap falls in the cycle between pass 4 and the waiting pass. Each time the
    earlier waiting block is skipped, with its epoch word, overrun is set, and the waiting pass takes the
    latest block."""
    case = bc.PartitionCase("two_swaps", seed=47)
    sats = satellites()
    case.synthesize(sats, 8 * bc.WORDS_PER_BLOCK)
    plan = channel_plan(sats, 16, seed=47)
    for channel, entry in enumerate(plan):
        load_channel(case, 0, channel, part_words(entry, 0))

    # blocks 1 and 2 complete in pass 0, block 3 waits for the pass over block 2 to end
    case.add_block(9, epoch=20)
    case.add_block(8, epoch=50)
    case.add_block(8, epoch=200)
    add_block_at(case, case.ports.pass_timing(2).last + 40, epoch=100)
    # block 5 completes in pass 4 and block 6 swaps in the cycle after it
    add_block_at(case, case.ports.pass_timing(3).last + 40, epoch=20)
    case.add_block(8, epoch=50, longer=88)
    add_block_at(case, case.ports.pass_timing(4).last - 1, epoch=230)
    add_block_at(case, case.ports.pass_timing(6).last + 40, epoch=100)

    pulse = [case.word_cycle(256 * block + 255) for block in range(8)]
    passes, skipped, overruns = case.ports.schedule()
    assert skipped == [1, 5], skipped
    assert overruns == [pulse[1] + 3, pulse[2] + 3, pulse[5] + 3, pulse[6] + 3], overruns
    timing = {run.block: run for run in passes}
    assert pulse[2] + 2 <= timing[0].last and timing[2].first == timing[0].last + 2
    assert pulse[6] + 2 == timing[4].last + 1 and timing[6].first == pulse[6] + 3

    case.at(0)
    read_status(case, 0)
    case.at_transfer(pulse[1] + 3)
    read_status(case, STATUS_RUNNING | STATUS_OVERRUN)
    case.write(cfg_address(0, 0, PART_STATUS), STATUS_OVERRUN)
    read_status(case, STATUS_RUNNING)
    case.at_transfer(pulse[2] + 3)
    read_status(case, STATUS_RUNNING | STATUS_OVERRUN)
    case.at_transfer(timing[0].last)
    read_status(case, STATUS_OVERRUN)
    case.write(cfg_address(0, 0, PART_STATUS), STATUS_OVERRUN)

    # words 0 to 7 after the pass over block 2, which follows the pass over block 0
    case.advance(3 * bc.WORDS_PER_BLOCK + 10)
    assert sorted(case.ports.passes) == [0, 2]
    case.at_transfer(case.turn_start(2, 2) + 20)
    read_words(case, 0)
    case.at_transfer(timing[2].last + 20)
    case.read(cfg_address(0, 0, PART_PASSES), outcome=2)
    case.at_transfer(case.turn_start(3, 1) + 20)
    read_words(case, 15)

    # the swap after block 6 in the cycle between the passes replaces block 5 and sets overrun
    case.at_transfer(pulse[5] + 3)
    read_status(case, STATUS_RUNNING | STATUS_OVERRUN)
    case.write(cfg_address(0, 0, PART_STATUS), STATUS_OVERRUN)
    case.at_transfer(timing[4].last)
    read_status(case, 0)
    case.at_transfer(timing[4].last + 32)
    read_status(case, STATUS_RUNNING | STATUS_OVERRUN)
    case.write(cfg_address(0, 0, PART_STATUS), STATUS_OVERRUN)
    read_status(case, STATUS_RUNNING)

    case.advance(7 * bc.WORDS_PER_BLOCK + 10)
    assert sorted(case.ports.passes) == [0, 2, 3, 4, 6]
    case.at_transfer(case.turn_start(6, 2) + 20)
    read_words(case, 0)
    case.at_transfer(case.turn_start(7, 1) + 20)
    read_words(case, 15)
    case.advance(8 * bc.WORDS_PER_BLOCK)
    case.at(case.pass_end(7) + 100)
    read_status(case, 0)
    case.read(cfg_address(0, 0, PART_PASSES), outcome=6)

    slots = case.slots()
    assert not any(slot.block in (1, 5) for slot in slots)
    assert {slot.epoch for slot in slots if slot.block == 2} == {200}
    assert {slot.epoch for slot in slots if slot.block == 6} == {230}
    levels = {(slot.block, slot.channel): slot.level for slot in slots}
    for running, waiting, first in ((0, 2, 7), (4, 6, 8)):
        assert [channel for channel in range(16) if levels[(running, channel)] == model.cycles.OPTIONAL] == \
            list(range(first, 16)), levels
        assert all(levels[(waiting, channel)] == model.cycles.CONTENTS_OPEN for channel in range(first, 16))
    assert all(slot.level == model.cycles.EXACT for slot in slots if slot.channel < 7)
    assert all(not slot.dropped for slot in slots)
    return case


def case_late_swap():
    """A second swap two cycles after the last cycle of pass 0, one cycle too late to count. The waiting
    pass takes block 1 and starts at once, the swap after block 2 sets overrun in its first cycle and every
    turn of it is unspecified. No block is skipped, and the channels' words 0 to 7 and the dumps after the
    next stay exact."""
    case = bc.PartitionCase("late_swap", seed=49)
    sats = satellites()
    case.synthesize(sats, 4 * bc.WORDS_PER_BLOCK)
    plan = channel_plan(sats, 16, seed=49)
    for channel, entry in enumerate(plan):
        load_channel(case, 0, channel, part_words(entry, 0))

    case.add_block(9, epoch=20)
    case.add_block(8, epoch=50, longer=88)
    add_block_at(case, case.ports.pass_timing(0).last, epoch=200)
    add_block_at(case, case.ports.pass_timing(2).last + 40, epoch=100)

    pulse = [case.word_cycle(256 * block + 255) for block in range(4)]
    passes, skipped, overruns = case.ports.schedule()
    timing = {run.block: run for run in passes}
    assert skipped == [] and overruns == [pulse[1] + 3, pulse[2] + 3], (skipped, overruns)
    assert timing[1].first == timing[0].last + 2 == pulse[2] + 2
    assert timing[2].first == timing[1].last + 2 and timing[3].first == pulse[3] + 3

    case.at(0)
    read_status(case, 0)
    case.at_transfer(pulse[1] + 3)
    read_status(case, STATUS_RUNNING | STATUS_OVERRUN)
    case.write(cfg_address(0, 0, PART_STATUS), STATUS_OVERRUN)
    read_status(case, STATUS_RUNNING)
    case.at_transfer(timing[0].last)
    read_status(case, 0)
    case.at_transfer(timing[0].last + 32)
    read_status(case, STATUS_RUNNING | STATUS_OVERRUN)

    # words 0 to 7 after the unspecified turns of pass 1
    case.advance(3 * bc.WORDS_PER_BLOCK + 10)
    assert sorted(case.ports.passes) == [0, 1]
    case.at_transfer(case.turn_start(1, 2) + 20)
    read_words(case, 0)
    case.at_transfer(case.turn_start(2, 1) + 20)
    read_words(case, 15)

    case.advance(4 * bc.WORDS_PER_BLOCK)
    case.at(case.pass_end(3) + 100)
    read_status(case, STATUS_OVERRUN)
    case.read(cfg_address(0, 0, PART_PASSES), outcome=4)

    slots = case.slots()
    levels = {(slot.block, slot.channel): slot.level for slot in slots}
    assert all(levels[(1, channel)] == model.cycles.OPTIONAL for channel in range(16))
    assert all(levels[(2, channel)] == model.cycles.CONTENTS_OPEN for channel in range(16))
    assert all(levels[(3, channel)] == model.cycles.COUNT_OPEN for channel in range(16))
    assert [channel for channel in range(16) if levels[(0, channel)] == model.cycles.OPTIONAL] == list(range(8, 16))
    return case


def case_code_edges():
    """Generator steps that the other cases reach with one value only: a two-chip cycle from the last C/A chip
    for a PRN whose first G2 step after the restart feeds back 0, and L5 channels that slew while their
    generator stands on the last chip of the period."""
    case = bc.PartitionCase("code_edges", seed=43)
    case.synthesize(satellites(), bc.WORDS_PER_BLOCK)
    case.add_block(8, epoch=255)
    fast_ca = 0x2F000000
    fast_l5 = 0x3CCCCCCD

    init = codes.code_init(codes.CA, 5)
    assert (init >> 1 ^ init >> 2 ^ init >> 5 ^ init >> 7 ^ init >> 8 ^ init >> 9) & 1 == 0
    fraction = 0x9E3779B9
    position = two_chip_start(codes.CA, fraction, fast_ca, 1023 - 40, (1022,), bc.WORDS_PER_BLOCK - 1)
    load_channel(case, 0, 9, custom_words(codes.CA, L1, position, fast_ca, 20, 0x12345678, 0x00ABCDEF,
                                          code_fraction=fraction, prn=5))
    for channel, code_type in ((30, codes.L5I), (31, codes.L5Q)):
        last = codes.PERIOD[code_type] - 1
        load_channel(case, 0, channel, custom_words(code_type, L5, last - 4, fast_l5, 18, 0x2468ACE0, -0x123456,
                                                    slew=20, nh_base=3, prn=3))
    case.at(0)
    case.read(cfg_address(0, 0, 18))
    case.advance(bc.WORDS_PER_BLOCK)
    assert len(case.partition_dumps()) == 3
    return case

CASE_BUILDERS = {
    "workload": case_workload,
    "epochs": case_epochs,
    "cfg_active": case_cfg_active,
    "rst_core": case_rst_core,
    "rst_core_short": case_rst_core_short,
    "rst_adc": case_rst_adc,
    "rst_reg": case_rst_reg,
    "reassign": case_reassign,
    "meas_order": case_meas_order,
    "l5_mid": case_l5_mid,
    "obs_stall": case_obs_stall,
    "codes": case_codes,
    "drop_slip": case_drop_slip,
    "reuse": case_reuse,
    "epoch_spacing": case_epoch_spacing,
    "empty_epochs": case_empty_epochs,
    "strobe_adc_reset": case_strobe_adc_reset,
    "sums": case_sums,
    "sums_range": case_sums_range,
    "turn_edges": case_turn_edges,
    "lane_edges": case_lane_edges,
    "dump_overflow": case_dump_overflow,
    "overrun": case_overrun,
    "code_edges": case_code_edges,
    "overrun_edges": case_overrun_edges,
    "two_swaps": case_two_swaps,
    "late_swap": case_late_swap,
}


def main():
    global FIRST_SAMPLE, RESTART_SAMPLE
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    parser.add_argument("--first-sample", type=int, default=FIRST_SAMPLE,
                        help="edges from the power-up rst_adc_n release to the first sample (diagnosis)")
    parser.add_argument("--restart-sample", type=int, default=RESTART_SAMPLE,
                        help="the same after a release in mid-traffic (diagnosis)")
    parser.add_argument("--out", type=Path, help="folder for a variant, outside tests/cases")
    arguments = parser.parse_args()
    variant = (arguments.first_sample, arguments.restart_sample) != (FIRST_SAMPLE, RESTART_SAMPLE)
    if variant and arguments.out is None:
        parser.error("a variant goes to --out, never into tests/cases")
    FIRST_SAMPLE = arguments.first_sample
    RESTART_SAMPLE = arguments.restart_sample

    for name in arguments.names or list(CASE_BUILDERS):
        start = time.time()
        case = CASE_BUILDERS[name]()
        command = f"{COMMAND} {name}"
        if variant:
            command += f" --first-sample {FIRST_SAMPLE} --restart-sample {RESTART_SAMPLE}"
        records = case.write_files(command, records=getattr(case, "merged", None), folder=arguments.out)
        if isinstance(case, bc.PartitionCase):
            print(f"{name}: {len(case.steps)} partition steps, {len(records)} dumps, {time.time() - start:.1f} s")
        else:
            print(f"{name}: {len(case.script)} script lines, {len(case.events)} events, {len(records)} records, "
                  f"{time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
