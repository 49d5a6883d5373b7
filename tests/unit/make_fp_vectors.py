#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
from spmv_model import add32, fma32  # noqa: E402

SPECIAL_OPERANDS = [
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001, 0x7F800001,
    0x00000001, 0x807FFFFF, 0x00400000, 0x00800000, 0x80800000, 0x00800001, 0x3F800000,
    0xBF800000, 0x3F7FFFFF, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800001, 0x4B800000, 0x33800000,
]


def random_operand(rng):
    kind = rng.random()
    if kind < 0.05:
        return rng.choice(SPECIAL_OPERANDS)
    sign = rng.getrandbits(1) << 31
    if kind < 0.15:
        exponent = rng.choice([0, 1, 2, 253, 254, 255])
    elif kind < 0.6:
        exponent = rng.randint(100, 154)
    else:
        exponent = rng.randint(0, 255)
    fraction = rng.getrandbits(23)
    if rng.random() < 0.1:
        fraction = rng.choice([0, 1, 0x7FFFFF, 0x400000])
    return sign | (exponent << 23) | fraction


def near(rng, value):
    # an operand close to -value, to reach cancellation and the flush limit
    exponent = (value >> 23) & 0xFF
    fraction = (value & 0x7FFFFF) + rng.randint(-2, 2)
    fraction &= 0x7FFFFF
    return ((value ^ 0x80000000) & 0x80000000) | (exponent << 23) | fraction


def fma_cases(rng, count):
    cases = [
        (0x3F7FFFFF, 0x00800000, 0x80000000),
        (0x3F800000, 0x00800000, 0x80000000),
        (0x3F800001, 0x00800000, 0x80000000),
        (0x3F800000, 0x00800000, 0x80000001),
        (0x3F800000, 0x00800001, 0x80800000),
        (0x3F800000, 0x01000000, 0x80800000),
        (0x3FC00000, 0x00800000, 0x80800000),
        (0x00000000, 0x7F800000, 0x3F800000),
        (0x7F800000, 0x80000001, 0x3F800000),
        (0x7F800000, 0x3F800000, 0xFF800000),
        (0x7F800000, 0x3F800000, 0x7F800000),
        (0x3F800000, 0x3F800000, 0xBF800000),
        (0xBF800000, 0x3F800000, 0x3F800000),
        (0x80000000, 0x3F800000, 0x80000000),
        (0x80000000, 0x3F800000, 0x00000000),
        (0x00000000, 0x3F800000, 0x80000000),
        (0x00000001, 0x3F800000, 0x80000000),
        (0x80000000, 0x00000000, 0x80000000),
        (0x7F7FFFFF, 0x40000000, 0x00000000),
        (0x7F7FFFFF, 0x3F800000, 0x73800000),
        (0x7F7FFFFF, 0x3F800000, 0x73000000),
        (0x3F800000, 0x3F800000, 0x33800000),
        (0x3F800000, 0x3F800000, 0x33800001),
        (0x3F800001, 0x3F800000, 0x33800000),
        (0x3F800000, 0x3F800000, 0xB3800000),
        (0x3F800000, 0x3F800000, 0x00000001),
        (0x3F800000, 0x00800000, 0x0A000000),
        (0x3F800000, 0x3F800000, 0x00800000),
        (0x00800000, 0x00800000, 0x3F800000),
        (0x00800000, 0x00800000, 0xBF800000),
        (0x3FFFFFFF, 0x3FFFFFFF, 0xC0800000),
        (0x5F800000, 0x5F800000, 0xFF7FFFFF),
        (0x3F800000, 0x7F000000, 0xFF7FFFFF),
    ]
    while len(cases) < count:
        a = random_operand(rng)
        b = random_operand(rng)
        choice = rng.random()
        if choice < 0.2:
            c = near(rng, fma32(a, b, 0x00000000))
        elif choice < 0.3:
            product = fma32(a, b, 0x00000000)
            c = product ^ 0x80000000
            exponent = ((c >> 23) & 0xFF) + rng.randint(-30, 30)
            c = (c & 0x807FFFFF) | (min(max(exponent, 0), 255) << 23)
        else:
            c = random_operand(rng)
        cases.append((a, b, c))
    return [(a, b, c, fma32(a, b, c)) for a, b, c in cases]


def add_cases(rng, count):
    cases = [
        (0x00800000, 0x80000001),
        (0x00800001, 0x80800000),
        (0x00800000, 0x80800000),
        (0x80000000, 0x80000000),
        (0x80000000, 0x00000000),
        (0x00000000, 0x00000000),
        (0x80000000, 0x3F800000),
        (0x7F800000, 0xFF800000),
        (0x7F800000, 0x7F800000),
        (0x7F7FFFFF, 0x7F7FFFFF),
        (0x7F7FFFFF, 0x73000000),
        (0x7F7FFFFF, 0x73000001),
        (0x3F800000, 0x33800000),
        (0x3F800001, 0x33800000),
        (0x3F800000, 0xB3800000),
        (0x3F800000, 0xBF800000),
        (0x01000000, 0x80800001),
        (0x01000001, 0x80800001),
        (0x00FFFFFF, 0x80800000),
        (0x4B7FFFFF, 0x3F000000),
        (0x7FC00000, 0x3F800000),
        (0x3F800000, 0xFF800001),
    ]
    while len(cases) < count:
        a = random_operand(rng)
        if rng.random() < 0.3:
            b = near(rng, a)
            exponent = ((b >> 23) & 0xFF) + rng.choice([0, 0, 1, -1, 2, -2, 24, 25, -25])
            b = (b & 0x807FFFFF) | (min(max(exponent, 0), 255) << 23)
        else:
            b = random_operand(rng)
        cases.append((a, b))
    return [(a, b, add32(a, b)) for a, b in cases]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parents[1] / "cases" / "fp_vectors"))
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    rng = random.Random(options.seed)
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    fma = fma_cases(rng, options.count)
    add = add_cases(rng, options.count)
    (out / "fma.hex").write_text("".join(f"{a:08x}{b:08x}{c:08x}{r:08x}\n" for a, b, c, r in fma))
    (out / "add.hex").write_text("".join(f"{a:08x}{b:08x}{r:08x}\n" for a, b, r in add))
    (out / "count.hex").write_text(f"{len(fma):08x}\n{len(add):08x}\n")


if __name__ == "__main__":
    main()
