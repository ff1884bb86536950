import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import basis as basis_gen  # noqa: E402
import pimc_model as model  # noqa: E402
from pimc_model import (  # noqa: E402
    CAUSE, CKPT_INTERVAL, CTRL, DELAY0, DELAY1, EVENT_CAUSE, EVENT_SAMPLE, EXC_THRESHOLD,
    GAMMA_MIN, ID, INIT_ENERGY, IRQ, LAMBDA, POWER_LIMIT, REPEAT_WINDOW, RESTARTS,
    ROLLBACKS, SAMPLES_HI, SAMPLES_LO, SHIFT, STATUS, UNDERRUNS, VERSION, BIST_FAIL,
)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
LANES = 3
TAPS = LANES + 1

SAMPLE_RATE_MHZ = 7.68
OCCUPIED_MHZ = 1.5
CARRIER_RMS = 0.22
PIM_RMS = 2000.0
NOISE_RMS = 40.0
SHIFT_WORKLOAD = 0x0331
CTRL_RUN = 0x0003
INIT_ENERGY_CASES = 0x0400

SUPPRESSION_FIRST = 1000
SUPPRESSION_LAST = 1499

# SCENARIO KINDS
LEAD = 0
RING_WRITE = 1
STOP = 2
BURST = 3
HOLD_OUTPUT = 4
RING_READ = 5


# SIGNALS
def carrier_words(rng, count, rms=CARRIER_RMS):
    taps = 63
    cutoff = OCCUPIED_MHZ / 2 / SAMPLE_RATE_MHZ
    k = np.arange(taps) - (taps - 1) / 2
    lowpass = 2 * cutoff * np.sinc(2 * cutoff * k) * np.hamming(taps)
    white = rng.standard_normal(count + taps - 1) + 1j * rng.standard_normal(count + taps - 1)
    shaped = np.convolve(white, lowpass, "valid")
    shaped *= rms / np.std(shaped.real)
    re = np.clip(np.round(shaped.real * 32768), -32768, 32767).astype(int)
    im = np.clip(np.round(shaped.imag * 32768), -32768, 32767).astype(int)
    return [model.iq_word(int(a), int(b)) for a, b in zip(re, im)]


def pim_coefficients(rng):
    decay = 0.5 ** np.arange(TAPS)
    table = []
    for _ in range(3):
        table.append((rng.standard_normal(TAPS) + 1j * rng.standard_normal(TAPS)) * decay)
    table[0][0] = 1.0
    return table


def uplink_words(rng, dl, lead, delays, shift, count, coefficients, scale=None):
    """PIM of the paired downlink words through known coefficients, plus noise."""
    channels = np.zeros((3, count), complex)
    for n in range(count):
        index = [lead + n - delays[k] for k in range(2)]
        if min(index) < 0 or index[0] >= len(dl[0]) or index[1] >= len(dl[1]):
            continue
        c = basis_gen.basis(dl[0][index[0]], dl[1][index[1]], shift & 7, (shift >> 4) & 7, (shift >> 8) & 7)
        for i in range(3):
            channels[i, n] = complex(*c[i]) / 2**17
    pim = np.zeros(count, complex)
    for i in range(3):
        pim += np.convolve(channels[i], coefficients[i])[:count]
    if scale is None:
        scale = PIM_RMS / np.sqrt(np.mean(np.abs(pim) ** 2) / 2)
    noise = (rng.standard_normal(count) + 1j * rng.standard_normal(count)) * NOISE_RMS
    total = pim * scale + noise
    re = np.clip(np.round(total.real), -32768, 32767).astype(int)
    im = np.clip(np.round(total.imag), -32768, 32767).astype(int)
    return [model.iq_word(int(a), int(b)) for a, b in zip(re, im)], scale


# CASE
class Case:
    def __init__(self, name, seed, samples, lead=16, delays=(5, 9), shift=SHIFT_WORKLOAD):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.samples = samples
        self.lead = lead
        self.delays = list(delays)
        self.shift = shift
        self.regs = [(DELAY0, delays[0]), (DELAY1, delays[1]), (SHIFT, shift), (INIT_ENERGY, INIT_ENERGY_CASES)]
        self.scenario = []
        self.stop = [None, None]
        self.bist_finish = None
        self.words = samples + lead + 16
        self.dl = [carrier_words(self.rng, self.words), carrier_words(self.rng, self.words)]
        self.coefficients = pim_coefficients(self.rng)
        self.ul = None

    def make_uplink(self):
        self.ul, self.scale = uplink_words(
            self.rng, self.dl, self.lead, self.delays, self.shift, self.samples, self.coefficients
        )

    def at(self, kind, sample, arg):
        self.scenario.append([kind, sample, arg])

    def ring_write(self, sample, addr, value):
        self.at(RING_WRITE, sample, (addr << 16) | value)

    def ring_read(self, sample, addr):
        self.at(RING_READ, sample, addr << 24)

    def simulate(self):
        block = model.Block(lanes=LANES)
        for addr, value in self.regs:
            block.write(addr, value)
        sent = [0, 0]

        def send(k, upto):
            while sent[k] < upto and sent[k] < len(self.dl[k]):
                if self.stop[k] is not None and sent[k] >= self.stop[k]:
                    return
                block.downlink(k, self.dl[k][sent[k]])
                sent[k] += 1

        for k in range(2):
            send(k, self.lead)
        events = sorted(self.scenario, key=lambda e: (e[1], e[0] == RING_READ))
        self.out = []
        self.trace = []
        for n in range(self.samples):
            if self.bist_finish == n:
                block.bist_finish()
            for event in events:
                if event[1] != n:
                    continue
                if event[0] == RING_WRITE:
                    block.write((event[2] >> 16) & 0xFF, event[2] & 0xFFFF)
                elif event[0] == BURST:
                    for k in range(2):
                        send(k, sent[k] + event[2])
            self.check_phase(block, sent, n)
            self.out.append(block.uplink(self.ul[n]))
            self.trace.append(dict(block.last) if block.paired and hasattr(block, "last") else {})
            for k in range(2):
                send(k, self.lead + n + 1)
            for event in events:
                if event[1] == n and event[0] == RING_READ:
                    addr = (event[2] >> 24) & 0xFF
                    event[2] = (addr << 24) | block.read(addr)
        self.block = block
        self.scenario = events

    def check_phase(self, block, sent, n):
        """The paired reads must not depend on where the downlink word of this update lands."""
        if not block._effective_enable() or not block.paired:
            return
        for k in range(2):
            if self.stop[k] is not None and sent[k] >= self.stop[k]:
                continue
            if sent[k] > self.lead + n:
                continue
            count = block.lines[k].written
            index = block.next_index[k]
            if status(count, index) != status(count + 1, index):
                raise SystemExit(f"{self.name}: sample {n} carrier {k} depends on the downlink phase")

    def write(self, root=CASES):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        lead_entries = [[LEAD, 0, self.lead]]
        for k in range(2):
            if self.stop[k] is not None:
                lead_entries.append([STOP, 0, (self.stop[k] << 8) | k])
        scenario = sorted(lead_entries + self.scenario, key=lambda e: (e[1], e[0] == RING_READ))
        regs = [(addr << 16) | value for addr, value in self.regs]
        write_hex(os.path.join(folder, "dl0.hex"), self.dl[0], 8)
        write_hex(os.path.join(folder, "dl1.hex"), self.dl[1], 8)
        write_hex(os.path.join(folder, "ul_in.hex"), self.ul, 8)
        write_hex(os.path.join(folder, "ul_out.hex"), self.out, 8)
        write_hex(os.path.join(folder, "regs.hex"), regs, 6)
        packed = [(kind << 56) | ((sample & 0xFFFFFF) << 32) | (arg & 0xFFFFFFFF) for kind, sample, arg in scenario]
        write_hex(os.path.join(folder, "scenario.hex"), packed, 16)


def status(count, index):
    count &= 0xFFFF
    if ((index - count) & 0xFFFF) < 0x8000:
        return "missing"
    if ((count - index) & 0xFFFF) >= model.ALIGN_DEPTH + 1:
        return "overwritten"
    return "present"


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write(f"{len(values):0{digits}x}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def power(words):
    total = 0
    for word in words:
        re, im = model.word_iq(word)
        total += re * re + im * im
    return total / max(1, len(words))


def suppression_db(case, first=SUPPRESSION_FIRST, last=SUPPRESSION_LAST):
    p_in = power(case.ul[first:last + 1])
    p_out = power(case.out[first:last + 1])
    return 10 * math.log10(p_in / p_out) if p_out > 0 else float("inf")


# CASES
def workload():
    case = Case("workload", 101, 1500)
    case.make_uplink()
    case.regs.append((CTRL, CTRL_RUN))
    for addr in (STATUS, CAUSE, IRQ, SAMPLES_LO, ROLLBACKS, RESTARTS, UNDERRUNS):
        case.ring_read(1499, addr)
    return case


def back_to_back():
    case = Case("back_to_back", 102, 400, delays=(3, 4))
    case.make_uplink()
    case.regs.append((CTRL, CTRL_RUN))
    return case


def rollback():
    case = Case("rollback", 103, 400)
    case.make_uplink()
    case.regs.append((CTRL, CTRL_RUN))
    case.ring_write(200, CTRL, 0x0013)
    for addr in (STATUS, CAUSE, IRQ, ROLLBACKS, RESTARTS, EVENT_SAMPLE, EVENT_CAUSE):
        case.ring_read(200, addr)
    case.ring_read(201, STATUS)
    case.ring_read(210, STATUS)
    case.ring_write(300, IRQ, 0x0001)
    case.ring_write(300, CAUSE, 0x0400)

    # weights held with CTRL.adapt at 0
    case.ring_write(320, CTRL, 0x0001)
    case.ring_read(320, CTRL)
    case.ring_write(340, CTRL, CTRL_RUN)
    for addr in (STATUS, CAUSE, IRQ, ROLLBACKS, RESTARTS):
        case.ring_read(399, addr)
    return case


def repeat():
    case = Case("repeat", 104, 400)
    case.make_uplink()
    case.regs.append((CTRL, CTRL_RUN))
    case.ring_write(200, CTRL, 0x0013)
    case.ring_write(230, CTRL, 0x0013)
    for addr in (ROLLBACKS, RESTARTS, EVENT_SAMPLE, EVENT_CAUSE, CAUSE, STATUS):
        case.ring_read(230, addr)

    # with the repeat rule off and a checkpoint every fourth sample, two
    # close injects give two rollbacks to older states
    case.ring_write(300, REPEAT_WINDOW, 0x0000)
    case.ring_write(300, CKPT_INTERVAL, 0x0004)
    case.ring_write(322, CTRL, 0x0013)
    case.ring_write(333, CTRL, 0x0013)
    for addr in (STATUS, ROLLBACKS, RESTARTS, EVENT_SAMPLE):
        case.ring_read(333, addr)
    for addr in (STATUS, ROLLBACKS, RESTARTS):
        case.ring_read(399, addr)
    return case


def power_window():
    case = Case("power_window", 105, 500)
    case.make_uplink()
    case.regs.append((CTRL, CTRL_RUN))
    case.ring_write(300, POWER_LIMIT, 0x0000)
    case.ring_write(340, POWER_LIMIT, model.POWER_LIMIT_RESET)
    for addr in (RESTARTS, ROLLBACKS, EVENT_SAMPLE, EVENT_CAUSE, CAUSE):
        case.ring_read(399, addr)
    case.ring_write(399, CAUSE, 0x07FF)

    # the likelihood check against a GAMMA_MIN close to 1
    case.ring_write(400, GAMMA_MIN, 0xFFF0)
    case.ring_write(430, GAMMA_MIN, 0x0100)
    for addr in (RESTARTS, ROLLBACKS, EVENT_SAMPLE, EVENT_CAUSE, CAUSE, POWER_LIMIT, GAMMA_MIN):
        case.ring_read(499, addr)
    return case


def muted():
    case = Case("muted", 106, 800)
    first, last = 200 + case.lead, 500 + case.lead
    for index in range(first, last):
        case.dl[1][index] = 0
    case.make_uplink()
    case.regs.append((EXC_THRESHOLD, 0x0800))
    case.regs.append((CTRL, CTRL_RUN))
    case.ring_write(450, CTRL, 0x000B)
    for addr in (STATUS, RESTARTS):
        case.ring_read(450, addr)
    for sample in (150, 420, 799):
        for addr in (STATUS, CAUSE, IRQ):
            case.ring_read(sample, addr)
    for addr in (ROLLBACKS, RESTARTS):
        case.ring_read(799, addr)
    return case


def stopped():
    case = Case("stopped", 107, 450)
    case.make_uplink()
    case.stop[0] = 200
    case.regs.append((CTRL, CTRL_RUN))
    case.at(HOLD_OUTPUT, 150, 200)
    case.at(HOLD_OUTPUT, 250, 2000)
    for addr in (UNDERRUNS, CAUSE, IRQ, STATUS):
        case.ring_read(349, addr)

    # With the basis at zero a short memory lets the energies fall to the floor.
    case.ring_write(220, LAMBDA, 0x0003)
    for addr in (UNDERRUNS, CAUSE, IRQ, STATUS, ROLLBACKS, RESTARTS, EVENT_CAUSE):
        case.ring_read(449, addr)
    return case


def overrun():
    case = Case("overrun", 108, 450, lead=208, delays=(200, 200))
    case.make_uplink()
    case.regs.append((CTRL, CTRL_RUN))
    case.at(HOLD_OUTPUT, 100, 400)
    case.at(HOLD_OUTPUT, 101, 3)
    case.at(HOLD_OUTPUT, 102, 1)
    case.at(BURST, 250, 64)
    for addr in (CAUSE, STATUS):
        case.ring_read(252, addr)

    # the largest basis gains saturate most basis words from here on
    case.ring_write(350, SHIFT, 0x0777)
    for addr in (RESTARTS, ROLLBACKS, EVENT_SAMPLE, EVENT_CAUSE, CAUSE, IRQ, STATUS):
        case.ring_read(449, addr)
    return case


def delay_limits():
    case = Case("delay_limits", 109, 400, lead=256, delays=(2, 255))
    case.make_uplink()

    # twelve times the PIM from sample 300 on drives the weights into saturation
    louder = []
    for n, word in enumerate(case.ul):
        re, im = model.word_iq(word)
        if n >= 300:
            re = model.sat16(re * 12)
            im = model.sat16(im * 12)
        louder.append(model.iq_word(re, im))
    case.ul = louder
    case.regs.append((CTRL, CTRL_RUN))
    for addr in (CAUSE, ROLLBACKS, RESTARTS, EVENT_CAUSE):
        case.ring_read(299, addr)
    for addr in (DELAY0, DELAY1, UNDERRUNS, RESTARTS):
        case.ring_read(399, addr)
    return case


def ring():
    case = Case("ring", 110, 300)
    case.regs = [entry for entry in case.regs if entry[0] != INIT_ENERGY]
    case.make_uplink()
    case.regs.append((CTRL, 0x0000))
    every = (ID, VERSION, CTRL, STATUS, CAUSE, IRQ, DELAY0, DELAY1, LAMBDA, SHIFT, CKPT_INTERVAL,
             REPEAT_WINDOW, GAMMA_MIN, EXC_THRESHOLD, POWER_LIMIT, INIT_ENERGY, SAMPLES_LO,
             SAMPLES_HI, ROLLBACKS, RESTARTS, UNDERRUNS, EVENT_SAMPLE, EVENT_CAUSE, BIST_FAIL, 0x17, 0x19)
    for addr in every:
        case.ring_read(2, addr)

    # write and read back while disabled
    tests = [
        (DELAY0, 0x00A5), (DELAY1, 0x005A), (LAMBDA, 0x0009), (SHIFT, 0x0765), (CKPT_INTERVAL, 0x0004),
        (REPEAT_WINDOW, 0x1234), (GAMMA_MIN, 0x0180), (EXC_THRESHOLD, 0x0123), (POWER_LIMIT, 0x0300),
        (INIT_ENERGY, 0x0456),
    ]
    sample = 4
    for addr, value in tests:
        case.ring_write(sample, addr, value)
        case.ring_read(sample, addr)
        sample += 1
    masks = [
        (SHIFT, 0xFFFF), (DELAY0, 0xFF05), (DELAY1, 0x0001), (LAMBDA, 0x000F), (LAMBDA, 0x0001),
        (CKPT_INTERVAL, 0xFF00), (CTRL, 0xFFE2), (ID, 0x1111), (SAMPLES_LO, 0x1234),
    ]
    for addr, value in masks:
        case.ring_write(sample, addr, value)
        case.ring_read(sample, addr)
        sample += 1
    defaults = [(DELAY0, case.delays[0]), (DELAY1, case.delays[1]), (LAMBDA, 0x0007), (SHIFT, SHIFT_WORKLOAD),
                (CKPT_INTERVAL, 0x0001), (REPEAT_WINDOW, 0x0040), (GAMMA_MIN, 0x0100),
                (EXC_THRESHOLD, model.EXC_THRESHOLD_RESET), (POWER_LIMIT, model.POWER_LIMIT_RESET),
                (INIT_ENERGY, model.INIT_ENERGY_RESET), (CTRL, 0x0000)]
    for addr, value in defaults:
        case.ring_write(sample, addr, value)
    for addr in every:
        case.ring_read(sample, addr)

    # enabled: events, clearing and a requested restart
    case.ring_write(40, CTRL, CTRL_RUN)
    for addr in (STATUS, SAMPLES_LO, SAMPLES_HI, CTRL):
        case.ring_read(100, addr)
    case.ring_write(120, CTRL, 0x0013)
    for addr in (STATUS, CAUSE, IRQ, ROLLBACKS, EVENT_SAMPLE, EVENT_CAUSE):
        case.ring_read(120, addr)
    case.ring_write(130, CAUSE, 0x0001)
    case.ring_read(130, CAUSE)
    case.ring_write(131, CAUSE, 0x0400)
    case.ring_read(131, CAUSE)
    case.ring_write(132, IRQ, 0x0001)
    case.ring_read(132, IRQ)
    case.ring_write(200, CTRL, 0x001B)
    for addr in (STATUS, CAUSE, RESTARTS, ROLLBACKS, IRQ, CTRL):
        case.ring_read(200, addr)
    for addr in (STATUS, SAMPLES_LO, SAMPLES_HI, ROLLBACKS, RESTARTS, EVENT_SAMPLE):
        case.ring_read(299, addr)
    return case


def bist():
    case = Case("bist", 111, 750)
    enable_at = 408
    case.lead = 16
    shifted = [enable_at + n for n in range(case.samples)]
    case.ul, case.scale = uplink_words(
        case.rng, case.dl, case.lead, case.delays, case.shift, case.samples, case.coefficients
    )
    case.regs.append((CTRL, 0x0000))
    case.ring_write(8, CTRL, 0x0004)
    case.bist_finish = 398
    for addr in (STATUS, BIST_FAIL):
        case.ring_read(enable_at - 1, addr)
    case.ring_write(enable_at, CTRL, CTRL_RUN)
    for addr in (STATUS, SAMPLES_LO):
        case.ring_read(749, addr)
    del shifted
    return case


def exact_basis():
    case = Case("exact_basis", 113, 300, shift=0x0007)

    # Carriers 4096 and 8192 (1 - j) with s0 = 7 give the channel 0 basis
    # 2^16 (1 + j) exactly. It lands in the first stage update after each cold
    # start, where the predictors are zero, so the forward error is an exact
    # power of two and its energy a single high bit in the scalar multiplier.
    for sample in (1, 102, 202):
        case.dl[0][case.lead + sample - case.delays[0]] = model.iq_word(4096, 0)
        case.dl[1][case.lead + sample - case.delays[1]] = model.iq_word(8192, -8192)
    case.make_uplink()
    case.regs.append((CTRL, CTRL_RUN))
    case.ring_write(100, CTRL, 0x000B)
    case.ring_write(200, CTRL, 0x000B)
    for addr in (STATUS, CAUSE, RESTARTS, ROLLBACKS, EVENT_SAMPLE, EVENT_CAUSE):
        case.ring_read(299, addr)
    return case


def random_case(seed):
    """Mixed events for the unit bench: injects, restarts, bursts, mutes, stops and register writes."""
    rng = np.random.default_rng(1000 + seed)
    delays = (int(rng.integers(2, 256)), int(rng.integers(2, 256)))
    case = Case(f"random_{seed}", 2000 + seed, 600, lead=max(delays) + int(rng.integers(0, 8)), delays=delays)
    for k in range(2):
        if rng.random() < 0.5:
            first = int(rng.integers(case.lead, case.lead + 500))
            for index in range(first, min(len(case.dl[k]), first + int(rng.integers(50, 300)))):
                case.dl[k][index] = 0
    case.make_uplink()
    case.regs.append((CKPT_INTERVAL, int(rng.integers(0, 5))))
    case.regs.append((REPEAT_WINDOW, int(rng.integers(0, 80))))
    case.regs.append((EXC_THRESHOLD, int(rng.choice([0x0010, 0x0400, 0x1000]))))
    case.regs.append((CTRL, CTRL_RUN))
    for _ in range(int(rng.integers(2, 8))):
        sample = int(rng.integers(1, 600))
        choice = rng.integers(0, 8)
        if choice == 0:
            case.ring_write(sample, CTRL, 0x0013)
        elif choice == 1:
            case.ring_write(sample, CTRL, 0x000B)
        elif choice == 2:
            case.ring_write(sample, CTRL, int(rng.choice([0x0001, 0x0003])))
        elif choice == 3:
            case.ring_write(sample, POWER_LIMIT, int(rng.choice([0x0000, 0x0010, 0x0200])))
        elif choice == 4:
            case.ring_write(sample, CTRL, 0x0000)
            case.ring_write(sample + int(rng.integers(1, 20)), CTRL, CTRL_RUN)
        elif choice == 5:
            case.at(BURST, sample, int(rng.integers(1, 300)))
        elif choice == 6:
            case.ring_write(sample, SHIFT, int(rng.integers(0, 0x800)) & 0x0777)
        else:
            case.ring_write(sample, CKPT_INTERVAL, int(rng.integers(0, 6)))
    if rng.random() < 0.3:
        k = int(rng.integers(0, 2))
        case.stop[k] = int(rng.integers(case.lead + 100, case.lead + 600))
    for sample in sorted({int(x) for x in rng.integers(0, 600, 6)}):
        for addr in (STATUS, CAUSE, IRQ, ROLLBACKS, RESTARTS, UNDERRUNS, EVENT_SAMPLE, EVENT_CAUSE):
            case.ring_read(sample, addr)
    return case


BUILDERS = [workload, back_to_back, rollback, repeat, power_window, muted, stopped, overrun,
            delay_limits, ring, bist, exact_basis]


def main():
    global LANES, TAPS
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="store_true")
    parser.add_argument("--only", action="append")
    parser.add_argument("--out", default=CASES, help="folder for the cases")
    parser.add_argument("--random", type=int, default=0, help="write this many mixed cases instead")
    parser.add_argument("--trace", metavar="CASE", help="print the slots of one case")
    parser.add_argument("--lanes", type=int, default=LANES, help="the block's LANES (3 to 5)")
    args = parser.parse_args()
    LANES = args.lanes
    TAPS = LANES + 1
    if args.trace:
        case = {builder.__name__: builder for builder in BUILDERS}[args.trace]()
        case.simulate()
        for n, slot in enumerate(case.trace):
            if not slot:
                print(f"{n:5d} disabled")
                continue
            print(f"{n:5d} {slot['mode']:12s} in {case.ul[n]:08x} out {case.out[n]:08x} flags {slot['flags']:02x} "
                  f"cause {slot['cause']:03x} missing {int(slot['missing'])} overwritten {int(slot['overwritten'])}")
        return
    if args.random:
        for seed in range(args.random):
            case = random_case(seed)
            try:
                case.simulate()
            except SystemExit as reason:
                print(f"skipped: {reason}")
                continue
            case.write(args.out)
        return
    for builder in BUILDERS:
        if args.only and builder.__name__ not in args.only:
            continue
        case = builder()
        case.simulate()
        if args.report:
            block = case.block
            line = f"{case.name:13s} samples {case.samples:5d} rollbacks {block.rollbacks} restarts {block.restarts} "
            line += f"underruns {block.underruns} cause 0x{block.cause:04x} events {block.log}"
            print(line)
            if case.name == "workload":
                print(f"suppression_db {suppression_db(case):.2f}")
        else:
            case.write(args.out)


# CASES FOR THE LANE CHECKS
def negative_shift():
    case = Case("negative_shift", 114, 100, shift=0x0070)
    for k in range(2):
        case.dl[k] = [0] * len(case.dl[k])

    # The channel 1 word of 0.25 at sample 20 enters with LAMBDA at 10 and
    # leaves at sample 24 with LAMBDA at 3. The backward energy has fallen too
    # far for it, so 1/gamma turns negative in stage 1 and gamma saturates.
    # The channel 0 word of 2^-17 at sample 24 puts the only gain words in
    # lane 0, so the backward update overflows on a negative shift there alone.
    entry, leave = 20, 24
    case.dl[0][case.lead + entry - case.delays[0]] = model.iq_word(32767, 0)
    case.dl[1][case.lead + entry - case.delays[1]] = model.iq_word(64, 0)
    case.dl[0][case.lead + leave - case.delays[0]] = model.iq_word(128, 0)
    case.dl[1][case.lead + leave - case.delays[1]] = model.iq_word(22500, 0)
    noise = case.rng.standard_normal((case.samples, 2)) * NOISE_RMS
    case.ul = [model.iq_word(int(round(re)), int(round(im))) for re, im in noise]

    case.regs += [(LAMBDA, 10), (EXC_THRESHOLD, 0), (CTRL, 0x0001)]
    case.ring_write(entry + 1, LAMBDA, 3)
    for addr in (CAUSE, EVENT_CAUSE, ROLLBACKS, RESTARTS, STATUS):
        case.ring_read(leave, addr)
    for addr in (CAUSE, EVENT_CAUSE, ROLLBACKS, RESTARTS, STATUS):
        case.ring_read(case.samples - 1, addr)
    return case


# A CHECK FAILURE OF DRIFT ALONE
def drift():
    case = Case("drift", 227, 300)
    case.make_uplink()
    case.regs.append((CTRL, CTRL_RUN))

    # The likelihood check fails by itself at sample 105 of a running filter,
    # so the rollback is followed by a predictor re-init and the weights are kept.
    failing = 105
    case.ring_read(failing - 1, STATUS)
    for addr in (STATUS, CAUSE, IRQ, ROLLBACKS, RESTARTS, EVENT_SAMPLE, EVENT_CAUSE):
        case.ring_read(failing, addr)
    for sample in range(failing + 1, failing + TAPS + 4):
        case.ring_read(sample, STATUS)
    for addr in (STATUS, CAUSE, IRQ, ROLLBACKS, RESTARTS):
        case.ring_read(case.samples - 1, addr)
    return case


BUILDERS.extend([negative_shift, drift])


if __name__ == "__main__":
    main()
