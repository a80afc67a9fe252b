# ----------------------------------------------------------------------------
# fixed.py : integer operators for rounding and saturation
# ----------------------------------------------------------------------------


def rshift_round(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return low if value < low else high if value > high else value


def clip(value, low, high):
    return low if value < low else high if value > high else value


def bitlen(value):
    return value.bit_length()


def to_unsigned(value, width):
    return value & ((1 << width) - 1)
