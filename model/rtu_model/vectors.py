# Arithmetic unit vectors

import argparse
import random
import struct
import sys

from . import fp32

SPECIALS = [
    0x00000000, 0x80000000,                      # zeros
    0x00000001, 0x807FFFFF, 0x00400000,          # subnormals
    0x00800000, 0x80800000, 0x00800001,          # smallest normals
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000,          # largest normals
    0x7F800000, 0xFF800000,                      # infinities
    0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FFFFFFF,  # NaNs
    0x3F800000, 0xBF800000, 0x3FFFFFFF, 0x40000000,
]


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def random_value(rng):
    """Draw an FP32 pattern, weighted toward the awkward classes."""
    kind = rng.randrange(10)
    sign = rng.randrange(2) << 31
    fraction = rng.getrandbits(23)
    if kind == 0:
        return rng.choice(SPECIALS)
    if kind == 1:
        return sign | fraction
    if kind == 2:
        return sign | (rng.randint(1, 3) << 23) | fraction
    if kind == 3:
        return sign | (rng.randint(250, 254) << 23) | fraction
    if kind in (4, 5):
        return sign | (rng.randint(1, 254) << 23) | fraction
    return sign | (rng.randint(110, 140) << 23) | fraction


def random_exponent(rng):
    kind = rng.randrange(4)
    if kind == 0:
        return rng.choice([0, 1, 126, 127, 128, 254, 255])
    if kind == 1:
        return rng.randrange(256)
    return rng.randint(115, 135)


def random_q(rng):
    if rng.randrange(5) == 0:
        return rng.choice([0, 1, 254, 255])
    return rng.randrange(256)


# Plane vectors

def plane_line(q, s, c, round_up):
    expected = fp32.plane(q, s, c, round_up)
    return "%02x %08x %08x %x %08x" % (q, s, c, int(round_up), expected)


def plane_corners(rng):
    cases = []

    # special operands against each other
    for s in SPECIALS:
        for c in (0x00000000, 0x80000000, 0x00000001, 0x7F800000, 0xFF800000,
                  0x7FC00000, 0x3F800000, 0xFF7FFFFF):
            for q in (0, 1, 255):
                cases.append((q, s, c, False))
                cases.append((q, s, c, True))

    # exact-zero sums of opposite signs
    for _ in range(24):
        q = rng.randint(1, 255)
        significand = rng.randint(1, 0xFFFF)
        exponent = rng.randint(-140, 100)
        s = fp32.round_nearest(rng.randrange(2), significand, exponent)
        product = fp32.decode(s)
        if product[0] != fp32.FINITE:
            continue
        c = fp32.round_nearest(product[1] ^ 1, q * product[2], product[3])
        cases.append((q, s, c, False))
        cases.append((q, s, c, True))

    # sums just below the smallest normal
    for _ in range(48):
        s = (rng.randrange(2) << 31) | (rng.randint(1, 3) << 23) | rng.getrandbits(23)
        c = ((s >> 31) ^ 1) << 31 | (rng.randint(1, 3) << 23) | rng.getrandbits(23)
        q = rng.choice([1, 1, 2, 3])
        cases.append((q, s, c, False))
        cases.append((q, s, c, True))
    for q, s, c in ((1, float_bits(1.5 * 2.0 ** -126), float_bits(-(2.0 ** -126))),
                    (1, float_bits(-1.5 * 2.0 ** -126), float_bits(2.0 ** -126)),
                    (2, float_bits(2.0 ** -126), float_bits(-(1.5 * 2.0 ** -126))),
                    (2, float_bits(-(2.0 ** -126)), float_bits(1.5 * 2.0 ** -126))):
        cases.append((q, s, c, False))
        cases.append((q, s, c, True))

    # overflow in both directions
    for _ in range(16):
        s = (rng.randrange(2) << 31) | (rng.randint(247, 254) << 23) | rng.getrandbits(23)
        c = (rng.randrange(2) << 31) | (rng.randint(250, 254) << 23) | rng.getrandbits(23)
        cases.append((255, s, c, False))
        cases.append((255, s, c, True))

    # rounding at the last place
    for _ in range(32):
        s = (rng.randrange(2) << 31) | (rng.randint(120, 134) << 23) | rng.getrandbits(23)
        c = (rng.randrange(2) << 31) | (rng.randint(100, 150) << 23) | rng.getrandbits(23)
        q = rng.choice([3, 5, 7, 127, 255])
        cases.append((q, s, c, False))
        cases.append((q, s, c, True))
    return cases


def plane_random(rng):
    return (random_q(rng), random_value(rng), random_value(rng), bool(rng.randrange(2)))


# Setup vectors

def setup_line(e, p, o, d):
    s = fp32.setup_s(e, d)
    c = fp32.setup_c(p, o, d)
    return "%02x %08x %08x %08x %08x %08x" % (e, p, o, d, s, c)


def setup_corners(rng):
    cases = []

    # exponent extremes against special directions
    for e in (0, 1, 2, 126, 127, 128, 253, 254, 255):
        for d in SPECIALS:
            cases.append((e, float_bits(1.0), float_bits(0.5), d))

    # special origins and node corners
    for p in SPECIALS:
        for o in SPECIALS:
            cases.append((127, p, o, float_bits(2.0)))

    # exact cancellation and tiny differences
    for _ in range(32):
        exponent = rng.choice([1, 2, rng.randint(1, 254)])
        p = (rng.randrange(2) << 31) | (exponent << 23) | rng.getrandbits(23)
        cases.append((rng.randrange(256), p, p, random_value(rng)))
        o = (p & 0xFF800000) | rng.getrandbits(23)
        cases.append((127, p, o, float_bits(1.0)))
        if (p >> 23) & 0xFF in (1, 2):
            cases.append((127, p, o ^ 0x80000000, float_bits(0.25)))

    # subtraction overflow
    cases.append((127, 0x7F7FFFFF, 0xFF7FFFFF, float_bits(1.0)))
    cases.append((127, 0xFF7FFFFF, 0x7F7FFFFF, float_bits(-1.0)))

    # products that round up to the smallest normal, or stay just below it
    found = 0
    while found < 24:
        a = (rng.randint(118, 126) << 23) | rng.getrandbits(23)
        target = 2.0 ** -126 / struct.unpack("<f", struct.pack("<I", a))[0]
        b = float_bits(target)
        for step in (-2, -1, 0, 1, 2):
            candidate = b + step
            _, _, magnitude_a, exponent_a = fp32.decode(a)
            _, _, magnitude_b, exponent_b = fp32.decode(candidate)
            limit = -126 - (exponent_a + exponent_b)
            if magnitude_a * magnitude_b < (1 << limit):
                sign = rng.randrange(2) << 31
                cases.append((127, a | sign, 0x00000000, candidate))
                found += 1
    return cases


def setup_random(rng):
    return (random_exponent(rng), random_value(rng), random_value(rng), random_value(rng))


# Tester vectors

def pack3(values, width):
    x, y, z = values
    return (z << (2 * width)) | (y << width) | x


def tester_line(qlo, qhi, s, c, dir_sign, tmin, tmax):
    hit, entry, exit_ = fp32.test_child(qlo, qhi, s, c, dir_sign, tmin, tmax)
    sign_bits = pack3(dir_sign, 1)
    return "%06x %06x %024x %024x %x %08x %08x %x %08x %08x" % (
        pack3(qlo, 8), pack3(qhi, 8), pack3(s, 32), pack3(c, 32), sign_bits,
        tmin, tmax, int(hit), entry, exit_)


def geometric_child(rng):
    """Build a child from a node and a ray aimed near it, so that hits are common."""
    e = [rng.randint(122, 126) for _ in range(3)]
    p = [rng.uniform(-4.0, 4.0) for _ in range(3)]
    qlo = []
    qhi = []
    for _ in range(3):
        low = random_q(rng)
        high = random_q(rng)
        if rng.randrange(8) and low > high:
            low, high = high, low
        qlo.append(low)
        qhi.append(high)

    # aim from a random origin at a point around the box
    d = []
    o = []
    for axis in range(3):
        scale = 2.0 ** (e[axis] - 127)
        target = p[axis] + scale * rng.uniform(min(qlo[axis], qhi[axis]) - 8, max(qlo[axis], qhi[axis]) + 8)
        origin = rng.uniform(-40.0, 40.0)
        kind = rng.randrange(16)
        if kind == 0 or target == origin:
            d.append(rng.choice([0x00000000, 0x80000000, 0x7F800000, 0xFF800000]))
        else:
            d.append(float_bits(1.0 / (target - origin)))
        o.append(float_bits(origin))

    p = [float_bits(value) for value in p]
    s = tuple(fp32.setup_s(e[axis], d[axis]) for axis in range(3))
    c = tuple(fp32.setup_c(p[axis], o[axis], d[axis]) for axis in range(3))
    dir_sign = tuple(value >> 31 for value in d)
    tmin = rng.choice([0x00000000, 0x80000000, float_bits(rng.uniform(0.0, 1.0))])
    tmax = rng.choice([0x7F800000, float_bits(rng.uniform(0.5, 4.0))])
    return tuple(qlo), tuple(qhi), s, c, dir_sign, tmin, tmax


def tester_corners(rng):
    cases = []
    one = float_bits(1.0)
    zero3 = (0, 0, 0)
    ones = (one, one, one)

    # touching and exact ties
    cases.append(((0, 0, 0), (0, 0, 0), ones, zero3, zero3, 0x00000000, 0x00000000))
    cases.append(((0, 0, 0), (0, 0, 0), ones, zero3, zero3, 0x80000000, 0x00000000))
    cases.append(((0, 0, 0), (0, 0, 0), ones, zero3, zero3, 0x00000000, 0x80000000))
    cases.append(((2, 2, 2), (5, 5, 5), ones, zero3, zero3, float_bits(5.0), float_bits(9.0)))
    cases.append(((2, 2, 2), (5, 5, 5), ones, zero3, zero3, float_bits(1.0), float_bits(2.0)))
    cases.append(((2, 2, 2), (5, 5, 5), ones, zero3, zero3, float_bits(5.5), float_bits(9.0)))

    # negative directions including negative zero
    negative = (0x80000000, float_bits(-1.0), float_bits(-2.0))
    cases.append(((1, 1, 1), (9, 9, 9), negative, (one, float_bits(9.0), float_bits(20.0)),
                  (1, 1, 1), 0x00000000, 0x7F800000))
    cases.append(((1, 1, 1), (9, 9, 9), (0x80000000,) * 3, (0x80000000,) * 3,
                  (1, 1, 1), 0x00000000, 0x7F800000))

    # NaN planes read as infinities
    infinite = (0x7F800000, 0xFF800000, 0x7F800000)
    cases.append(((0, 0, 3), (0, 4, 0), infinite, (one, one, 0xFF800000), (0, 1, 0),
                  0x00000000, 0x7F800000))
    cases.append(((0, 0, 0), (0, 0, 0), (0x7FC00000,) * 3, zero3, zero3, 0x80000000, 0x7F800000))

    # NaN and inverted ray intervals
    for tmin, tmax in ((0x7FC00000, 0x7F800000), (0x00000000, 0x7FC00000),
                       (0xFFC00000, 0xFFC00000), (float_bits(3.0), float_bits(2.0)),
                       (0x7F800000, 0x7F800000), (0xFF800000, 0xFF800000),
                       (0x00000001, 0x80000001), (0x80400000, 0x00400000)):
        cases.append(((0, 0, 0), (255, 255, 255), ones, zero3, zero3, tmin, tmax))

    # subnormal and extreme node values
    for value in (0x00000001, 0x80000001, 0x7F7FFFFF, 0xFF7FFFFF, 0x00800000):
        cases.append(((0, 1, 255), (255, 254, 0), (value, one, value), (value, value, one),
                      (0, 1, 0), 0x00000000, 0x7F800000))

    # random specials
    for _ in range(64):
        qlo = tuple(random_q(rng) for _ in range(3))
        qhi = tuple(random_q(rng) for _ in range(3))
        s = tuple(rng.choice(SPECIALS) for _ in range(3))
        c = tuple(rng.choice(SPECIALS) for _ in range(3))
        dir_sign = tuple(rng.randrange(2) for _ in range(3))
        cases.append((qlo, qhi, s, c, dir_sign, rng.choice(SPECIALS), rng.choice(SPECIALS)))
    return cases


def tester_random(rng):
    if rng.randrange(4):
        return geometric_child(rng)
    qlo = tuple(random_q(rng) for _ in range(3))
    qhi = tuple(random_q(rng) for _ in range(3))
    s = tuple(random_value(rng) for _ in range(3))
    c = tuple(random_value(rng) for _ in range(3))
    dir_sign = tuple(rng.randrange(2) for _ in range(3))
    return qlo, qhi, s, c, dir_sign, random_value(rng), random_value(rng)


KINDS = {
    "plane": (plane_corners, plane_random, plane_line),
    "setup": (setup_corners, setup_random, setup_line),
    "tester": (tester_corners, tester_random, tester_line),
}


def generate(kind, count, seed):
    """Return the vector lines: every corner case, then count random ones."""
    corners, draw, line = KINDS[kind]
    rng = random.Random("%s:%d" % (kind, seed))
    lines = [line(*case) for case in corners(rng)]
    lines.extend(line(*draw(rng)) for _ in range(count))
    return lines


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write arithmetic unit vectors.")
    parser.add_argument("--kind", choices=sorted(KINDS), required=True)
    parser.add_argument("--count", type=int, default=10000, help="random vectors after the corner cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    options = parser.parse_args(arguments)

    lines = generate(options.kind, options.count, options.seed)
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("vectors: %s, %d lines to %s" % (options.kind, len(lines), options.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
