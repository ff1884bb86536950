#!/usr/bin/env python3
"""Bit-exact reference for the basis generator and the uplink output stage.

Writes $readmemh vector files for tb_basis.sv and tb_output_stage.sv.
"""

import argparse
import random
from pathlib import Path

LOW18 = -(1 << 17)
HIGH18 = (1 << 17) - 1


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def clamp(value, low, high):
    return min(high, max(low, value))


def widen(word):
    """Downlink word to Q1.17 (re, im): sign-extend each half, shift left by 2."""
    return (to_signed(word, 16) * 4, to_signed(word >> 16, 16) * 4)


def conj(value):
    return (value[0], clamp(-value[1], LOW18, HIGH18))


def cmul18(a, b, shift):
    real = a[0] * b[0] - a[1] * b[1]
    imag = a[0] * b[1] + a[1] * b[0]
    if shift >= 1:
        # Python's >> floors, which with the added half is round half up.
        real = (real + (1 << (shift - 1))) >> shift
        imag = (imag + (1 << (shift - 1))) >> shift
    return (clamp(real, LOW18, HIGH18), clamp(imag, LOW18, HIGH18))


def basis(word0, word1, shifts, zero=False):
    if zero:
        word0 = word1 = 0
    x0 = widen(word0)
    x1 = widen(word1)
    p0 = cmul18(x0, x0, 17)
    e0 = cmul18(x0, conj(x0), 17)
    e1 = cmul18(x1, conj(x1), 17)
    c0 = cmul18(p0, conj(x1), 17 - shifts[0])
    c1 = cmul18(c0, e0, 17 - shifts[1])
    c2 = cmul18(c0, e1, 17 - shifts[2])
    return [c0, c1, c2]


def pack_basis(channels):
    word = 0
    for index, (real, imag) in enumerate(channels):
        word |= ((real & 0x3FFFF) | ((imag & 0x3FFFF) << 18)) << (36 * index)
    return word


def sat16(value):
    return clamp(value, -(1 << 15), (1 << 15) - 1)


def output_stage(d_word, estimate_word, zero_estimate):
    """ul_out = sat16(d - estimate) per part; estimate is 17-bit I [16:0], Q [33:17]."""
    est_i = 0 if zero_estimate else to_signed(estimate_word, 17)
    est_q = 0 if zero_estimate else to_signed(estimate_word >> 17, 17)
    out_i = sat16(to_signed(d_word, 16) - est_i)
    out_q = sat16(to_signed(d_word >> 16, 16) - est_q)
    return (out_i & 0xFFFF) | ((out_q & 0xFFFF) << 16)


# STIMULUS
EDGE16 = [0x0000, 0x0001, 0xFFFF, 0x7FFF, 0x8000, 0x8001, 0x4000, 0xC000]


def carrier_word(rng):
    choice = rng.random()
    if choice < 0.3:
        return rng.choice(EDGE16) | (rng.choice(EDGE16) << 16)
    if choice < 0.5:
        return rng.getrandbits(12) * 0x10 | (rng.getrandbits(16) << 16)
    return rng.getrandbits(32)


def write_hex(path, words, width):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        handle.write(f"{len(words):0{digits}x}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def basis_vectors(out_dir, count, rng):
    # stimulus word: {zero, s2, s1, s0, x1, x0}
    stimulus = []
    expected = []
    for index in range(count):
        word0 = carrier_word(rng)
        word1 = carrier_word(rng)
        shifts = [rng.randrange(8) for _ in range(3)]
        if index < 8:
            shifts = [7, 7, 7] if index % 2 else [0, 0, 0]
        zero = rng.random() < 0.05
        stimulus.append(word0 | (word1 << 32) | (shifts[0] << 64) | (shifts[1] << 67)
                        | (shifts[2] << 70) | (int(zero) << 73))
        expected.append(pack_basis(basis(word0, word1, shifts, zero)))
    write_hex(out_dir / "basis_in.hex", stimulus, 76)
    write_hex(out_dir / "basis_out.hex", expected, 108)


def output_vectors(out_dir, count, rng):
    # stimulus word: {zero_estimate, estimate, d}
    stimulus = []
    expected = []
    for _ in range(count):
        d_word = carrier_word(rng)
        if rng.random() < 0.3:
            estimate = rng.choice([0x0FFFF, 0x10000, 0x1FFFF, 0x00000, 0x08000, 0x17FFF])
            estimate |= rng.choice([0x0FFFF, 0x10000, 0x1FFFF, 0x00000]) << 17
        else:
            estimate = rng.getrandbits(34)
        zero = rng.random() < 0.1
        stimulus.append(d_word | (estimate << 32) | (int(zero) << 66))
        expected.append(output_stage(d_word, estimate, zero))
    write_hex(out_dir / "output_in.hex", stimulus, 67)
    write_hex(out_dir / "output_out.hex", expected, 32)


def self_check():
    # hand-worked values
    assert widen(0x8000_7FFF) == (0x7FFF * 4, -0x8000 * 4)
    assert conj((5, LOW18)) == (5, HIGH18)
    # (0.5 + 0j)^2 = 0.25 in Q1.17
    assert cmul18((1 << 16, 0), (1 << 16, 0), 17) == (1 << 15, 0)
    # -1 * -1 saturates to just below 1
    assert cmul18((LOW18, 0), (LOW18, 0), 17) == (HIGH18, 0)
    # round half up: 3 >> 1 with half added gives 2, -3 gives -1
    assert cmul18((3, 0), (1, 0), 1) == (2, 0)
    assert cmul18((-3, 0), (1, 0), 1) == (-1, 0)
    assert basis(0x1234_5678, 0x9ABC_DEF0, [1, 2, 3], zero=True) == [(0, 0)] * 3
    assert output_stage(0x8000_7FFF, (0x1FFFF << 17) | 0x1FFFF, False) == 0x8001_7FFF
    assert output_stage(0x0000_0000, (0x10000 << 17) | 0x0FFFF, False) == 0x7FFF_8000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    self_check()
    args.out_dir.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    basis_vectors(args.out_dir, args.count, rng)
    output_vectors(args.out_dir, args.count, rng)


if __name__ == "__main__":
    main()
