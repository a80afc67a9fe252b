# ----------------------------------------------------------------------------
# slot.py : four passes of one slot, combiner and parameter update
# ----------------------------------------------------------------------------

from .acquisition import acquire
from .engine import SLOT_SAMPLES, demodulate, regenerate, rotations
from .fixed import bitlen, rshift_round, sat
from .parameters import phase_for, soft_shift_for

PASSES = 4
DELAY_MIN = -32
DELAY_MAX = 47


def update(parameters, demodulation, settings):
    if not parameters.active:
        return parameters
    a_re, a_im = parameters.amplitude
    size = bitlen(a_re * a_re + a_im * a_im)
    amplitude = (
        sat(rshift_round(demodulation.amplitude_sum[0] * settings.amplitude_gain, 16), 12),
        sat(rshift_round(demodulation.amplitude_sum[1] * settings.amplitude_gain, 16), 12),
    )
    correction = rshift_round(demodulation.timing_sum, size + settings.timing_shift)
    delay = min(max(parameters.delay - correction, DELAY_MIN), DELAY_MAX)
    frequency_scale = max(0, size + settings.frequency_shift - 3)
    frequency = sat(parameters.frequency + rshift_round(demodulation.frequency_sum, frequency_scale), 16)
    return parameters.replace(
        delay=delay,
        frequency=frequency,
        phase=phase_for(frequency, parameters.start),
        amplitude=amplitude,
        soft_shift=soft_shift_for(amplitude),
    )


def run_passes(samples, seeds, settings, record=None):
    engine_count = len(seeds)
    parameters = list(seeds)
    symbols = [None] * engine_count
    for pass_number in range(1, PASSES + 1):
        tables = [rotations(p) if p.active else None for p in parameters]
        details = [{} for _ in range(engine_count)]

        # Regeneration and combiner
        regenerated = []
        for k, p in enumerate(parameters):
            previous = symbols[k] if pass_number > 1 else None
            regenerated.append(regenerate(p, previous, tables[k], details[k]))
        residual = []
        for n in range(SLOT_SAMPLES):
            total_re = samples[n][0]
            total_im = samples[n][1]
            for g in regenerated:
                total_re -= g[n][0]
                total_im -= g[n][1]
            residual.append((sat(total_re, 16), sat(total_im, 16)))

        # Engines
        results = []
        for k, p in enumerate(parameters):
            if p.active:
                results.append(demodulate(p, regenerated[k], residual, tables[k]))
            else:
                results.append(None)
        if pass_number < PASSES:
            updated = [update(p, results[k], settings) if p.active else p for k, p in enumerate(parameters)]
        else:
            updated = list(parameters)

        if record is not None:
            record.append({
                "pass": pass_number,
                "parameters": list(parameters),
                "updated": updated,
                "regenerated": regenerated,
                "details": details,
                "residual": residual,
                "results": results,
            })
        for k, result in enumerate(results):
            symbols[k] = result.symbols if result is not None else None
        final_parameters = parameters
        parameters = updated
    return residual, symbols, final_parameters


def process_slot(samples, settings, engine_count):
    acquisition = acquire(samples, settings.threshold, engine_count)
    residual, symbols, final_parameters = run_passes(samples, acquisition.seeds, settings)
    return acquisition, residual, symbols, final_parameters


def trace_slot(samples, settings, engine_count):
    acquisition = acquire(samples, settings.threshold, engine_count)
    record = []
    run_passes(samples, acquisition.seeds, settings, record)
    return acquisition, record
