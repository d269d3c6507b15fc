"""FP32 multiply and add on bit patterns, with the cluster's flush and NaN rules."""

import struct

QNAN = 0x7FC00000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000

MANTISSA_BITS = 24
MIN_EXP = -126
MAX_EXP = 127

ZERO = "zero"
NORMAL = "normal"
INF = "inf"
NAN = "nan"


def decode(bits):
    """Return (kind, sign, mantissa, exponent) with value = mantissa * 2**exponent."""
    sign = (bits >> 31) & 1
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if biased == 0xFF:
        if fraction:
            return NAN, sign, 0, 0
        return INF, sign, 0, 0

    # Subnormal operands are read as zeros of their own sign.
    if biased == 0:
        return ZERO, sign, 0, 0

    return NORMAL, sign, (1 << 23) | fraction, biased - 127 - 23


def zero(sign):
    return NEG_ZERO if sign else POS_ZERO


def infinity(sign):
    return NEG_INF if sign else POS_INF


def round_pack(sign, mantissa, exponent):
    """Round mantissa * 2**exponent (mantissa > 0) to 24 bits, then flush or overflow."""
    shift = mantissa.bit_length() - MANTISSA_BITS
    if shift > 0:
        kept = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> MANTISSA_BITS:
            kept >>= 1
            shift += 1
    else:
        kept = mantissa << -shift
    exponent += shift

    # The flush is judged on the rounded value, so a result that rounds up to 2^-126 stays.
    unbiased = exponent + MANTISSA_BITS - 1
    if unbiased < MIN_EXP:
        return zero(sign)
    if unbiased > MAX_EXP:
        return infinity(sign)
    return (sign << 31) | ((unbiased + 127) << 23) | (kept & 0x7FFFFF)


def mul(a, b):
    kind_a, sign_a, mantissa_a, exp_a = decode(a)
    kind_b, sign_b, mantissa_b, exp_b = decode(b)
    sign = sign_a ^ sign_b

    if kind_a == NAN or kind_b == NAN:
        return QNAN
    if kind_a == INF or kind_b == INF:
        if kind_a == ZERO or kind_b == ZERO:
            return QNAN
        return infinity(sign)
    if kind_a == ZERO or kind_b == ZERO:
        return zero(sign)

    return round_pack(sign, mantissa_a * mantissa_b, exp_a + exp_b)


def add(a, b):
    kind_a, sign_a, mantissa_a, exp_a = decode(a)
    kind_b, sign_b, mantissa_b, exp_b = decode(b)

    if kind_a == NAN or kind_b == NAN:
        return QNAN
    if kind_a == INF and kind_b == INF:
        if sign_a != sign_b:
            return QNAN
        return infinity(sign_a)
    if kind_a == INF:
        return infinity(sign_a)
    if kind_b == INF:
        return infinity(sign_b)

    # Zeros
    if kind_a == ZERO and kind_b == ZERO:
        return zero(sign_a & sign_b)
    if kind_a == ZERO:
        return round_pack(sign_b, mantissa_b, exp_b)
    if kind_b == ZERO:
        return round_pack(sign_a, mantissa_a, exp_a)

    # Exact sum on a common exponent
    base = min(exp_a, exp_b)
    term_a = mantissa_a << (exp_a - base)
    term_b = mantissa_b << (exp_b - base)
    if sign_a:
        term_a = -term_a
    if sign_b:
        term_b = -term_b
    total = term_a + term_b
    if total == 0:
        return POS_ZERO
    if total < 0:
        return round_pack(1, -total, base)
    return round_pack(0, total, base)


def from_float(value):
    """Bit pattern of a Python float rounded to FP32 by the host, subnormals kept."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]
