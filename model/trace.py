# ----------------------------------------------------------------------------
# trace.py : intermediate signals of one slot, pass and engine
# ----------------------------------------------------------------------------

import argparse
import os
import sys

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.engine import SLOT_SAMPLES
from model.fixed import to_unsigned
from model.generate_cases import CASES_DIRECTORY, read_engine_count, read_stream
from model.registers import Settings
from model.slot import trace_slot
from model.stream import frame_slots

# Signal name, width in bits, description
SIGNALS = {
    "g": (16, "regenerated sample g[n]"),
    "u": (13, "pulse sum u[n]"),
    "w": (12, "rotated amplitude w[n]"),
    "r": (16, "residual r[n]"),
    "y": (16, "own signal plus residual y[n]"),
    "d": (16, "derotated sample d[n]"),
    "M": (16, "matched filter M[q], q = -2..1022"),
    "s": (8, "soft symbol s[j]"),
    "hat": (2, "hard decision hat[j] inside the burst"),
    "A": (48, "amplitude accumulator"),
    "E_t": (48, "timing accumulator"),
    "E_f": (48, "frequency accumulator"),
    "before": (79, "parameters used in the pass"),
    "after": (79, "parameters after the update"),
    "C1": (18, "first-half correlation C1[m]"),
    "C2": (18, "second-half correlation C2[m]"),
    "C": (19, "correlation C[m]"),
    "P": (19, "metric P[m]"),
    "ghost": (1, "ghost flag of start m"),
    "seeds": (79, "seed parameters of every engine"),
}


def text(value, width, radix):
    if radix == "dec":
        return str(value)
    return "%0*x" % ((width + 3) // 4, to_unsigned(value, width))


def complex_lines(values, width, radix, first_index=0):
    return ["%5d %s %s" % (first_index + n, text(v[0], width, radix), text(v[1], width, radix))
            for n, v in enumerate(values)]


def parameter_lines(parameters, radix):
    fields = [
        ("active", parameters.active, 1),
        ("start", parameters.start, 9),
        ("delay", parameters.delay, 8),
        ("frequency", parameters.frequency, 16),
        ("phase", parameters.phase, 16),
        ("amplitude_i", parameters.amplitude[0], 12),
        ("amplitude_q", parameters.amplitude[1], 12),
        ("soft_shift", parameters.soft_shift, 5),
    ]
    lines = ["%-12s %s" % (name, text(value, width, radix)) for name, value, width in fields]
    lines.append("%-12s %020x" % ("word", parameters.word()))
    return lines


def signal_lines(acquisition, record, pass_number, engine, name, radix):
    width = SIGNALS[name][0]

    # Acquisition signals
    if name in ("C1", "C2", "C"):
        values = {"C1": acquisition.first_half, "C2": acquisition.second_half, "C": acquisition.correlation}[name]
        return complex_lines(values, width, radix)
    if name == "P":
        return ["%5d %s" % (m, text(v, width, radix)) for m, v in enumerate(acquisition.metric)]
    if name == "ghost":
        return ["%5d %d" % (m, v) for m, v in enumerate(acquisition.ghosts)]
    if name == "seeds":
        lines = []
        for k, seed in enumerate(acquisition.seeds):
            lines.append("engine %d  metric %s" % (k, text(acquisition.seed_metrics[k], 19, radix)))
            lines += ["  " + line for line in parameter_lines(seed, radix)]
        return lines

    # Pass signals
    entry = record[pass_number - 1]
    if name == "r":
        return complex_lines(entry["residual"], width, radix)
    if name == "before":
        return parameter_lines(entry["parameters"][engine], radix)
    if name == "after":
        return parameter_lines(entry["updated"][engine], radix)
    if name == "g":
        return complex_lines(entry["regenerated"][engine], width, radix)
    if name in ("u", "w"):
        detail = entry["details"][engine].get(name)
        if detail is None:
            return ["engine %d regenerates zero in pass %d" % (engine, pass_number)]
        return complex_lines(detail, width, radix)

    result = entry["results"][engine]
    if result is None:
        return ["engine %d is inactive" % engine]
    if name == "y":
        return complex_lines(result.y, width, radix)
    if name == "d":
        return complex_lines(result.d, width, radix)
    if name == "M":
        return complex_lines([result.matched[q] for q in range(-2, SLOT_SAMPLES - 1)], width, radix, first_index=-2)
    if name == "s":
        return complex_lines(result.symbols, width, radix)
    if name == "hat":
        return ["%5d %+d %+d" % (j, h[0], h[1]) for j, h in enumerate(result.decisions) if h is not None]
    if name == "A":
        return ["re %s" % text(result.amplitude_sum[0], width, radix), "im %s" % text(result.amplitude_sum[1], width, radix)]
    if name == "E_t":
        return [text(result.timing_sum, width, radix)]
    if name == "E_f":
        return [text(result.frequency_sum, width, radix)]
    raise KeyError(name)


def trace_case(case, slot_index, cases_directory=CASES_DIRECTORY, settings=None):
    directory = os.path.join(cases_directory, case)
    engine_count = read_engine_count(directory)
    slots, _, _ = frame_slots(read_stream(os.path.join(directory, "input.hex")))
    if not 0 <= slot_index < len(slots):
        raise SystemExit("case %s has %d processed slots" % (case, len(slots)))
    acquisition, record = trace_slot(slots[slot_index], settings or Settings(), engine_count)
    return engine_count, acquisition, record


def main(arguments=None):
    parser = argparse.ArgumentParser(
        description="Print an intermediate signal of one slot, pass and engine.",
        epilog="signals: " + ", ".join("%s (%s)" % (name, info[1]) for name, info in SIGNALS.items()),
    )
    parser.add_argument("case", help="case folder name in tests/cases")
    parser.add_argument("slot", type=int, help="processed slot, from 0")
    parser.add_argument("pass_number", metavar="pass", type=int, help="pass, 1 to 4")
    parser.add_argument("engine", type=int, help="engine index")
    parser.add_argument("--signal", required=True, choices=list(SIGNALS))
    parser.add_argument("--format", choices=("hex", "dec"), default="hex")
    parser.add_argument("--cases", default=CASES_DIRECTORY, help="folder of the cases")
    options = parser.parse_args(arguments)

    if not 1 <= options.pass_number <= 4:
        parser.error("pass must be 1 to 4")
    engine_count, acquisition, record = trace_case(options.case, options.slot, options.cases)
    if not 0 <= options.engine < engine_count:
        parser.error("engine must be 0 to %d" % (engine_count - 1))
    lines = signal_lines(acquisition, record, options.pass_number, options.engine, options.signal, options.format)
    try:
        print("\n".join(lines))
    except BrokenPipeError:
        sys.stderr.close()


if __name__ == "__main__":
    main()
