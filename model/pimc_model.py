import importlib.util
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import basis as basis_gen  # noqa: E402

# A unit bench may run the block model around another engine model of the
# same commands, named by PIMC_ENGINE_MODEL.
if os.environ.get("PIMC_ENGINE_MODEL"):
    _spec = importlib.util.spec_from_file_location("ftf", os.environ["PIMC_ENGINE_MODEL"])
    ftf = importlib.util.module_from_spec(_spec)
    _spec.loader.exec_module(ftf)
else:
    import ftf  # noqa: E402

# REGISTER MAP
ID = 0x00
VERSION = 0x01
CTRL = 0x02
STATUS = 0x03
CAUSE = 0x04
IRQ = 0x05
DELAY0 = 0x06
DELAY1 = 0x07
LAMBDA = 0x08
SHIFT = 0x09
CKPT_INTERVAL = 0x0A
REPEAT_WINDOW = 0x0B
GAMMA_MIN = 0x0C
EXC_THRESHOLD = 0x0D
POWER_LIMIT = 0x0E
INIT_ENERGY = 0x0F
SAMPLES_LO = 0x10
SAMPLES_HI = 0x11
ROLLBACKS = 0x12
RESTARTS = 0x13
UNDERRUNS = 0x14
EVENT_SAMPLE = 0x15
EVENT_CAUSE = 0x16
BIST_FAIL = 0x18

EXC_THRESHOLD_RESET = 0x0010
POWER_LIMIT_RESET = 0x0200
INIT_ENERGY_RESET = 0x0400

CONFIG_RESET = {
    DELAY0: 0x0002,
    DELAY1: 0x0002,
    LAMBDA: 0x0007,
    SHIFT: 0x0000,
    CKPT_INTERVAL: 0x0001,
    REPEAT_WINDOW: 0x0040,
    GAMMA_MIN: 0x0100,
    EXC_THRESHOLD: EXC_THRESHOLD_RESET,
    POWER_LIMIT: POWER_LIMIT_RESET,
    INIT_ENERGY: INIT_ENERGY_RESET,
}

CONFIG_MASK = {
    DELAY0: 0x00FF,
    DELAY1: 0x00FF,
    LAMBDA: 0x000F,
    SHIFT: 0x0777,
    CKPT_INTERVAL: 0x00FF,
    REPEAT_WINDOW: 0xFFFF,
    GAMMA_MIN: 0xFFFF,
    EXC_THRESHOLD: 0xFFFF,
    POWER_LIMIT: 0xFFFF,
    INIT_ENERGY: 0xFFFF,
}

# CAUSE BITS
CAUSE_GAMMA = 1 << 0
CAUSE_ENERGY_FLOOR = 1 << 1
CAUSE_ENERGY_OVERFLOW = 1 << 2
CAUSE_BACKWARD = 1 << 3
CAUSE_LANE_OVERFLOW = 1 << 4
CAUSE_POWER = 1 << 5
CAUSE_REPEAT = 1 << 6
CAUSE_UNDERRUN = 1 << 7
CAUSE_OVERRUN = 1 << 8
CAUSE_EXCITATION = 1 << 9
CAUSE_INJECTED = 1 << 10

# A rollback of a running filter for these causes alone is followed by a
# predictor re-init.
CAUSE_DRIFT = CAUSE_GAMMA | CAUSE_BACKWARD

# STATUS STATES
ST_DISABLED = 0
ST_INITIALISING = 1
ST_RUNNING = 2
ST_FROZEN = 3
ST_RESTORING = 4
ST_BIST = 5

# SLOT MODES
UPDATE = "update"
FROZEN = "frozen"
RESTORE = "restore"
COLD = "cold"
REINIT = "reinit"
OVERRUN_WAIT = "overrun_wait"

ALIGN_DEPTH = 256
WINDOW_SHIFT = 6
WINDOW_ARM = 64
POWER_UNIT_SHIFT = 12


def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, width):
    return basis_gen.signed(value, width)


def word_iq(word):
    return signed(word, 16), signed(word >> 16, 16)


def iq_word(re, im):
    return (re & 0xFFFF) | ((im & 0xFFFF) << 16)


def magnitude(re, im):
    return min(0xFFFF, (re * re + im * im) >> POWER_UNIT_SHIFT)


def average_step(acc, value):
    return acc - (acc >> WINDOW_SHIFT) + value


class AlignLine:
    def __init__(self):
        self.clear()

    def clear(self):
        self.words = []
        self.written = 0

    def write(self, word):
        self.words.append(word)
        self.written += 1

    def read(self, index):
        count = self.written & 0xFFFF
        if ((index - count) & 0xFFFF) < 0x8000:
            return "missing", 0
        if ((count - index) & 0xFFFF) >= ALIGN_DEPTH + 1:
            return "overwritten", 0
        absolute = self.written - ((count - index) & 0xFFFF)
        return "present", self.words[absolute]


class Monitor:
    def __init__(self):
        self.clear_all()

    def clear_all(self):
        self.clear_power()
        self.acc_exc = 0
        self.exc_count = 0

    def clear_power(self):
        self.acc_in = 0
        self.acc_out = 0
        self.count = 0

    def add_power(self, d_word, out_word):
        self.acc_in = average_step(self.acc_in, magnitude(*word_iq(d_word)))
        self.acc_out = average_step(self.acc_out, magnitude(*word_iq(out_word)))
        self.count = min(WINDOW_ARM, self.count + 1)

    def power_trip(self, limit):
        if self.count < WINDOW_ARM:
            return False
        return (self.acc_out << 8) > self.acc_in * limit

    def add_excitation(self, c0):
        self.acc_exc = average_step(self.acc_exc, magnitude(*c0))
        self.exc_count = min(WINDOW_ARM, self.exc_count + 1)

    def excitation_low(self, threshold):
        return self.exc_count >= WINDOW_ARM and (self.acc_exc >> WINDOW_SHIFT) < threshold


class Block:
    def __init__(self, lanes=4):
        self.lanes = lanes
        self.taps = lanes + 1
        self.lines = [AlignLine(), AlignLine()]
        self.monitor = Monitor()
        self.engine = None
        self.reset()

    # RESET
    def reset(self):
        self.config = dict(CONFIG_RESET)
        self.enable = False
        self.adapt = False
        self.bist_busy = False
        self.bist_done = False
        self.bist_pass = False
        self.bist_fail = 0
        self.cause = 0
        self.irq = False
        self.samples = 0
        self.rollbacks = 0
        self.restarts = 0
        self.underruns = 0
        self.event_sample = 0
        self.event_cause = 0
        self.samples_hi_held = 0
        self.restart_pending = False
        self.inject_pending = False
        self.paired = False
        self.state = ST_DISABLED
        self.ckpt_valid = False
        self.log = []

    def _new_engine(self):
        self.engine = ftf.Engine(
            lanes=self.lanes,
            lambda_shift=self.config[LAMBDA],
            init_energy=self.config[INIT_ENERGY],
            gamma_min=self.config[GAMMA_MIN],
        )

    def _engine_config(self):
        self.engine.lambda_shift = self.config[LAMBDA]
        self.engine.init_energy = self.config[INIT_ENERGY]
        self.engine.gamma_min = self.config[GAMMA_MIN]

    def _cold_start_at_enable(self):
        if self.engine is None:
            self._new_engine()
        self._engine_config()
        self.engine.init_cold()
        self.paired = False
        self.restart_pending = False
        self.inject_pending = False
        self.monitor.clear_all()
        self.mode_next = UPDATE
        self.zero_next = True
        self.fill_weights = 0
        self.fill_estimate = 0
        self.ckpt_valid = False
        self.ckpt_count = 0
        self.repeat_count = 0
        self.reinit_next = False
        self.estimate = (0, 0)
        self.state = ST_INITIALISING

    def _effective_enable(self):
        return self.enable and not self.bist_busy

    # REGISTERS
    def status(self):
        state = ST_BIST if self.bist_busy else (self.state if self.enable else ST_DISABLED)
        return (
            state
            | (int(self.ckpt_valid) << 3)
            | (int(self.bist_busy) << 4)
            | (int(self.bist_done) << 5)
            | (int(self.bist_pass) << 6)
        )

    def read(self, addr):
        if addr == ID:
            return 0x5043
        if addr == VERSION:
            return 0x0002
        if addr == CTRL:
            return int(self.enable) | (int(self.adapt) << 1)
        if addr == STATUS:
            return self.status()
        if addr == CAUSE:
            return self.cause
        if addr == IRQ:
            return int(self.irq)
        if addr in self.config:
            return self.config[addr]
        if addr == SAMPLES_LO:
            self.samples_hi_held = (self.samples >> 16) & 0xFFFF
            return self.samples & 0xFFFF
        if addr == SAMPLES_HI:
            return self.samples_hi_held
        if addr == ROLLBACKS:
            return self.rollbacks
        if addr == RESTARTS:
            return self.restarts
        if addr == UNDERRUNS:
            return self.underruns
        if addr == EVENT_SAMPLE:
            return self.event_sample
        if addr == EVENT_CAUSE:
            return self.event_cause
        if addr == BIST_FAIL:
            return self.bist_fail
        return 0

    def write(self, addr, value):
        value &= 0xFFFF
        if addr == CTRL:
            was_enabled = self._effective_enable()
            if value & 1 and not self.enable:
                self.samples = 0
                self.rollbacks = 0
                self.restarts = 0
                self.underruns = 0
                self.event_sample = 0
                self.event_cause = 0
            start_bist = value & 4 and not value & 1 and not self.enable and not self.bist_busy
            self.enable = bool(value & 1)
            self.adapt = bool(value & 2)
            if start_bist:
                self.bist_busy = True
                self.bist_done = False
                self.bist_pass = False
                self.bist_fail = 0
            if value & 8 and was_enabled:
                self.restart_pending = True
            if value & 16 and not value & 8 and was_enabled:
                self.inject_pending = True
            if self._effective_enable() and not was_enabled:
                self._cold_start_at_enable()
            if not self.enable:
                self.paired = False
                self.restart_pending = False
                self.inject_pending = False
        elif addr == CAUSE:
            self.cause &= ~value
        elif addr == IRQ:
            if value & 1:
                self.irq = False
        elif addr in (DELAY0, DELAY1):
            self.config[addr] = max(2, value & 0xFF)
        elif addr == LAMBDA:
            self.config[addr] = min(10, max(3, value & 0xF))
        elif addr in self.config:
            self.config[addr] = value & CONFIG_MASK[addr]

    def bist_finish(self, fail=0):
        was_enabled = self._effective_enable()
        self.bist_busy = False
        self.bist_done = True
        self.bist_fail = fail
        self.bist_pass = fail == 0
        if self._effective_enable() and not was_enabled:
            self._cold_start_at_enable()

    # DOWNLINK
    def downlink(self, carrier, word):
        if not self.bist_busy:
            self.lines[carrier].write(word)

    # EVENTS
    def _event(self, kind, cause):
        self.cause |= cause
        self.event_sample = self.samples & 0xFFFF
        self.event_cause = cause
        self.irq = True
        if kind == "rollback":
            self.rollbacks = min(0xFFFF, self.rollbacks + 1)
        else:
            self.restarts = min(0xFFFF, self.restarts + 1)
        self.log.append((self.sample_number, kind, cause))

    def _cold_clear(self):
        self.ckpt_valid = False
        self.ckpt_count = 0
        self.repeat_count = 0
        self.monitor.clear_power()

    # UPLINK SAMPLE
    def uplink(self, d_word):
        if not self._effective_enable():
            re, im = word_iq(d_word)
            return iq_word(sat16(re), sat16(im))

        if not self.paired:
            self.paired = True
            self.sample_number = 0
            self.delay = [self.config[DELAY0], self.config[DELAY1]]
            self.next_index = [(self.lines[k].written + 1 - self.delay[k]) & 0xFFFF for k in range(2)]
            zero = True
        else:
            self.sample_number += 1
            zero = self.zero_next
        self.samples = min(0xFFFFFFFF, self.samples + 1)
        if self.repeat_count > 0:
            self.repeat_count -= 1
        mode = self.mode_next
        if self.restart_pending:
            mode = COLD

        # output stage
        d_re, d_im = word_iq(d_word)
        e_re, e_im = (0, 0) if zero else self.estimate
        out_word = iq_word(sat16(d_re - e_re), sat16(d_im - e_im))

        # slot mode
        if self.restart_pending:
            self.restart_pending = False
            self._cold_clear()
            self.state = ST_INITIALISING
        elif mode in (RESTORE, COLD):
            self.monitor.clear_power()
        self.monitor.add_power(d_word, out_word)
        self._engine_config()

        # paired reads
        status = []
        words = []
        for k in range(2):
            state, word = self.lines[k].read(self.next_index[k])
            status.append(state)
            words.append(word)
            self.next_index[k] = (self.next_index[k] + 1) & 0xFFFF
        overwritten = "overwritten" in status
        missing = "missing" in status and not overwritten
        present = not missing and not overwritten
        shift = self.config[SHIFT]
        if missing or overwritten:
            channels = basis_gen.ZERO
        else:
            channels = basis_gen.basis(words[0], words[1], shift & 7, (shift >> 4) & 7, (shift >> 8) & 7)
        self.monitor.add_excitation(channels[0])
        if missing and mode != OVERRUN_WAIT:
            self.cause |= CAUSE_UNDERRUN
            self.underruns = min(0xFFFF, self.underruns + 1)
        if overwritten:
            self.cause |= CAUSE_OVERRUN

        # engine command
        flags = 0
        ckpt_write = False
        recovered = False
        if mode == UPDATE:
            run_weights = self.adapt and self.fill_weights >= self.taps
            ckpt_write = self.ckpt_count == 0
            interval = max(1, self.config[CKPT_INTERVAL])
            self.ckpt_count = 0 if self.ckpt_count + 1 >= interval else self.ckpt_count + 1
            self.estimate, flags = self.engine.update(d_word, channels, True, run_weights, ckpt_write)
        elif mode == FROZEN:
            self.estimate, _ = self.engine.update(d_word, channels, False, False, False)
        elif mode == RESTORE:
            self.estimate = self.engine.restore(channels)
        elif mode == COLD:
            self.engine.init_cold()
            self.estimate = (0, 0)
        elif mode == REINIT:
            self.engine.init_predictors()
            self.estimate = (0, 0)
        elif mode == OVERRUN_WAIT and present:
            self.engine.init_cold()
            self.estimate = (0, 0)
            recovered = True

        # window fill
        if mode in (COLD, REINIT, OVERRUN_WAIT):
            self.fill_weights = 0
            self.fill_estimate = 0
        else:
            if mode == RESTORE:
                self.fill_weights = 0
                self.fill_estimate = 0
            self.fill_estimate = min(self.taps, self.fill_estimate + 1)
            if missing or overwritten:
                self.fill_weights = 0
            else:
                self.fill_weights = min(self.taps, self.fill_weights + 1)

        # verdict
        fail = False
        cause = 0
        if mode == UPDATE and not overwritten:
            cause = flags & 0x1F
            if self.monitor.power_trip(self.config[POWER_LIMIT]):
                cause |= CAUSE_POWER
            if self.inject_pending:
                cause |= CAUSE_INJECTED
                self.inject_pending = False
            fail = cause != 0

        # decision
        reinit = self.reinit_next and mode == RESTORE
        self.reinit_next = False
        running = self.state == ST_RUNNING
        if overwritten or (mode == OVERRUN_WAIT and not recovered):
            self.mode_next = OVERRUN_WAIT
            self.state = ST_INITIALISING
        elif recovered:
            self._event("restart", CAUSE_OVERRUN)
            self._cold_clear()
            self.mode_next = UPDATE
            self.state = ST_INITIALISING
        elif fail:
            repeat = self.repeat_count > 0
            if cause & CAUSE_POWER or not self.ckpt_valid or repeat:
                if repeat:
                    cause |= CAUSE_REPEAT
                self._event("restart", cause)
                self._cold_clear()
                self.mode_next = COLD
                self.state = ST_INITIALISING
            else:
                self._event("rollback", cause)
                self.monitor.clear_power()
                self.repeat_count = self.config[REPEAT_WINDOW]
                self.ckpt_count = 0
                self.mode_next = RESTORE
                self.state = ST_RESTORING
                self.reinit_next = running and (cause & ~CAUSE_DRIFT) == 0
        else:
            if mode == UPDATE and ckpt_write:
                self.engine.commit()
                self.ckpt_valid = True
            if self.monitor.excitation_low(self.config[EXC_THRESHOLD]):
                self.cause |= CAUSE_EXCITATION
                self.mode_next = FROZEN
                self.state = ST_FROZEN
            elif self.state == ST_FROZEN:
                self.mode_next = REINIT
                self.state = ST_INITIALISING
            elif reinit:
                self.mode_next = REINIT
            else:
                self.mode_next = UPDATE
                if self.fill_estimate >= self.taps:
                    self.state = ST_RUNNING

        self.zero_next = (
            self.mode_next in (RESTORE, COLD, OVERRUN_WAIT)
            or mode not in (UPDATE, FROZEN)
            or missing
            or overwritten
            or self.fill_estimate < self.taps
        )
        self.last = {
            "mode": mode,
            "flags": flags,
            "cause": cause,
            "missing": missing,
            "overwritten": overwritten,
            "ckpt_write": ckpt_write,
            "zero": zero,
        }
        return out_word


# CONVERGENCE RUN
def convergence(samples=20000, lanes=3, bandwidth=0.5, seed=1, lambda_shift=7, shifts=(2, 4, 4), report=True):
    """The engine's synthetic case through the whole block, rescue included; returns suppression in dB."""
    import numpy as np

    x0, x1, _, pim, noise, d_words = ftf.synthetic(samples, lanes, bandwidth, seed, shifts)
    block = Block(lanes=lanes)
    block.write(LAMBDA, lambda_shift)
    block.write(SHIFT, shifts[0] | (shifts[1] << 4) | (shifts[2] << 8))
    block.write(CTRL, 0x0003)

    # With the default delay of 2 and two lead words, uplink sample n pairs
    # with downlink word n + 1, as in the engine's own run.
    for word0, word1 in zip(x0[:2], x1[:2]):
        block.downlink(0, word0)
        block.downlink(1, word1)
    residual = np.zeros(samples, dtype=complex)
    estimated = np.zeros(samples, dtype=bool)
    slots = {}
    for n in range(samples):
        re, im = word_iq(block.uplink(d_words[n]))
        residual[n] = complex(re, im) - noise[n]
        estimated[n] = not block.last["zero"]
        mode = block.last["mode"]
        slots[mode] = slots.get(mode, 0) + 1
        if n + 2 < len(x0):
            block.downlink(0, x0[n + 2])
            block.downlink(1, x1[n + 2])

    tail = slice(samples // 2, samples)
    suppression = 10 * np.log10(np.mean(np.abs(pim[tail]) ** 2) / np.mean(np.abs(residual[tail]) ** 2))
    kept = np.flatnonzero(estimated[tail]) + samples // 2
    suppression_kept = 10 * np.log10(np.mean(np.abs(pim[kept]) ** 2) / np.mean(np.abs(residual[kept]) ** 2))
    if report:
        print("samples %d lanes %d bandwidth %.3f lambda 1-2^-%d" % (samples, lanes, bandwidth, lambda_shift))
        print("suppression %.1f dB over the second half" % suppression)
        print("suppression %.1f dB over its %d samples with an estimate" % (suppression_kept, len(kept)))
        for first in range(0, samples, samples // 10):
            part = slice(first, first + samples // 10)
            s = 10 * np.log10(np.mean(np.abs(pim[part]) ** 2) / np.mean(np.abs(residual[part]) ** 2))
            print("  samples %6d..%6d  %5.1f dB" % (first, first + samples // 10 - 1, s))
        print("rollbacks %d cold restarts %d" % (block.rollbacks, block.restarts))
        print("slots %s" % ", ".join("%s %d" % item for item in sorted(slots.items())))
        print("cause 0x%04x, first events %s" % (block.cause, block.log[:8]))
    return suppression, block


if __name__ == "__main__":
    import argparse
    parser = argparse.ArgumentParser()
    parser.add_argument("--samples", type=int, default=20000)
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--bandwidth", type=float, default=0.5)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lambda-shift", type=int, default=7)
    args = parser.parse_args()
    convergence(args.samples, args.lanes, args.bandwidth, args.seed, args.lambda_shift)
