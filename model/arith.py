# ==========================================================================
# arith.py : integer rounding, saturation and reciprocal helpers
# ==========================================================================

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    """Shift right by `shift` rounding to nearest, ties to even; shift left if negative."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def bit_length(value):
    return abs(value).bit_length()


def isqrt_floor(value):
    if value <= 0:
        return 0
    root = 0
    bit = 1 << ((value.bit_length() - 1) & ~1)
    while bit:
        if value >= root + bit:
            value -= root + bit
            root = (root >> 1) + bit
        else:
            root >>= 1
        bit >>= 2
    return root


# --------------------------------------------------------------------------
# Reciprocal unit
# --------------------------------------------------------------------------

SEED_BITS = 7
MANTISSA_BITS = 18
RECIPROCAL_FRACTION = 17


def seed_table():
    # Entry i is 2^17 / (1 + (i + 0.5) / 128) rounded, which is never a tie.
    table = []
    for index in range(1 << SEED_BITS):
        divisor = 257 + 2 * index
        table.append((2 * (1 << 25) + divisor) // (2 * divisor))
    return table


SEED_TABLE = seed_table()


def reciprocal(value):
    """Return (mantissa, exponent) with 1/value close to mantissa * 2^-(17 + exponent)."""
    if value <= 0:
        raise ValueError("reciprocal of a non-positive value")
    exponent = value.bit_length() - 1
    if exponent >= MANTISSA_BITS - 1:
        mantissa = value >> (exponent - (MANTISSA_BITS - 1))
    else:
        mantissa = value << ((MANTISSA_BITS - 1) - exponent)
    index = (mantissa >> (MANTISSA_BITS - 1 - SEED_BITS)) & ((1 << SEED_BITS) - 1)
    seed = SEED_TABLE[index]

    # one Newton-Raphson step, y1 = y0 (2 - m y0)
    product = mantissa * seed
    correction = ((1 << 35) - product) >> 17
    result = round_shift(seed * correction, 17)
    return result, exponent
