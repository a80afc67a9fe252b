# ----------------------------------------------------------------------------
# engine.py : regeneration, matched filter, demapping, error terms
# ----------------------------------------------------------------------------

from dataclasses import dataclass

from .fixed import clip, rshift_round, sat
from .tables import COEFFICIENTS, COS, SIN

SLOT_SAMPLES = 1024
SLOT_SYMBOLS = 512
BURST_SYMBOLS = 472
ZERO = (0, 0)


@dataclass
class Demodulation:
    y: list            # own signal plus residual, n = 0..1023
    d: list            # derotated, n = 0..1023
    matched: dict      # M[q], q = -2..1022
    symbols: list      # s[j], j = 0..511
    decisions: list    # hat[j] inside the burst, None outside
    amplitude_sum: tuple
    timing_sum: int
    frequency_sum: int


def rotations(parameters):
    phase = parameters.phase
    step = parameters.frequency
    table = []
    for n in range(SLOT_SAMPLES):
        index = ((phase + step * n) & 0xFFFF) >> 6
        table.append((COS[index], SIN[index]))
    return table


def regenerate(parameters, symbols, rotation_table, detail=None):
    if not parameters.active or symbols is None:
        return [ZERO] * SLOT_SAMPLES
    taps = COEFFICIENTS[parameters.fraction]
    whole = parameters.whole_delay
    limited = [(clip(s[0], -64, 64), clip(s[1], -64, 64)) for s in symbols]
    a_re, a_im = parameters.amplitude
    pulse = []
    weight = []
    output = []
    for n in range(SLOT_SAMPLES):
        # SUM[n] over the even positions z[2j] only
        sum_re = 0
        sum_im = 0
        base = n - whole + 3
        for i in range(8):
            position = base - i
            if position & 1 or position < 0 or position > 1022:
                continue
            b_re, b_im = limited[position >> 1]
            sum_re += taps[i] * b_re
            sum_im += taps[i] * b_im
        u_re = sat(rshift_round(sum_re, 4), 13)
        u_im = sat(rshift_round(sum_im, 4), 13)

        cs, sn = rotation_table[n]
        w_re = sat(rshift_round(a_re * cs - a_im * sn, 11), 12)
        w_im = sat(rshift_round(a_re * sn + a_im * cs, 11), 12)

        g_re = sat(rshift_round(u_re * w_re - u_im * w_im, 10), 16)
        g_im = sat(rshift_round(u_re * w_im + u_im * w_re, 10), 16)
        pulse.append((u_re, u_im))
        weight.append((w_re, w_im))
        output.append((g_re, g_im))
    if detail is not None:
        detail["u"] = pulse
        detail["w"] = weight
    return output


def demodulate(parameters, regenerated, residual, rotation_table):
    taps = COEFFICIENTS[parameters.fraction]
    whole = parameters.whole_delay
    a_re, a_im = parameters.amplitude
    shift = parameters.soft_shift
    first = parameters.start
    last = parameters.start + BURST_SYMBOLS - 1

    # Own signal and derotation
    y = []
    d = []
    for n in range(SLOT_SAMPLES):
        y_re = sat(regenerated[n][0] + residual[n][0], 16)
        y_im = sat(regenerated[n][1] + residual[n][1], 16)
        cs, sn = rotation_table[n]
        d_re = sat(rshift_round(y_re * cs + y_im * sn, 11), 16)
        d_im = sat(rshift_round(y_im * cs - y_re * sn, 11), 16)
        y.append((y_re, y_im))
        d.append((d_re, d_im))

    # Matched filter at symbol points and midpoints
    matched = {}
    for q in range(-2, SLOT_SAMPLES - 1):
        sum_re = 0
        sum_im = 0
        base = q + whole - 3
        for i in range(8):
            position = base + i
            if 0 <= position < SLOT_SAMPLES:
                sum_re += taps[i] * d[position][0]
                sum_im += taps[i] * d[position][1]
        matched[q] = (sat(rshift_round(sum_re, 9), 16), sat(rshift_round(sum_im, 9), 16))

    # Soft demapping and error terms
    symbols = []
    decisions = []
    amplitude_re = 0
    amplitude_im = 0
    timing_sum = 0
    frequency_sum = 0
    previous_q = None
    for j in range(SLOT_SYMBOLS):
        m_re, m_im = matched[2 * j]
        v_re = m_re * a_re + m_im * a_im
        v_im = m_im * a_re - m_re * a_im
        if not first <= j <= last:
            symbols.append(ZERO)
            decisions.append(None)
            continue
        symbols.append((sat(rshift_round(v_re, shift), 8), sat(rshift_round(v_im, shift), 8)))
        h_re = 1 if v_re >= 0 else -1
        h_im = 1 if v_im >= 0 else -1
        decisions.append((h_re, h_im))

        q_re = m_re * h_re + m_im * h_im
        q_im = m_im * h_re - m_re * h_im
        amplitude_re += q_re
        amplitude_im += q_im

        mid_re, mid_im = matched[2 * j - 1]
        prior_re, prior_im = matched[2 * j - 2]
        timing_sum += mid_re * (m_re - prior_re) + mid_im * (m_im - prior_im)

        if j > first:
            frequency_sum += q_im * previous_q[0] - q_re * previous_q[1]
        previous_q = (q_re, q_im)

    return Demodulation(y, d, matched, symbols, decisions, (amplitude_re, amplitude_im), timing_sum, frequency_sum)
