"""Command and result vectors for the engine unit bench, from model/ftf.py."""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import basis as basis_gen  # noqa: E402
import ftf  # noqa: E402

UPDATE, COMMIT, RESTORE, COLD, PREDICTORS = range(5)


def carrier(rng, count, bandwidth, amplitude):
    taps = np.arange(-16, 17)
    shape = np.sinc(taps * bandwidth) * np.hamming(33)
    shape /= np.sqrt(np.sum(shape ** 2))
    noise = (rng.standard_normal(count + 64) + 1j * rng.standard_normal(count + 64)) / np.sqrt(2)
    signal = np.convolve(noise, shape, "same")[32:32 + count] * amplitude
    re = np.clip(np.round(signal.real * 32767), -32768, 32767).astype(int)
    im = np.clip(np.round(signal.imag * 32767), -32768, 32767).astype(int)
    return [(int(r) & 0xFFFF) | ((int(i) & 0xFFFF) << 16) for r, i in zip(re, im)]


def word32(re, im):
    re = int(max(-32768, min(32767, round(re))))
    im = int(max(-32768, min(32767, round(im))))
    return (re & 0xFFFF) | ((im & 0xFFFF) << 16)


# Configuration writes: LAMBDA, INIT_ENERGY and GAMMA_MIN written with a command, before it starts (cycle 0) or
# in a cycle while it runs. The engine takes the configuration in the cycle it accepts a command and keeps it to
# the command's end, so the model runs a command with the values written before it starts.
LAMBDAS = (5, 6, 7, 8, 9)
INIT_ENERGIES = (0x0100, 0x0400, 0x1000, 0x4000)
GAMMA_MINS = (0x0080, 0x0100, 0x0200, 0xFFFF)   # 0xFFFF fails the likelihood check of nearly every stage
FIRST_CYCLES = 5        # a write in a cold start or re-init lands in its first cycles
UPDATE_CYCLES = 95      # and one in an update or restore before that cycle, inside the command at every LANES


def build(lanes, samples, seed, lambda_shift, writes=False):
    rng = np.random.default_rng(seed)
    wrng = np.random.default_rng(seed + 1000)
    taps = lanes + 1
    length = 3 * taps
    x0 = carrier(rng, samples + 2, 0.5, 0.3)
    x1 = carrier(rng, samples + 2, 0.5, 0.3)
    channels = [basis_gen.basis(a, b, 2, 4, 4) for a, b in zip(x0, x1)]
    response = (rng.standard_normal(length) + 1j * rng.standard_normal(length)) * 400
    history = np.zeros(length, dtype=complex)
    uplink = []
    for n in range(samples + 1):
        for i in range(3):
            value = complex(*channels[n][i]) / (1 << 17)
            history = np.concatenate(([value], history[:-1]))
        noise = (rng.standard_normal() + 1j * rng.standard_normal()) * 2
        v = history @ response + noise
        uplink.append(word32(v.real, v.imag))

    engine = ftf.Engine(lanes=lanes, lambda_shift=lambda_shift)
    commands = []
    results = []

    def config_write(kind):
        """A write with this command: (cycle, lambda, init_energy, gamma_min), or None."""
        if not writes or kind == COMMIT:
            return None
        if kind in (COLD, PREDICTORS):
            cycle = int(wrng.integers(1, FIRST_CYCLES + 1))
            return cycle, engine.lambda_shift, int(wrng.choice(INIT_ENERGIES)), engine.gamma_min
        if wrng.random() >= 0.25:
            return None
        cycle = 0 if wrng.random() < 0.2 else int(wrng.integers(1, UPDATE_CYCLES + 1))
        return (cycle, int(wrng.choice(LAMBDAS)), int(wrng.choice(INIT_ENERGIES)), int(wrng.choice(GAMMA_MINS)))

    def apply(write):
        engine.lambda_shift, engine.init_energy, engine.gamma_min = write[1:]

    def run(kind, d=0, channel=None, rp=0, rw=0, ck=0):
        word = (kind << 152) | (rp << 151) | (rw << 150) | (ck << 149) | ((d & 0xFFFFFFFF) << 112)
        if channel is not None:
            word |= basis_gen.pack(channel)
        write = config_write(kind)
        if write is not None:
            cycle, lam, energy, floor = write
            word |= (cycle << 200) | (1 << 199) | (lam << 192) | (energy << 176) | (floor << 160)
            if cycle == 0:
                apply(write)
        commands.append(word)
        if kind == UPDATE:
            estimate, flags = engine.update(d, channel, bool(rp), bool(rw), bool(ck))
        elif kind == RESTORE:
            estimate, flags = engine.restore(channel), 0
        elif kind == COLD:
            estimate, flags = engine.init_cold(), 0
        elif kind == PREDICTORS:
            estimate, flags = engine.init_predictors(), 0
        else:
            engine.commit()
            return
        if write is not None and write[0] > 0:
            apply(write)
        re = estimate[0] & 0x1FFFF
        im = estimate[1] & 0x1FFFF
        results.append((flags << 34) | (im << 17) | re)

    run(COLD)
    filled = 0
    n = 0
    restore_at = samples * 2 // 4
    reinit_at = samples * 3 // 4
    skip = set(range(samples // 3, samples // 3 + 3))
    weights_only = {restore_at - 2, restore_at - 1}
    zero = set(range(samples // 6, samples // 6 + 4))
    unchecked = set(range(samples * 5 // 8, samples * 5 // 8 + 3))
    while n < samples:
        if n == restore_at:
            run(RESTORE, channel=channels[n + 1])
            filled = 0
            n += 1
            continue
        if n == reinit_at:
            run(PREDICTORS)
            filled = 0
        predictors = 0 if n in skip or n in weights_only else 1
        weights = int(filled >= taps and n not in skip)
        basis_next = basis_gen.ZERO if n + 1 in zero else channels[n + 1]
        run(UPDATE, uplink[n], basis_next, predictors, weights, int(n not in unchecked))
        run(COMMIT)
        if n in unchecked:
            run(COMMIT)
        filled += 1
        n += 1
    run(COLD)
    run(UPDATE, uplink[0], channels[1], 1, 0, 0)
    run(UPDATE, uplink[1], channels[2], 1, 1, 0)
    return commands, results


def write_hex(path, width, values):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        handle.write("%0*x\n" % (digits, len(values)))
        for value in values:
            handle.write("%0*x\n" % (digits, value))


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--samples", type=int, default=400)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--lambda-shift", type=int, default=7)
    parser.add_argument("--writes", action="store_true", help="configuration writes before and during commands")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    commands, results = build(args.lanes, args.samples, args.seed, args.lambda_shift, args.writes)
    write_hex(os.path.join(args.out, "commands.hex"), 208, commands)
    write_hex(os.path.join(args.out, "results.hex"), 40, results)
    print("%d commands, %d results in %s" % (len(commands), len(results), args.out))
