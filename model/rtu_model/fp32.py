# FP32 arithmetic

import struct
from dataclasses import dataclass

SIGN = 0x80000000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
MAXFLOAT = 0x7F7FFFFF
MINNORMAL = 0x00800000
QUIET_NAN = 0x7FC00000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000

# Operand classes after decoding
ZERO = "zero"
FINITE = "finite"
INFINITE = "infinite"
NAN = "nan"

# Rounding directions on the real line
NEAREST = "nearest"
DOWN = "down"
UP = "up"

# Plane faults, used only by the case generator to prove a ray's sensitivity
FLIP = "flip"
NO_CARRY = "no_carry"
FALSE_CARRY = "false_carry"


@dataclass(frozen=True)
class PlaneFault:
    """One plane (axis and role) computed wrongly in every box test of a ray."""
    axis: int
    exit: bool
    kind: str


def decode(bits):
    """Return (class, sign, significand, exponent), value = significand * 2**exponent.

    Subnormal inputs read as a zero of the same sign.
    """
    bits &= 0xFFFFFFFF
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return (NAN if fraction else INFINITE, sign, 0, 0)
    if exponent == 0:
        return (ZERO, sign, 0, 0)
    return (FINITE, sign, fraction | 0x800000, exponent - 150)


def flush(bits):
    """Apply the input rule: a subnormal reads as a zero of its sign."""
    bits &= 0xFFFFFFFF
    if (bits >> 23) & 0xFF == 0:
        return bits & SIGN
    return bits


def is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x7FFFFF) != 0


def to_float(bits):
    """Exact Python value of an FP32 pattern, after the input flush."""
    return struct.unpack("<f", struct.pack("<I", flush(bits)))[0]


def fp_greater(a, b):
    return to_float(a) > to_float(b)


def fp_less(a, b):
    return to_float(a) < to_float(b)


def round_significand(sign, magnitude, exponent, direction):
    """Round sign * magnitude * 2**exponent to 24 bits with unbounded exponent.

    Returns (significand, exponent) with significand in [2**23, 2**24).
    """
    shift = magnitude.bit_length() - 24
    if shift <= 0:
        return magnitude << -shift, exponent + shift

    kept = magnitude >> shift
    rest = magnitude - (kept << shift)
    half = 1 << (shift - 1)

    # pick the increment for this direction
    if rest == 0:
        increment = False
    elif direction == NEAREST:
        increment = rest > half or (rest == half and (kept & 1) == 1)
    elif direction == DOWN:
        increment = sign == 1
    else:
        increment = sign == 0

    if increment:
        kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    return kept, exponent + shift


def encode(sign, significand, exponent):
    """Pack a normal value; the caller has checked the range."""
    biased = exponent + 23 + 127
    return (sign << 31) | (biased << 23) | (significand & 0x7FFFFF)


def round_nearest(sign, magnitude, exponent):
    """Round to nearest even, flush results below 2**-126 to a signed zero."""
    if magnitude == 0:
        return POSITIVE_ZERO
    significand, shifted = round_significand(sign, magnitude, exponent, NEAREST)
    biased = shifted + 23 + 127
    if biased <= 0:
        return sign << 31
    if biased >= 255:
        return (sign << 31) | POSITIVE_INFINITY
    return encode(sign, significand, shifted)


def alter_carry(magnitude, significand, shifted, fault, complement):
    """Apply a carry fault to a rounded significand.

    A difference in which c outweighs q * s is formed in the datapath as a
    complemented sum whose +1 joins the rounding increment, so an exact power
    of two there also carries into the exponent.
    """
    shift = magnitude.bit_length() - 24
    truncated = magnitude >> shift if shift > 0 else magnitude << -shift
    exact = shift <= 0 or magnitude & ((1 << shift) - 1) == 0
    carried = truncated == 0xFFFFFF and significand == 0x800000
    if complement and exact and truncated == 0x800000:
        carried = True

    # drop the carry: the exponent stays and the fraction wraps to zero
    if fault == NO_CARRY and carried:
        return significand, shifted - 1

    # carry out of an all-ones significand that was not incremented
    if fault == FALSE_CARRY and significand == 0xFFFFFF and not (complement and exact):
        return significand, shifted + 1
    return significand, shifted


def round_directed(sign, magnitude, exponent, round_up, fault=None, complement=False):
    """Round toward plus infinity (round_up) or minus infinity, with the plane FTZ rule."""
    if magnitude == 0:
        return POSITIVE_ZERO
    if fault == FLIP:
        round_up = not round_up
    direction = UP if round_up else DOWN
    significand, shifted = round_significand(sign, magnitude, exponent, direction)
    if fault in (NO_CARRY, FALSE_CARRY):
        significand, shifted = alter_carry(magnitude, significand, shifted, fault, complement)
    biased = shifted + 23 + 127

    # nonzero magnitude below 2**-126
    if biased <= 0:
        away = (sign == 0) == round_up
        if away:
            return (sign << 31) | MINNORMAL
        return sign << 31

    # overflow toward or away from the rounding direction
    if biased >= 255:
        away = (sign == 0) == round_up
        if away:
            return (sign << 31) | POSITIVE_INFINITY
        return (sign << 31) | MAXFLOAT

    return encode(sign, significand, shifted)


def add_exact(sign_a, magnitude_a, exponent_a, sign_b, magnitude_b, exponent_b):
    """Exact sum of two finite values, as (sign, magnitude, exponent)."""
    exponent = min(exponent_a, exponent_b)
    value_a = magnitude_a << (exponent_a - exponent)
    value_b = magnitude_b << (exponent_b - exponent)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total < 0:
        return 1, -total, exponent
    return 0, total, exponent


def fp_sub(a: int, b: int) -> int:
    """a - b, rounded to nearest even with FTZ; an exact zero difference is +0."""
    class_a, sign_a, magnitude_a, exponent_a = decode(a)
    class_b, sign_b, magnitude_b, exponent_b = decode(b)
    sign_b ^= 1

    # special operands
    if class_a == NAN or class_b == NAN:
        return QUIET_NAN
    if class_a == INFINITE and class_b == INFINITE:
        if sign_a != sign_b:
            return QUIET_NAN
        return (sign_a << 31) | POSITIVE_INFINITY
    if class_a == INFINITE:
        return (sign_a << 31) | POSITIVE_INFINITY
    if class_b == INFINITE:
        return (sign_b << 31) | POSITIVE_INFINITY

    sign, magnitude, exponent = add_exact(sign_a, magnitude_a, exponent_a,
                                          sign_b, magnitude_b, exponent_b)
    return round_nearest(sign, magnitude, exponent)


def fp_mul(a: int, b: int) -> int:
    """a * b, rounded to nearest even with FTZ."""
    class_a, sign_a, magnitude_a, exponent_a = decode(a)
    class_b, sign_b, magnitude_b, exponent_b = decode(b)
    sign = sign_a ^ sign_b

    # special operands
    if class_a == NAN or class_b == NAN:
        return QUIET_NAN
    if class_a == INFINITE or class_b == INFINITE:
        if class_a == ZERO or class_b == ZERO:
            return QUIET_NAN
        return (sign << 31) | POSITIVE_INFINITY
    if class_a == ZERO or class_b == ZERO:
        return sign << 31

    return round_nearest(sign, magnitude_a * magnitude_b, exponent_a + exponent_b)


def setup_s(e: int, d: int) -> int:
    """s = 2**(e - 127) * d as an exact exponent shift, then RNE with FTZ."""
    class_d, sign, magnitude, exponent = decode(d)
    if class_d == NAN:
        return QUIET_NAN
    if class_d == INFINITE:
        return (sign << 31) | POSITIVE_INFINITY
    if class_d == ZERO:
        return sign << 31
    return round_nearest(sign, magnitude, exponent + (e & 0xFF) - 127)


def setup_c(p: int, o: int, d: int) -> int:
    """c = (p - o) * d, each operation rounded to nearest even with FTZ."""
    return fp_mul(fp_sub(p, o), d)


def plane(q: int, s: int, c: int, round_up: bool, fault=None) -> int:
    """q * s + c computed exactly and rounded once in the given direction."""
    q &= 0xFF
    class_s, sign_s, magnitude_s, exponent_s = decode(s)
    class_c, sign_c, magnitude_c, exponent_c = decode(c)

    # special operands
    if class_s == NAN or class_c == NAN:
        return QUIET_NAN
    if class_s == INFINITE:
        if q == 0:
            return QUIET_NAN
        if class_c == INFINITE and sign_c != sign_s:
            return QUIET_NAN
        return (sign_s << 31) | POSITIVE_INFINITY
    if class_c == INFINITE:
        return (sign_c << 31) | POSITIVE_INFINITY

    # exact sum of finite parts
    product = q * magnitude_s
    if product == 0:
        if class_c == ZERO:
            return POSITIVE_ZERO
        return round_directed(sign_c, magnitude_c, exponent_c, round_up, fault,
                              sign_s != sign_c)
    if class_c == ZERO:
        return round_directed(sign_s, product, exponent_s, round_up, fault)
    sign, magnitude, exponent = add_exact(sign_s, product, exponent_s,
                                          sign_c, magnitude_c, exponent_c)
    complement = sign_s != sign_c and sign == sign_c
    return round_directed(sign, magnitude, exponent, round_up, fault, complement)


def axis_planes(qlo, qhi, s, c, negative, entry_fault=None, exit_fault=None):
    """Return (entry, exit) of one axis with NaN planes read as infinities."""
    if negative:
        entry = plane(qhi, s, c, False, entry_fault)
        exit_ = plane(qlo, s, c, True, exit_fault)
    else:
        entry = plane(qlo, s, c, False, entry_fault)
        exit_ = plane(qhi, s, c, True, exit_fault)
    if is_nan(entry):
        entry = NEGATIVE_INFINITY
    if is_nan(exit_):
        exit_ = POSITIVE_INFINITY
    return entry, exit_


def test_child(qlo: tuple, qhi: tuple, s: tuple, c: tuple, dir_sign: tuple,
               tmin: int, tmax: int, fault: PlaneFault = None) -> tuple:
    """Slab test of one child box; returns (hit, entry distance, exit distance)."""
    tnear = flush(tmin)
    tfar = flush(tmax)
    near_value = to_float(tnear)
    far_value = to_float(tfar)

    # fold axes left to right, replacing only on a strict change
    for axis in range(3):
        entry_fault = None
        exit_fault = None
        if fault is not None and fault.axis == axis:
            if fault.exit:
                exit_fault = fault.kind
            else:
                entry_fault = fault.kind
        entry, exit_ = axis_planes(qlo[axis], qhi[axis], s[axis], c[axis],
                                   dir_sign[axis] & 1, entry_fault, exit_fault)
        entry_value = to_float(entry)
        exit_value = to_float(exit_)
        if entry_value > near_value:
            tnear = entry
            near_value = entry_value
        if exit_value < far_value:
            tfar = exit_
            far_value = exit_value

    hit = near_value <= far_value
    return hit, tnear, tfar
