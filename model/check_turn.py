#!/usr/bin/env python3
"""Vectorized channel turn against a cycle-by-cycle one written from the processing text."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

import numpy as np  # noqa: E402

from model import codes  # noqa: E402
from model.partition import COS, SIN, ChannelState, pack_state, run_turn, to_signed  # noqa: E402


def cycle_turn(state, accumulators, epoch_count, clear, samples, epoch_position):
    words = list(state.words)
    code_type = state.code_type
    code_phase = state.code_phase
    carr_phase = state.carr_phase
    carr_cycles = state.carr_cycles
    slew = state.slew
    code_state, gen_count, nh_index = state.code_state, state.gen_count, state.nh_index
    window = [(state.window >> i) & 1 for i in range(6)]
    if clear:
        accumulators = [0] * 10
        epoch_count = 0
    dump = None

    for cycle in range(256):
        if cycle == epoch_position:
            dump = (list(accumulators), code_phase, gen_count, carr_phase, carr_cycles, epoch_count, nh_index)
            accumulators = [0] * 10
            epoch_count = (epoch_count + 1) & 0xFFFF

        # taps and products from cycle-start values
        for lane in range(8):
            phase = (carr_phase + lane * state.carr_rate) & 0xFFFFFFFF
            sine, cosine = int(SIN[phase >> 29]), int(COS[phase >> 29])
            sample_i, sample_q = int(samples[0][cycle, lane]), int(samples[1][cycle, lane])
            wiped_i = sample_i * cosine + sample_q * sine
            wiped_q = sample_q * cosine - sample_i * sine
            for tap in range(5):
                position = code_phase + lane * state.code_rate + (tap - 2) * (state.spacing << 27)
                index = position >> 32
                value = -1 if window[index + 2] else 1
                if code_type in (codes.L2CM, codes.L2CL):
                    if ((gen_count ^ index) & 1) != (1 if code_type == codes.L2CL else 0):
                        value = 0
                if slew:
                    value = 0
                accumulators[2 * tap] += wiped_i * value
                accumulators[2 * tap + 1] += wiped_q * value

        # code NCO
        total = code_phase + (state.code_rate << 3)
        carry = total >> 32
        code_phase = total & 0xFFFFFFFF
        if slew:
            slew = slew - carry if slew > carry else 0
        else:
            for _ in range(carry):
                window = window[1:] + [codes.output(code_type, code_state, gen_count, nh_index)]
                code_state, gen_count, nh_index = codes.step(code_type, state.code_init, code_state, gen_count, nh_index)

        # carrier NCO
        total = carr_phase + 8 * state.carr_rate
        carr_cycles = (carr_cycles + (total >> 32)) & 0x3FFFFF
        carr_phase = total & 0xFFFFFFFF

    accumulators = [to_signed(value, 24) for value in accumulators]
    words = pack_state(carr_phase=carr_phase, carr_rate=state.carr_rate, code_phase=code_phase,
                       code_rate=state.code_rate, carr_cycles=carr_cycles, slew=slew,
                       code_state=code_state, nh_index=nh_index, code_init=state.code_init,
                       code_type=code_type, band=state.band, gen_count=gen_count,
                       window=sum(bit << i for i, bit in enumerate(window)), spacing=state.spacing)
    if dump is not None:
        dump = (tuple(to_signed(value, 24) for value in dump[0]),) + dump[1:]
    return words, accumulators, epoch_count, dump


def random_channel(generator):
    code_type = generator.choice([0, 1, 2, 3, 4, 5])
    length = codes.PERIOD[code_type]
    fast = code_type in (codes.L5I, codes.L5Q)
    spacing = generator.randrange(32)
    limit = (3 << 32) - 2 * (spacing << 27)
    code_rate = min(generator.randrange(1 << 30), (limit - 1) // 7) if generator.random() < 0.5 else \
        int((0.125 if fast else 0.0125) * (1 << 32) * (1 + generator.uniform(-1e-5, 1e-5)))
    init = generator.randrange(1 << 27)
    # start near a wrap or the XA short cycle half of the time
    special = [length - 3, 8186] if fast else [length - 3]
    position = generator.choice(special) if generator.random() < 0.5 else generator.randrange(length)
    nh_base = generator.randrange(20)
    state, gen_count, nh_index, window = codes.channel_code_state(code_type, init, position, nh_base)
    return pack_state(
        carr_phase=generator.randrange(1 << 32),
        carr_rate=generator.randrange(-(1 << 29) + 1, 1 << 29),
        code_phase=generator.randrange(1 << 32),
        code_rate=code_rate,
        carr_cycles=generator.randrange(1 << 22),
        slew=generator.choice([0, 0, 1, 2, 5, 40]),
        code_state=state | (generator.randrange(2) << 26),
        nh_index=nh_index,
        code_init=init,
        code_type=code_type,
        band=generator.randrange(4),
        gen_count=gen_count,
        window=window,
        spacing=spacing,
    )


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--turns", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    rng = np.random.default_rng(arguments.seed)
    failures = 0
    for turn in range(arguments.turns):
        words = random_channel(generator)
        state = ChannelState(words)
        samples = tuple(rng.choice([-3, -1, 1, 3], size=(256, 8)) for _ in range(2))
        accumulators = [generator.randrange(-(1 << 23), 1 << 23) for _ in range(10)]
        epoch_count = generator.randrange(1 << 16)
        clear = generator.random() < 0.2
        epoch_position = generator.choice([None, 0, 1, 100, 255])

        fast = run_turn(state, accumulators, epoch_count, clear, clear, samples, epoch_position)
        slow = cycle_turn(state, accumulators, epoch_count, clear, samples, epoch_position)
        dump = fast[3]
        fast_dump = None if dump is None else (tuple(dump["accumulators"]), dump["code_phase"], dump["gen_count"],
                                               dump["carr_phase"], dump["carr_cycles"], dump["epoch_count"],
                                               dump["nh_index"])
        same = fast[0] == slow[0] and fast[1] == slow[1] and fast[2] == slow[2] and fast_dump == slow[3]
        if not same:
            failures += 1
            print(f"FAIL turn {turn}: code_type {state.code_type} slew {state.slew} epoch {epoch_position}")
            for index, (left, right) in enumerate(zip(fast[0], slow[0])):
                if left != right:
                    print(f"  word {index}: 0x{left:08X} 0x{right:08X}")
    print(f"{arguments.turns - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
