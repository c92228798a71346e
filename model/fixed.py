"""Fixed-point primitives shared by the synchronizer model."""

import math

import numpy as np

GOLAY_DELAYS = (1, 8, 2, 4, 16, 32, 64)
GOLAY_WEIGHTS = (-1, -1, -1, -1, 1, -1, -1)

CORDIC_STAGES = 14
CORDIC_GUARD_BITS = 2


def cordic_table(guard_bits=CORDIC_GUARD_BITS):
    """Stage angles in units of pi / 2^(15 + guard_bits)."""
    return tuple(round(math.atan(2.0 ** -i) * (32768 << guard_bits) / math.pi)
                 for i in range(CORDIC_STAGES))


CORDIC_ANGLES = cordic_table()


def golay_pair():
    """Ga128 and Gb128 as +1/-1 integer arrays, chip 1 first.

    The standard reads the recursion's output A7 and B7 backwards.
    """
    a = np.zeros(128, dtype=np.int64)
    b = np.zeros(128, dtype=np.int64)
    a[0] = 1
    b[0] = 1
    for delay, weight in zip(GOLAY_DELAYS, GOLAY_WEIGHTS):
        b_delayed = np.zeros(128, dtype=np.int64)
        b_delayed[delay:] = b[:-delay]
        a, b = weight * a + b_delayed, weight * a - b_delayed
    return a[::-1].copy(), b[::-1].copy()


def wrap(value, bits):
    """Two's complement wrap to a signed field."""
    mask = (1 << bits) - 1
    value &= mask
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def leading_one(value):
    """Index of the leading one of a non-negative integer, 0 for zero."""
    return max(value.bit_length() - 1, 0)


def magnitude(i, q):
    """max + min/4 + min/8 of the absolute parts, elementwise on arrays or on ints."""
    a = np.abs(i)
    b = np.abs(q)
    big = np.maximum(a, b)
    small = np.minimum(a, b)
    return big + (small >> 2) + (small >> 3)


def round_operands(values, shift):
    """Multiplier operands: rounded arithmetic shift, then saturation to -511..511."""
    if shift > 0:
        values = (values + (1 << (shift - 1))) >> shift
    return np.clip(values, -511, 511)


def normalize(x, y):
    """Shift a pair so that the leading one of max(|x|, |y|) lands on bit 18."""
    top = leading_one(max(abs(x), abs(y)))
    if top > 18:
        return x >> (top - 18), y >> (top - 18)
    return x << (18 - top), y << (18 - top)


def cordic_angle(x, y, stages=None, guard_bits=CORDIC_GUARD_BITS):
    """Angle of (x, y) in units of pi/32768, 16-bit wrapping.

    With a list in stages, the (x, y, z) after each stage is appended to it,
    with z in units of pi / 2^(15 + guard_bits).
    """
    angles = CORDIC_ANGLES if guard_bits == CORDIC_GUARD_BITS else cordic_table(guard_bits)
    width = 16 + guard_bits
    if x < 0:
        x, y, z = -x, -y, -(1 << (width - 1))
    else:
        z = 0
    for i in range(CORDIC_STAGES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angles[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angles[i]
        z = wrap(z, width)
        if stages is not None:
            stages.append((x, y, z))
    if guard_bits:
        z = (z + (1 << (guard_bits - 1))) >> guard_bits
    return wrap(z, 16)


def unwrap_and_combine(t1, t2, t3):
    """Unwrapped two- and three-segment angles and U = t1 + 2 t2u + 3 t3u."""
    t2u = t2 + 65536 * ((2 * t1 - t2 + 32768) >> 16)
    t3u = t3 + 65536 * ((3 * t1 - t3 + 32768) >> 16)
    return t2u, t3u, t1 + 2 * t2u + 3 * t3u
