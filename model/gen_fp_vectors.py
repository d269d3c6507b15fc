#!/usr/bin/env python3
"""Write the FP32 multiply and add test vectors under tests/cases/fp32/."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32

VECTORS_PER_OP = 20000
SEED = 20240


def pack(sign, biased, fraction):
    return (sign << 31) | (biased << 23) | fraction


def from_mantissa(sign, unbiased, mantissa):
    """Normal number mantissa * 2**(unbiased - 23), mantissa in [2^23, 2^24)."""
    return pack(sign, unbiased + 127, mantissa & 0x7FFFFF)


CORNERS = [
    0x00000000, 0x80000000,
    0x00800000, 0x80800000, 0x00800001, 0x80800001, 0x00FFFFFF,
    0x01000000, 0x80C00000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FFFFE, 0x7F000000, 0xFF000000,
    0x7F800000, 0xFF800000,
    0x7FC00000, 0x7F800001, 0x7FBFFFFF, 0xFFC00001, 0xFFFFFFFF,
    0x00000001, 0x007FFFFF, 0x80400000, 0x80000001,
    0x3F800000, 0xBF800000, 0x3F800001, 0xBF800001, 0x3F7FFFFF,
    0x3FFFFFFF, 0x40000000, 0x3F000000, 0x3FC00000, 0x40400000,
    0x3F800800, 0xBF800800,
    0x20000000, 0x1F800000, 0x9F800000, 0x5F000000, 0x5F800000,
    0x33800000, 0x34000000, 0xB3800000,
    0x73000000, 0x72800000, 0xF3000000,
    0x00C00000, 0x00400000,
]


def random_normal(rng, low=1, high=254):
    return pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def with_exponent(rng, bits, delta):
    biased = ((bits >> 23) & 0xFF) + delta
    biased = min(max(biased, 1), 254)
    return pack(rng.getrandbits(1), biased, rng.getrandbits(23))


def product_in_window(rng, low, high):
    """Two mantissas in [2^23, 2^24) whose product lies in [low, high), a window near 2^47."""
    while True:
        first = rng.randrange(max(1 << 23, -(-low // (1 << 24))), 1 << 24)
        second = -(-low // first)
        if (1 << 23) <= second < (1 << 24) and first * second < high:
            return first, second


def split_exponent(rng, total):
    """Unbiased exponents of two normal numbers that add up to total."""
    low = max(-126, total - 127)
    high = min(127, total + 126)
    first = rng.randint(low, high)
    return first, total - first


def window_pair(rng, low, high, total):
    mantissa_a, mantissa_b = product_in_window(rng, low, high)
    exp_a, exp_b = split_exponent(rng, total)
    sign_a = rng.getrandbits(1)
    sign_b = rng.getrandbits(1)
    return from_mantissa(sign_a, exp_a, mantissa_a), from_mantissa(sign_b, exp_b, mantissa_b)


def exponent_pair(rng, total):
    exp_a, exp_b = split_exponent(rng, total)
    mantissa_a = (1 << 23) | rng.getrandbits(23)
    mantissa_b = (1 << 23) | rng.getrandbits(23)
    return (from_mantissa(rng.getrandbits(1), exp_a, mantissa_a),
            from_mantissa(rng.getrandbits(1), exp_b, mantissa_b))


def tie_mantissas(rng):
    """Two mantissas whose exact product has 25 significant bits, so rounding is a tie."""
    while True:
        first = rng.randrange(1 << 11, 1 << 14) | 1
        second = rng.randrange(1 << 11, 1 << 14) | 1
        if (first * second).bit_length() == 25:
            return first << (24 - first.bit_length()), second << (24 - second.bit_length())


def mul_pairs(rng):
    pairs = [(a, b) for a in CORNERS for b in CORNERS]

    # Exact tie on both range boundaries: (2^25 - 1) * 2^22 = (18631 * 2^9) * (1801 * 2^13).
    tie_a = 18631 << 9
    tie_b = 1801 << 13
    for sign_a in (0, 1):
        for sign_b in (0, 1):
            for total in (-127, 127):
                for exp_a in (-63, -1, 0, 1, 63, -126, 126):
                    exp_b = total - exp_a
                    if -126 <= exp_b <= 127 and -126 <= exp_a <= 127:
                        pairs.append((from_mantissa(sign_a, exp_a, tie_a),
                                      from_mantissa(sign_b, exp_b, tie_b)))
                        pairs.append((from_mantissa(sign_b, exp_b, tie_b),
                                      from_mantissa(sign_a, exp_a, tie_a)))

    # Products around 2^-126. Two mantissas multiply to at most 2^48 - 2^25 + 1, so a product
    # can round up into the next binade only from just below 2^47.
    top = 1 << 47
    for _ in range(600):
        pairs.append(window_pair(rng, top - (1 << 22), top, -127))
    for _ in range(300):
        pairs.append(window_pair(rng, top - (1 << 24), top - (1 << 22), -127))
    for _ in range(300):
        pairs.append(window_pair(rng, top, top + (1 << 24), -127))
    for _ in range(300):
        pairs.append(exponent_pair(rng, rng.randint(-130, -124)))

    # Products around the largest finite value
    for _ in range(600):
        pairs.append(window_pair(rng, top - (1 << 22), top, 127))
    for _ in range(300):
        pairs.append(window_pair(rng, top - (1 << 24), top - (1 << 22), 127))
    for _ in range(300):
        pairs.append(exponent_pair(rng, rng.randint(124, 128)))

    # Rounding ties
    for _ in range(1000):
        mantissa_a, mantissa_b = tie_mantissas(rng)
        exp_a, exp_b = split_exponent(rng, rng.randint(-60, 60))
        pairs.append((from_mantissa(rng.getrandbits(1), exp_a, mantissa_a),
                      from_mantissa(rng.getrandbits(1), exp_b, mantissa_b)))

    # Arbitrary bit patterns, specials included
    for _ in range(1500):
        pairs.append((rng.getrandbits(32), rng.getrandbits(32)))

    # Products near one
    for _ in range(3000):
        a = random_normal(rng)
        biased_a = (a >> 23) & 0xFF
        target = 254 - biased_a + rng.randint(-2, 2)
        b = pack(rng.getrandbits(1), min(max(target, 1), 254), rng.getrandbits(23))
        pairs.append((a, b))

    # Random normals over the full range
    while len(pairs) < VECTORS_PER_OP:
        pairs.append((random_normal(rng), random_normal(rng)))
    return pairs[:VECTORS_PER_OP]


def add_pairs(rng):
    pairs = [(a, b) for a in CORNERS for b in CORNERS]

    # Largest finite value plus half an ulp and just under it
    for sign in (0, 1):
        pairs.append((pack(sign, 254, 0x7FFFFF), pack(sign, 230, 0)))
        pairs.append((pack(sign, 254, 0x7FFFFF), pack(sign, 229, 0x7FFFFF)))
        pairs.append((pack(sign, 254, 0x7FFFFE), pack(sign, 230, 0)))

    # Near cancellation
    for _ in range(2000):
        a = random_normal(rng)
        step = rng.randint(-4, 4)
        b = (a & 0x7FFFFFFF) + step
        if rng.random() < 0.2:
            b = (a & 0x7FFFFFFF) + (rng.choice((-1, 1)) << 23) + rng.randint(-2, 2)
        b = min(max(b, 0x00800000), 0x7F7FFFFF)
        pairs.append((a, b | ((~a) & 0x80000000)))

    # Sums around 2^-126
    for _ in range(2000):
        a = random_normal(rng, 1, 4)
        b = random_normal(rng, 1, 4)
        pairs.append((a, b))
    for _ in range(500):
        fraction = rng.getrandbits(23)
        a = pack(0, 2, fraction)
        b = pack(1, 1, (fraction << 1) & 0x7FFFFF)
        if rng.getrandbits(1):
            a, b = b ^ 0x80000000, a ^ 0x80000000
        pairs.append((a, b))

    # Sums around the largest finite value
    for _ in range(1000):
        sign = rng.getrandbits(1)
        a = pack(sign, rng.randint(250, 254), rng.getrandbits(23))
        b = pack(sign if rng.random() < 0.8 else 1 - sign, rng.randint(225, 254), rng.getrandbits(23))
        pairs.append((a, b))

    # Rounding ties: the addend is exactly half an ulp of the larger operand, or an odd multiple
    for _ in range(1500):
        a = random_normal(rng, 30, 224)
        biased = (a >> 23) & 0xFF
        shift = rng.randint(24, 26)
        fraction = 0 if shift == 24 else rng.getrandbits(shift - 24) << (23 - (shift - 24))
        pairs.append((a, pack(rng.getrandbits(1), biased - shift, fraction)))

    # Arbitrary bit patterns, specials included
    for _ in range(1500):
        pairs.append((rng.getrandbits(32), rng.getrandbits(32)))

    # Close exponents
    for _ in range(5000):
        a = random_normal(rng)
        pairs.append((a, with_exponent(rng, a, rng.randint(-26, 26))))

    # Random normals over the full range
    while len(pairs) < VECTORS_PER_OP:
        pairs.append((random_normal(rng), random_normal(rng)))
    return pairs[:VECTORS_PER_OP]


def write_vectors(path, pairs, operation):
    with open(path, "w") as out:
        for a, b in pairs:
            out.write(f"{a:08x}{b:08x}{operation(a, b):08x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases", "fp32"))
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    multiply = mul_pairs(random.Random(SEED))
    addition = add_pairs(random.Random(SEED + 1))
    write_vectors(os.path.join(args.out, "mul.hex"), multiply, fp32.mul)
    write_vectors(os.path.join(args.out, "add.hex"), addition, fp32.add)
    with open(os.path.join(args.out, "count.hex"), "w") as out:
        out.write(f"{len(multiply):08x}\n{len(addition):08x}\n")


if __name__ == "__main__":
    main()
