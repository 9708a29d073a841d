"""ADC sample streams with GPS satellites, and channel settings that track them."""

import math
from dataclasses import dataclass

import numpy as np

from . import codes
from .partition import pack_state

SAMPLE_RATE = 81.84e6
CARRIER = (1575.42e6, 1227.6e6, 1176.45e6)
SAMPLES_PER_BLOCK = 2048
L1, L2, L5 = 0, 1, 2

# steps of the code generator per data symbol: C/A and L2 CM 20 ms, I5 10 ms
SYMBOL_STEPS = {L1: 20460, L2: 20460, L5: 102300}


@dataclass
class Satellite:
    """One satellite on one band.

    L1 carries C/A with data, L2 carries CM with data time-multiplexed with CL,
    and L5 carries I5 with data and NH10 in phase and Q5 with NH20 in
    quadrature. code_phase is the generator step position at sample 0 (chips,
    or slots for L2), counted from a point where the secondary codes and the
    data symbols start. carrier_phase is in cycles at sample 0.
    """
    band: int
    prn: int
    code_phase: float = 0.0
    doppler: float = 0.0
    carrier_phase: float = 0.0
    cn0: float = 50.0
    data_bits: tuple = None

    def step_rate(self):
        return 10.23e6 if self.band == L5 else 1.023e6

    def position(self, sample):
        scale = self.step_rate() * (1.0 + self.doppler / CARRIER[self.band]) / SAMPLE_RATE
        return self.code_phase + scale * np.asarray(sample, dtype=np.float64)

    def phase(self, sample):
        return self.carrier_phase + self.doppler * np.asarray(sample, dtype=np.float64) / SAMPLE_RATE


def _code_bits(code_type, prn, positions):
    start = int(np.floor(positions.min()))
    count = int(np.floor(positions.max())) - start + 1
    table = np.array(codes.chips(code_type, codes.code_init(code_type, prn), start, count), dtype=np.int64)
    return table[np.floor(positions).astype(np.int64) - start]


def _data_bits(satellite, positions, rng):
    symbols = np.floor_divide(np.floor(positions).astype(np.int64), SYMBOL_STEPS[satellite.band])
    bits = satellite.data_bits
    if bits is None:
        first = int(symbols.min())
        random = rng.integers(0, 2, int(symbols.max()) - first + 1)
        return random[symbols - first]
    bits = np.asarray(bits, dtype=np.int64)
    return bits[symbols % len(bits)]


def baseband(satellite, samples, rng):
    """Complex baseband of one satellite, unit noise per component assumed."""
    sample = np.arange(samples)
    positions = satellite.position(sample)
    amplitude = math.sqrt(2.0 * 10.0 ** (satellite.cn0 / 10.0) / SAMPLE_RATE)
    rotation = np.exp(2j * np.pi * satellite.phase(sample))
    data = _data_bits(satellite, positions, rng)

    if satellite.band == L1:
        bits = _code_bits(codes.CA, satellite.prn, positions) ^ data
        return amplitude * (1 - 2 * bits) * rotation
    if satellite.band == L2:
        cm = _code_bits(codes.L2CM, satellite.prn, positions) ^ data
        cl = _code_bits(codes.L2CL, satellite.prn, positions)
        even = (np.floor(positions).astype(np.int64) & 1) == 0
        bits = np.where(even, cm, cl)
        return amplitude * (1 - 2 * bits) * rotation
    in_phase = _code_bits(codes.L5I, satellite.prn, positions) ^ data
    quadrature = _code_bits(codes.L5Q, satellite.prn, positions)
    return amplitude / math.sqrt(2.0) * ((1 - 2 * in_phase) + 1j * (1 - 2 * quadrature)) * rotation


def quantize(values, threshold):
    """2-bit codes: bit 1 the sign, bit 0 the magnitude above the threshold."""
    sign = (values < 0).astype(np.uint8)
    magnitude = (np.abs(values) > threshold).astype(np.uint8)
    return (sign << 1) | magnitude


def synthesize(satellites, samples, seed=0, threshold=1.0, noise=True):
    """I and Q codes of the three bands, [(i_codes, q_codes)] for L1, L2 and L5.

    Noise has unit variance per component, so cn0 (dB-Hz) sets the signal
    amplitude. The threshold of the magnitude bit is in units of that noise.
    """
    rng = np.random.default_rng(seed)
    bands = []
    for band in (L1, L2, L5):
        signal = np.zeros(samples, dtype=np.complex128)
        for satellite in satellites:
            if satellite.band == band:
                signal += baseband(satellite, samples, rng)
        if noise:
            signal += rng.standard_normal(samples) + 1j * rng.standard_normal(samples)
        bands.append((quantize(signal.real, threshold), quantize(signal.imag, threshold)))
    return bands


def channel_words(satellite, code_type, sample, spacing=16, slew=0):
    """cfg words 0 to 7 of a channel tracking a satellite from a sample index on.

    sample is normally the first sample of the block whose pass first uses the
    channel (2048 times the block index).
    """
    position = float(satellite.position(sample))
    step = math.floor(position)
    code_phase = int((position - step) * 2.0 ** 32)
    scale = satellite.step_rate() * (1.0 + satellite.doppler / CARRIER[satellite.band]) / SAMPLE_RATE
    code_rate = int(round(scale * 2.0 ** 32))

    phase = float(satellite.phase(sample)) + (0.25 if code_type == codes.L5Q else 0.0)
    cycles = math.floor(phase)
    carr_phase = int((phase - cycles) * 2.0 ** 32) & 0xFFFFFFFF
    carr_rate = int(round(satellite.doppler / SAMPLE_RATE * 2.0 ** 32))

    init = codes.code_init(code_type, satellite.prn)
    state, gen_count, nh_index, window = codes.channel_code_state(code_type, init, step)
    return pack_state(carr_phase=carr_phase, carr_rate=carr_rate, code_phase=code_phase,
                      code_rate=code_rate, carr_cycles=cycles, slew=slew, code_state=state,
                      nh_index=nh_index, code_init=init, code_type=code_type,
                      band=satellite.band, gen_count=gen_count, window=window, spacing=spacing)


def channel_writes(word, partition, channel, cfg_words, enable=True):
    """Register writes (word, address, data) that load a channel and enable it."""
    base = (partition << 12) | (channel << 6)
    writes = [(word, base | index, value) for index, value in enumerate(cfg_words)]
    if enable:
        writes.append((word, base | 8, 1))
    return writes
