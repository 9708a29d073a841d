"""Bit-exact reference model of the tracking correlator."""

from . import codes
from .measure import Measurement, ObservationBanks, pack_record, unpack_record
from .partition import Dump, Partition, pack_state, run_turn
from .synth import Satellite, channel_words, channel_writes, synthesize
from .top import Result, Tracker, pack_words, record_words, run

__all__ = [
    "codes", "Dump", "Measurement", "ObservationBanks", "Partition", "Result", "Satellite",
    "Tracker", "channel_words", "channel_writes", "pack_record", "pack_state", "pack_words",
    "record_words", "run", "run_turn", "synthesize", "unpack_record",
]
