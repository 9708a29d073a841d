"""Bit-exact reference model of the tracking correlator."""

from . import codes, cycles
from .measure import (Measurement, ObservationBanks, block_float, block_float_values, entry_block_float,
                      pack_block_float, pack_record, unpack_block_float, unpack_record,
                      words_block_float)
from .cycles import PartitionCycles
from .partition import Dump, Partition, pack_state, run_turn
from .synth import Satellite, channel_words, channel_writes, synthesize
from .top import Result, Tracker, pack_words, record_words, run

__all__ = [
    "codes", "cycles", "Dump", "Measurement", "ObservationBanks", "Partition", "PartitionCycles", "Result", "Satellite",
    "Tracker", "block_float", "block_float_values", "channel_words", "channel_writes",
    "entry_block_float", "pack_block_float", "pack_record", "pack_state", "pack_words",
    "record_words", "run", "run_turn", "synthesize", "unpack_block_float", "unpack_record",
    "words_block_float",
]
