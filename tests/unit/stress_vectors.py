#!/usr/bin/env python3
"""Write plane and setup vectors aimed at alignment, cancellation and range edges.

The lines have the formats of the reference model's vector writer, and the
expected values come from the model itself.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.rtu_model import fp32  # noqa: E402


def pattern(sign, exponent, fraction):
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def edge_fraction(rng):
    """Draw a fraction, often with long runs of ones or zeros."""
    kind = rng.randrange(6)
    if kind == 0:
        return 0
    if kind == 1:
        return 0x7FFFFF
    if kind == 2:
        return 0x7FFFFF ^ ((1 << rng.randrange(23)) - 1)
    if kind == 3:
        return (1 << rng.randrange(23)) - 1
    return rng.getrandbits(23)


def plane_case(rng):
    q = rng.choice([1, 2, 3, 127, 128, 255, rng.randint(1, 255), rng.randint(1, 255)])
    s_exponent = rng.choice([rng.randint(1, 254), rng.randint(1, 40), rng.randint(215, 254),
                             rng.randint(100, 150)])
    s = pattern(rng.randrange(2), s_exponent, edge_fraction(rng))

    # place c around the leading place of q * s, from far below to far above
    kind = rng.randrange(4)
    if kind == 0:
        offset = rng.randint(-2, 10)
    elif kind == 1:
        offset = rng.randint(-45, 45)
    else:
        offset = rng.randint(-4, 12)
    c_exponent = max(0, min(255, s_exponent + offset))
    if c_exponent in (0, 255) and rng.randrange(2):
        c_exponent = max(1, min(254, c_exponent))

    # make c cancel the product closely in half of the cases
    if kind >= 2:
        product = q * ((s & 0x7FFFFF) | 0x800000)
        shift = product.bit_length() - 24
        significand = product >> shift
        significand += rng.randint(-3, 3)
        significand = max(0x800000, min(0xFFFFFF, significand))
        c_exponent = max(1, min(254, s_exponent + shift))
        c = pattern((s >> 31) ^ 1, c_exponent, significand)
    else:
        c = pattern(rng.randrange(2), c_exponent, edge_fraction(rng))
    return q, s, c, bool(rng.randrange(2))


def setup_case(rng):
    p_exponent = rng.choice([rng.randint(1, 254), rng.randint(1, 30), rng.randint(225, 254),
                             rng.randint(110, 140)])
    p = pattern(rng.randrange(2), p_exponent, edge_fraction(rng))

    # place o close to p, often cancelling
    kind = rng.randrange(4)
    if kind == 0:
        o = p ^ (1 << rng.randrange(23))
    elif kind == 1:
        o = (p & 0xFF800000) | edge_fraction(rng)
    elif kind == 2:
        o_exponent = max(0, min(255, p_exponent + rng.randint(-30, 30)))
        o = pattern(rng.randrange(2), o_exponent, edge_fraction(rng))
    else:
        o = (p + rng.randint(-4, 4)) & 0xFFFFFFFF
        o ^= rng.randrange(2) << 31

    # scale d so that the product often lands near the range edges
    difference = fp32.fp_sub(p, o)
    difference_exponent = (difference >> 23) & 0xFF
    kind = rng.randrange(3)
    if kind == 0 and 0 < difference_exponent < 255:
        d_exponent = 127 + 1 - difference_exponent + rng.randint(-2, 2)
    elif kind == 1 and 0 < difference_exponent < 255:
        d_exponent = 127 + 254 - difference_exponent + rng.randint(-2, 2)
    else:
        d_exponent = rng.randint(1, 254)
    d = pattern(rng.randrange(2), max(1, min(254, d_exponent)), edge_fraction(rng))
    e = rng.choice([0, 1, 127, 254, 255, rng.randrange(256)])
    return e, p, o, d


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write stress vectors for the arithmetic units.")
    parser.add_argument("--kind", choices=["plane", "setup"], required=True)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    options = parser.parse_args(arguments)

    rng = random.Random("stress:%s:%d" % (options.kind, options.seed))
    lines = []
    for _ in range(options.count):
        if options.kind == "plane":
            q, s, c, round_up = plane_case(rng)
            expected = fp32.plane(q, s, c, round_up)
            lines.append("%02x %08x %08x %x %08x" % (q, s, c, int(round_up), expected))
        else:
            e, p, o, d = setup_case(rng)
            lines.append("%02x %08x %08x %08x %08x %08x"
                         % (e, p, o, d, fp32.setup_s(e, d), fp32.setup_c(p, o, d)))

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("stress vectors: %s, %d lines to %s" % (options.kind, len(lines), options.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
