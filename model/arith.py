# ============================================================================
# arith.py : bit-exact operations of the filter datapath
# ============================================================================

import math

from model.dfg import FRACTION, PIVOT_FLOOR, VMAX, VMIN, WIDTH

MASK = (1 << WIDTH) - 1


def sat(value):
    return VMAX if value > VMAX else VMIN if value < VMIN else value


def wrap(value):
    value &= MASK
    return value - (1 << WIDTH) if value >> (WIDTH - 1) else value


def round_shift(value, shift):
    """value / 2^shift rounded half up (shift >= 0)."""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


# ----------------------------------------------------------------------------
# tables
# ----------------------------------------------------------------------------

SINE_TABLE = [min(65535, round(65536 * math.sin(2 * math.pi * (k + 0.5) / 1024))) for k in range(256)]
# entry k is 2^25 over the top of its bin, rounded down, so that no pivot of the bin gets more
RECIP_TABLE = [(1 << 26) // (514 + 2 * k) for k in range(256)]


def sine_of_index(index):
    quadrant = (index >> 8) & 3
    k = index & 255
    value = SINE_TABLE[k] if quadrant in (0, 2) else SINE_TABLE[255 - k]
    return -value if quadrant >= 2 else value


def sincos(angle):
    index = (angle & MASK) >> 8
    return sine_of_index(index + 256), sine_of_index(index)


def recip(value):
    c = max(value, PIVOT_FLOOR)
    b = c.bit_length() - 1
    index = (c >> (b - 8)) & 255
    return RECIP_TABLE[index] >> (b - 8)


def mul(a, b, shift):
    return sat(round_shift(a * b, shift))


def add(values, op, rate_low, first, signs, rho):
    """Sum of the terms of an add op, given the operand values in term order."""
    acc = 0
    for term, value in zip(op.terms, values):
        if term.tu and first:
            continue
        if op.absval:
            value = abs(value)
        neg = term.neg
        if term.sym is not None and (signs >> term.sym) & 1:
            neg = not neg
        shift = term.shift + FRACTION + (term.rate if rate_low else 0) + (2 * rho if op.renorm else 0)
        scaled = value << shift
        acc = acc - scaled if neg else acc + scaled
    result = round_shift(acc, FRACTION)
    result = wrap(result) if op.wrap else sat(result)
    if op.floor is not None and result < op.floor:
        result = op.floor
    return result
