#!/usr/bin/env python3
# =============================================================================
# make_arith_vectors.py : arithmetic vectors for the model self-check
# =============================================================================

import random
import sys
from fractions import Fraction
from pathlib import Path

QUIET_NAN = 0x7FC00000
ARITH_BITS = 104
SETUP_BITS = 584

OP_MUL = 1
OP_ADD = 2
OP_RECIP = 3


# -----------------------------------------------------------------------------
# FP32 fields and exact values
# -----------------------------------------------------------------------------

def sign_of(a):
    return a >> 31


def exponent_of(a):
    return (a >> 23) & 0xFF


def is_nan(a):
    return exponent_of(a) == 0xFF and (a & 0x7FFFFF) != 0


def is_inf(a):
    return exponent_of(a) == 0xFF and (a & 0x7FFFFF) == 0


def is_zero(a):
    return exponent_of(a) == 0


def infinity(sign):
    return (sign << 31) | 0x7F800000


def zero(sign):
    return sign << 31


def exact(a):
    value = Fraction((1 << 23) | (a & 0x7FFFFF)) * Fraction(2) ** (exponent_of(a) - 150)
    return -value if sign_of(a) else value


def round_fraction(value):
    """Round an exact nonzero value: underflow before rounding, overflow after."""
    sign = 1 if value < 0 else 0
    magnitude = -value if value < 0 else value
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    if Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    biased = exponent + 127
    if biased <= 0:
        return zero(sign)
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    significand = scaled.numerator // scaled.denominator
    remainder = scaled - significand
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand = 1 << 23
        biased += 1
    if biased >= 255:
        return infinity(sign)
    return (sign << 31) | (biased << 23) | (significand & 0x7FFFFF)


# -----------------------------------------------------------------------------
# Operations
# -----------------------------------------------------------------------------

def fp_mul(a, b):
    sign = sign_of(a) ^ sign_of(b)
    if is_nan(a) or is_nan(b):
        return QUIET_NAN
    if (is_inf(a) and is_zero(b)) or (is_zero(a) and is_inf(b)):
        return QUIET_NAN
    if is_inf(a) or is_inf(b):
        return infinity(sign)
    if is_zero(a) or is_zero(b):
        return zero(sign)
    return round_fraction(exact(a) * exact(b))


def fp_add(a, b):
    if is_nan(a) or is_nan(b):
        return QUIET_NAN
    if is_inf(a) and is_inf(b):
        return a if sign_of(a) == sign_of(b) else QUIET_NAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b
    if is_zero(a) and is_zero(b):
        return zero(sign_of(a) & sign_of(b))
    if is_zero(a):
        return b
    if is_zero(b):
        return a
    total = exact(a) + exact(b)
    if total == 0:
        return 0
    return round_fraction(total)


def fp_recip(a):
    sign = sign_of(a)
    exponent = exponent_of(a)
    if is_nan(a):
        return QUIET_NAN
    if is_inf(a):
        return zero(sign)
    if is_zero(a):
        return infinity(sign)
    fraction = a & 0x7FFFFF
    if fraction == 0:
        biased = 254 - exponent
        return zero(sign) if biased <= 0 else (sign << 31) | (biased << 23)
    mantissa = (1 << 23) | fraction
    index = fraction >> 14
    seed = ((1 << 23) // (1025 + 2 * index) + 1) // 2
    truncated = (mantissa * seed) >> 10
    correction = (1 << 26) - truncated
    second = seed * correction
    if second >> 36 & 1:
        significand = second >> 13 & 0xFFFFFF
        round_bit = second >> 12 & 1
        sticky = (second & 0xFFF) != 0
        biased = 253 - exponent
    else:
        significand = second >> 12 & 0xFFFFFF
        round_bit = second >> 11 & 1
        sticky = (second & 0x7FF) != 0
        biased = 252 - exponent
    if biased <= 0:
        return zero(sign)
    if round_bit and (sticky or significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand = 1 << 23
        biased += 1
    return (sign << 31) | (biased << 23) | (significand & 0x7FFFFF)


def fixed_to_fp(value, fraction_bits):
    if value == 0:
        return 0
    return round_fraction(Fraction(value, 1 << fraction_bits))


def signed24(value):
    return value - (1 << 24) if value & 0x800000 else value


def setup_record(points, slots):
    (x0, y0, rw0), (x1, y1, rw1), (x2, y2, rw2) = points
    sx0, sy0, sx1, sy1, sx2, sy2 = (signed24(v) for v in (x0, y0, x1, y1, x2, y2))
    determinant = (sx1 - sx0) * (sy2 - sy0) - (sx2 - sx0) * (sy1 - sy0)
    cull = determinant == 0
    if cull:
        gradients = [0] * 6
    else:
        r = fp_recip(fixed_to_fp(determinant, 16))
        a0, a1, a2 = fp_mul(r, rw0), fp_mul(r, rw1), fp_mul(r, rw2)
        g1x = fp_mul(a1, fixed_to_fp(sy2 - sy0, 8))
        g1y = fp_mul(a1, fixed_to_fp(sx0 - sx2, 8))
        g2x = fp_mul(a2, fixed_to_fp(sy0 - sy1, 8))
        g2y = fp_mul(a2, fixed_to_fp(sx1 - sx0, 8))
        h0x = fp_mul(a0, fixed_to_fp(sy1 - sy2, 8))
        h0y = fp_mul(a0, fixed_to_fp(sx2 - sx1, 8))
        gwx = fp_add(fp_add(g1x, g2x), h0x)
        gwy = fp_add(fp_add(g1y, g2y), h0y)
        gradients = [g1x, g1y, g2x, g2y, gwx, gwy]
    record = x0 | y0 << 24 | rw0 << 48
    for position, value in enumerate(gradients):
        record |= value << (80 + 32 * position)
    record |= slots[0] << 272 | slots[1] << 280 | slots[2] << 288 | int(cull) << 296
    return record


# -----------------------------------------------------------------------------
# Operand choice
# -----------------------------------------------------------------------------

SPECIALS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
    0x00FFFFFE, 0x3F000000, 0x3F000001, 0xBF000001, 0x3F800000, 0xBF800000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x7F800000, 0xFF800000, 0x7FC00000,
    0xFFC00001, 0x7F800001, 0x40000000, 0x3FFFFFFF, 0x5F000000, 0x1F800000,
]


def operand(rng):
    pick = rng.random()
    if pick < 0.2:
        return rng.choice(SPECIALS)
    if pick < 0.35:
        return rng.getrandbits(32)
    if pick < 0.5:
        return rng.getrandbits(1) << 31 | rng.choice([1, 2, 3, 252, 253, 254]) << 23 | rng.getrandbits(23)
    return rng.getrandbits(1) << 31 | rng.randint(100, 154) << 23 | rng.getrandbits(23)


def position(rng):
    pick = rng.random()
    if pick < 0.1:
        return rng.choice([0x800000, 0x7FFFFF, 0x000000, 0x000001, 0xFFFFFF])
    if pick < 0.4:
        return rng.getrandbits(24)
    return rng.randint(-4096 * 256, 4096 * 256) & 0xFFFFFF


def reciprocal_w(rng):
    return fp_recip(operand(rng)) if rng.random() < 0.9 else operand(rng)


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

def line(op, payload):
    return f"{op << (ARITH_BITS - 8) | payload:0{ARITH_BITS // 4}x}"


def main():
    rng = random.Random(20260701)
    lines = []

    lines.append(line(OP_MUL, 0x3F000001 | 0x00FFFFFE << 32 | fp_mul(0x3F000001, 0x00FFFFFE) << 64))
    lines.append(line(OP_MUL, 0xBF000001 | 0x00FFFFFE << 32 | fp_mul(0xBF000001, 0x00FFFFFE) << 64))
    for a in SPECIALS:
        for b in SPECIALS:
            lines.append(line(OP_MUL, a | b << 32 | fp_mul(a, b) << 64))
            lines.append(line(OP_ADD, a | b << 32 | fp_add(a, b) << 64))
        lines.append(line(OP_RECIP, a | fp_recip(a) << 64))

    for _ in range(1500):
        a, b = operand(rng), operand(rng)
        lines.append(line(OP_MUL, a | b << 32 | fp_mul(a, b) << 64))
    for _ in range(1500):
        a, b = operand(rng), operand(rng)
        if rng.random() < 0.3:
            b = (b & 0x807FFFFF) | (a & 0x7F800000) ^ (rng.randint(0, 1) << 23)
            b ^= 0x80000000 if rng.random() < 0.7 else 0
        lines.append(line(OP_ADD, a | b << 32 | fp_add(a, b) << 64))
    for index in range(512):
        for _ in range(2):
            a = rng.getrandbits(1) << 31 | rng.randint(1, 254) << 23 | index << 14 | rng.getrandbits(14)
            lines.append(line(OP_RECIP, a | fp_recip(a) << 64))

    setups = []
    for _ in range(600):
        points = []
        for _ in range(3):
            points.append((position(rng), position(rng), reciprocal_w(rng)))
        if rng.random() < 0.1:
            points[2] = (points[1][0], points[1][1], points[2][2])
        slots = [rng.getrandbits(8) for _ in range(3)]
        payload = 0
        for number, (x, y, rw) in enumerate(points):
            payload |= (x | y << 24 | rw << 48) << (80 * number)
        payload |= slots[0] << 240 | slots[1] << 248 | slots[2] << 256
        payload |= setup_record(points, slots) << 264
        setups.append(f"{payload:0{SETUP_BITS // 4}x}")

    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).parent
    header = "// Generated by tests/cases/make_arith_vectors.py, do not edit\n"
    (folder / "arith_vectors.hex").write_text(header + "\n".join(lines) + "\n")
    (folder / "setup_vectors.hex").write_text(header + "\n".join(setups) + "\n")
    print(f"{len(lines)} operations and {len(setups)} setups written to {folder}")


if __name__ == "__main__":
    main()
