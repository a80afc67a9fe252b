# ----------------------------------------------------------------------------
# stream.py : slot framing and the block's outputs for a sample stream
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

from .fixed import to_unsigned
from .registers import published_words
from .slot import process_slot

SLOT_SAMPLES = 1024
SLOT_SYMBOLS = 512


@dataclass
class SlotResult:
    samples: list          # x[n] as (I, Q)
    residual: list         # r[n] of the final pass as (I, Q)
    beats: list            # (tuser, tdata) for j = 0..511, empty without users
    mask: int              # active engines
    words: list            # USERS, then POSITION, FREQUENCY, AMPLITUDE, METRIC of each engine
    acquisition: object = None
    parameters: list = None
    symbols: list = None


@dataclass
class StreamResult:
    slots: list = field(default_factory=list)
    frame_errors: list = field(default_factory=list)   # index of the sample that ended each discarded slot
    dropped_samples: int = 0


def frame_slots(stream):
    slots = []
    errors = []
    dropped = 0
    current = []
    resync = False
    for index, (sample, last) in enumerate(stream):
        if resync:
            dropped += 1
            if last:
                resync = False
            continue
        current.append(sample)
        position = len(current) - 1
        if last and position < SLOT_SAMPLES - 1:
            errors.append(index)
            current = []
        elif position == SLOT_SAMPLES - 1 and not last:
            errors.append(index)
            current = []
            resync = True
        elif position == SLOT_SAMPLES - 1:
            slots.append(current)
            current = []
    return slots, errors, dropped


def beats_for(symbols, mask, engine_count):
    if mask == 0:
        return []
    beats = []
    for j in range(SLOT_SYMBOLS):
        data = 0
        for k in range(engine_count):
            if mask >> k & 1:
                s_re, s_im = symbols[k][j]
                data |= (to_unsigned(s_im, 8) << 8 | to_unsigned(s_re, 8)) << (16 * k)
        beats.append((mask, data))
    return beats


def run_slot(samples, settings, engine_count):
    acquisition, residual, symbols, parameters = process_slot(samples, settings, engine_count)
    mask = sum(p.active << k for k, p in enumerate(parameters))
    words = published_words(parameters, acquisition.seed_metrics)
    beats = beats_for(symbols, mask, engine_count)
    return SlotResult(samples, residual, beats, mask, words, acquisition, parameters, symbols)


def run_stream(stream, settings, engine_count):
    slots, errors, dropped = frame_slots(stream)
    result = StreamResult(frame_errors=errors, dropped_samples=dropped)
    if not settings.enable:
        return result
    for samples in slots:
        result.slots.append(run_slot(samples, settings, engine_count))
    return result
