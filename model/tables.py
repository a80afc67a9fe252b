# ----------------------------------------------------------------------------
# tables.py : unique word, pulse coefficients, sine table, CORDIC
# ----------------------------------------------------------------------------

import math

# Unique word
UW = 0xC0FE086D65C14198
UW_SYMBOLS = [(1 - 2 * ((UW >> (2 * k)) & 1), 1 - 2 * ((UW >> (2 * k + 1)) & 1)) for k in range(32)]

# Pulse coefficients c[mu][i]
COEFFICIENTS = (
    (-32, -20, 142, 256, 142, -20, -32, 13),
    (-29, -25, 130, 255, 154, -14, -34, 12),
    (-25, -30, 118, 254, 165, -7, -37, 10),
    (-22, -34, 106, 251, 176, 1, -39, 8),
    (-19, -38, 94, 248, 187, 9, -41, 6),
    (-15, -40, 82, 243, 197, 18, -43, 4),
    (-12, -42, 71, 237, 207, 28, -44, 1),
    (-8, -43, 59, 231, 215, 38, -44, -2),
    (-5, -44, 48, 224, 224, 48, -44, -5),
    (-2, -44, 38, 215, 231, 59, -43, -8),
    (1, -44, 28, 207, 237, 71, -42, -12),
    (4, -43, 18, 197, 243, 82, -40, -15),
    (6, -41, 9, 187, 248, 94, -38, -19),
    (8, -39, 1, 176, 251, 106, -34, -22),
    (10, -37, -7, 165, 254, 118, -30, -25),
    (12, -34, -14, 154, 255, 130, -25, -29),
)

# Sine table, 1024 entries of amplitude 2047
# The float evaluation ends in an integer table. No entry lies near a
# rounding tie, which tests/test_model.py checks, so the rounding is exact.
TABLE_SIZE = 1024
TABLE_AMPLITUDE = 2047
COS = tuple(round(TABLE_AMPLITUDE * math.cos(2 * math.pi * k / TABLE_SIZE)) for k in range(TABLE_SIZE))
SIN = tuple(round(TABLE_AMPLITUDE * math.sin(2 * math.pi * k / TABLE_SIZE)) for k in range(TABLE_SIZE))


def rotation(phase):
    index = (phase & 0xFFFF) >> 6
    return (COS[index], SIN[index])


# Vectoring CORDIC, angle in 2^-16 of a turn
ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)


def cordic_angle(x, y):
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(14):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return ((z + 32768) % 65536) - 32768
