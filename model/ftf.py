"""Bit-exact model of the filter engine (pimc_engine).

The engine runs the stabilised fast transversal filter with sequential
channel processing. Each sample takes three single-channel order updates on
the channel-interleaved regressor, then the weight update and the next
estimate. Arithmetic is integer only. Every rounding is round half up by an
arithmetic right shift, and every saturation is defined where it happens.
"""

import sys

# FORMATS
WORD_BITS = 32          # predictor, gain and weight parts in memory and lane flops
PRED_FRAC = 24          # a, b and gain: value = integer * 2^-24
WEIGHT_FRAC = 14        # w: uplink LSBs per unit basis, value = integer * 2^-14
BASIS_FRAC = 17         # window words, Q1.17
DOT_EXP = -(PRED_FRAC + BASIS_FRAC)     # exponent of an error dot sum
EST_SHIFT = WEIGHT_FRAC + BASIS_FRAC    # estimate dot sum to uplink LSBs
EST_BITS = 17

MANT_BITS = 25          # scalar mantissa, signed, per part
LANE_BITS = 18          # broadcast mantissa as the lanes see it
EXP_MIN = -512          # scalar exponent range, 10-bit signed
EXP_MAX = 511
ADD_ALIGN_MAX = 30      # a smaller addend further down than this is dropped

ENERGY_FLOOR_EXP = -64  # alpha, beta below 2^-41 (exponent below -64) raise flag 1
ENERGY_OVER_EXP = 8     # alpha, beta of 2^32 or more raise flag 2
MISMATCH_MARGIN = 3     # flag 3 when |eb - ebg|^2 * 2^(s+3) exceeds lambda * beta

SEED_BITS = 6           # reciprocal seed table index
INIT_ENERGY_RESET = 0x0400   # INIT_ENERGY register, unsigned 0.16

FLAG_GAMMA = 1
FLAG_FLOOR = 2
FLAG_OVER = 4
FLAG_MISMATCH = 8
FLAG_LANE = 16

WORD_MAX = (1 << (WORD_BITS - 1)) - 1
WORD_MIN = -(1 << (WORD_BITS - 1))


# INTEGER PRIMITIVES
def rshift_round(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    bottom = -(1 << (bits - 1))
    if value > top:
        return top, True
    if value < bottom:
        return bottom, True
    return value, False


def signed_width(value):
    """Bits needed to hold value in two's complement."""
    return (value ^ (value >> 127)).bit_length() + 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# SCALAR FLOATING POINT
# A scalar is (re, im, e) with value (re + j im) * 2^e. Normalised means the
# wider part needs exactly MANT_BITS bits; zero is (0, 0, 0).
ZERO = (0, 0, 0)
ONE = (1 << (MANT_BITS - 2), 0, -(MANT_BITS - 2))


def norm(re, im, e, bits=MANT_BITS):
    if re == 0 and im == 0:
        return ZERO
    width = max(signed_width(re), signed_width(im))
    shift = width - bits
    re = rshift_round(re, shift)
    im = rshift_round(im, shift)
    e += shift
    if max(signed_width(re), signed_width(im)) > bits:
        re = rshift_round(re, 1)
        im = rshift_round(im, 1)
        e += 1
    if e < EXP_MIN:
        return ZERO
    if e > EXP_MAX:
        top = (1 << (bits - 1)) - 1
        re = top if re > 0 else (-top if re < 0 else 0)
        im = top if im > 0 else (-top if im < 0 else 0)
        e = EXP_MAX
    return (re, im, e)


def mul(a, b, conj_a=False, conj_b=False, real=False, negate=False):
    ar, ai, ae = a
    br, bi, be = b
    if conj_a:
        ai = -ai
    if conj_b:
        bi = -bi
    re = ar * br - ai * bi
    im = 0 if real else ar * bi + ai * br
    if negate:
        re = -re
        im = -im
    if re == 0 and im == 0:
        return ZERO
    return norm(re, im, ae + be)


def add(a, b, negate_b=False, b_exp_offset=0):
    ar, ai, ae = a
    br, bi, be = b
    if negate_b:
        br = -br
        bi = -bi
    if br == 0 and bi == 0:
        return norm(ar, ai, ae)
    be += b_exp_offset
    if ar == 0 and ai == 0:
        return norm(br, bi, be)
    if ae < be:
        ar, ai, ae, br, bi, be = br, bi, be, ar, ai, ae
    distance = ae - be
    if distance > ADD_ALIGN_MAX:
        return norm(ar, ai, ae)
    return norm((ar << distance) + br, (ai << distance) + bi, be)


def forget(a, shift):
    """lambda * a with lambda = 1 - 2^-shift."""
    return add(a, a, negate_b=True, b_exp_offset=-shift)


def sign(a):
    return (a[0] > 0) - (a[0] < 0)


def seed_table():
    table = []
    for index in range(1 << SEED_BITS):
        middle = (1 << (SEED_BITS + 1)) + 2 * index + 1     # f * 2^(SEED_BITS+1)
        value = ((1 << (12 + SEED_BITS + 1)) + middle // 2) // middle
        table.append(value)
    return table


SEED = seed_table()


def recip(a):
    """1 / Re(a) by seed table and two Newton-Raphson steps."""
    mant, _, exp = a
    if mant <= 0:
        return ((1 << (MANT_BITS - 1)) - 1, 0, EXP_MAX)
    index = (mant >> (MANT_BITS - 2 - SEED_BITS)) & ((1 << SEED_BITS) - 1)
    y = SEED[index] << 12
    for _ in range(2):
        product = mant * y
        t = (1 << 48) - product
        t = rshift_round(t, 23)
        y = rshift_round(y * t, 24)
    return norm(y, 0, -47 - exp)


def to_fixed(a, frac):
    """Scalar to a saturated WORD_BITS integer in units of 2^-frac."""
    shift = -(a[2] + frac)
    re, over_re = saturate(rshift_round(a[0], shift) if shift > -32 else a[0] << 32, WORD_BITS)
    im, over_im = saturate(rshift_round(a[1], shift) if shift > -32 else a[1] << 32, WORD_BITS)
    return (re, im), over_re or over_im


# LANE OPERATIONS
def to_lane(a):
    """A broadcast scalar, rounded to the lane multiplier's width."""
    return norm(a[0], a[1], a[2], LANE_BITS)


def lane_update(addend, word, scalar, frac_shift=0, negate=False):
    """addend + word * scalar, one saturated word; word and addend share a unit."""
    scalar = to_lane(scalar)
    shift = frac_shift - scalar[2]
    pr = word[0] * scalar[0] - word[1] * scalar[1]
    pi = word[0] * scalar[1] + word[1] * scalar[0]
    if negate:
        pr = -pr
        pi = -pi
    overflow = False
    if shift < 0:
        shifted = []
        for part in (pr, pi):
            if part == 0:
                shifted.append(0)
            else:
                shifted.append(WORD_MAX if part > 0 else WORD_MIN)
                overflow = True
        pr, pi = shifted
    else:
        shift = min(shift, 63)
        pr = rshift_round(pr, shift)
        pi = rshift_round(pi, shift)
    re, over_re = saturate(addend[0] + pr, WORD_BITS)
    im, over_im = saturate(addend[1] + pi, WORD_BITS)
    return (re, im), overflow or over_re or over_im


def dot(words, window):
    re = 0
    im = 0
    for w, x in zip(words, window):
        re += w[0] * x[0] - w[1] * x[1]
        im += w[0] * x[1] + w[1] * x[0]
    return re, im


class Engine:
    """Sample-level model of pimc_engine; methods follow its commands."""

    def __init__(self, lanes=4, lambda_shift=7, init_energy=INIT_ENERGY_RESET, gamma_min=0x0100):
        self.lanes = lanes
        self.taps = lanes + 1
        self.length = 3 * self.taps
        self.slots = 4 * lanes
        self.lambda_shift = lambda_shift
        self.init_energy = init_energy
        self.gamma_min = gamma_min
        self.trace = None
        self.checked = None
        self.pending = None
        self.init_cold()

    # STATE
    def _zero_vector(self):
        return [(0, 0)] * self.slots

    def init_cold(self):
        self.w = self._zero_vector()
        self._init_predictors()
        self.checked = None
        self.pending = None
        return (0, 0)

    def init_predictors(self):
        self.pending = None
        self._init_predictors()
        return (0, 0)

    def _init_predictors(self):
        self.a = [self._zero_vector() for _ in range(3)]
        self.b = [self._zero_vector() for _ in range(3)]
        self.gain = self._zero_vector()
        self.window = [[(0, 0)] * (self.taps + 1) for _ in range(3)]
        self.transition = False
        self.estimate = (0, 0)
        energy = norm(self.init_energy, 0, -16)
        alpha = energy
        for _ in range(self.taps):
            alpha = forget(alpha, self.lambda_shift)
        self.alpha = [alpha] * 3
        self.beta = [energy] * 3
        self.ralpha = [recip(forget(alpha, self.lambda_shift))] * 3
        self.rbeta = [recip(forget(energy, self.lambda_shift))] * 3
        self.gamma = ONE
        self.gamma_inv = ONE

    def _snapshot(self, window):
        return {
            "a": [list(v) for v in self.a],
            "b": [list(v) for v in self.b],
            "w": list(self.w),
            "gain": list(self.gain),
            "window": [list(c) for c in window],
            "alpha": list(self.alpha),
            "beta": list(self.beta),
            "ralpha": list(self.ralpha),
            "rbeta": list(self.rbeta),
            "gamma": self.gamma,
            "gamma_inv": self.gamma_inv,
            "estimate": self.estimate,
        }

    def _load(self, snap):
        self.a = [list(v) for v in snap["a"]]
        self.b = [list(v) for v in snap["b"]]
        self.w = list(snap["w"])
        self.gain = list(snap["gain"])
        self.window = [list(c) for c in snap["window"]]
        self.alpha = list(snap["alpha"])
        self.beta = list(snap["beta"])
        self.ralpha = list(snap["ralpha"])
        self.rbeta = list(snap["rbeta"])
        self.gamma = snap["gamma"]
        self.gamma_inv = snap["gamma_inv"]

    def state(self):
        return self._snapshot(self.window)

    # REGRESSOR VIEWS
    def view(self, stage):
        """X_stage(n) over the window; stage -1 is X_2(n-1)."""
        vector = []
        for p in range(self.slots):
            if p >= self.length:
                vector.append((0, 0))
                continue
            q = stage - p
            vector.append(self.window[q % 3][-(q // 3)])
        return vector

    def _take_basis(self, channels):
        for ch in range(3):
            self.window[ch] = [tuple(channels[ch])] + self.window[ch][:-1]
        self.transition = True

    def _log(self, name, value):
        if self.trace is not None:
            self.trace.append((name, value))

    # STAGE UPDATE
    def _stage(self, i, flags):
        lam = self.lambda_shift
        length = self.length
        x_prev = self.view(i - 1)
        x_new = self.view(i)
        newest = self.window[i][0]
        oldest = self.window[i][self.taps]
        a = self.a[i]
        b = self.b[i]
        gain = self.gain
        overflow = False

        # forward error and extended gain
        sum_re, sum_im = dot(a, x_prev)
        ef = norm(sum_re + (newest[0] << PRED_FRAC), sum_im + (newest[1] << PRED_FRAC), DOT_EXP)
        c = mul(ef, self.ralpha[i], conj_a=True)
        gef = mul(self.gamma, ef, negate=True)
        extended = []
        a_new = []
        for p in range(self.slots):
            t, over_t = lane_update(gain[p], a[p], c)
            u, over_u = lane_update(a[p], gain[p], gef)
            extended.append(t)
            a_new.append(u)
            overflow |= over_t or over_u
        c_fixed, over_c = to_fixed(to_lane(c), PRED_FRAC)
        overflow |= over_c

        # forward energy
        power_f = mul(ef, ef, conj_b=True, real=True)
        alpha = add(forget(self.alpha[i], lam), mul(self.gamma, power_f))

        # backward error, direct and from the gain
        sum_re, sum_im = dot(b, x_new)
        eb = norm(sum_re + (oldest[0] << PRED_FRAC), sum_im + (oldest[1] << PRED_FRAC), DOT_EXP)
        last = norm(extended[length - 1][0], extended[length - 1][1], -PRED_FRAC)
        beta_prev = forget(self.beta[i], lam)
        ebg = mul(beta_prev, last, conj_b=True)
        mismatch = add(eb, ebg, negate_b=True)

        # likelihood variable from the direct backward error; the stage's
        # change is formed first so that the running sum is one add per stage
        power_b = mul(eb, eb, conj_b=True, real=True)
        delta = add(mul(ef, c, real=True), mul(power_b, self.rbeta[i]), negate_b=True)
        gamma_inv = add(self.gamma_inv, delta)
        gamma = recip(gamma_inv)

        # gain and backward predictor
        gain_new = []
        for p in range(self.slots):
            if p >= length:
                gain_new.append((0, 0))
                continue
            shifted = c_fixed if p == 0 else extended[p - 1]
            k, over_k = lane_update(shifted, b[p], last, negate=True)
            gain_new.append(k)
            overflow |= over_k
        # backward update takes -gamma * (1.5 eb - 0.5 ebg)
        eb_direct = mul(gamma, add(eb, eb, b_exp_offset=-1), negate=True)
        geb = add(eb_direct, mul(gamma, ebg), b_exp_offset=-1)
        b_new = []
        for p in range(self.slots):
            v, over_v = lane_update(b[p], gain_new[p], geb)
            b_new.append(v)
            overflow |= over_v
        beta = add(beta_prev, mul(gamma, power_b))

        # energies for the next sample
        self.ralpha[i] = recip(forget(alpha, lam))
        self.rbeta[i] = recip(forget(beta, lam))

        # checks
        gamma_floor = norm(self.gamma_min, 0, -16)
        gamma_low_limit = norm((1 << 16) - 1, 0, -16)
        if sign(add(gamma_inv, gamma_low_limit, negate_b=True)) < 0:
            flags |= FLAG_GAMMA
        if sign(add(gamma, gamma_floor, negate_b=True)) <= 0:
            flags |= FLAG_GAMMA
        for energy in (alpha, beta):
            if energy[0] <= 0 or energy[2] < ENERGY_FLOOR_EXP:
                flags |= FLAG_FLOOR
            if energy[2] > ENERGY_OVER_EXP:
                flags |= FLAG_OVER
        mismatch_power = mul(mismatch, mismatch, conj_b=True, real=True)
        mismatch_limit = (beta_prev[0], beta_prev[1], beta_prev[2] - lam - MISMATCH_MARGIN)
        if sign(add(mismatch_power, mismatch_limit, negate_b=True)) > 0:
            flags |= FLAG_MISMATCH
        if overflow:
            flags |= FLAG_LANE

        self.a[i] = a_new
        self.b[i] = b_new
        self.gain = gain_new
        self.alpha[i] = alpha
        self.beta[i] = beta
        self.gamma = gamma
        self.gamma_inv = gamma_inv
        if self.trace is not None:
            named = dict(ef=ef, c=c, gef=gef, pf=power_f, eb=eb, last=last, ebg=ebg, mis=mismatch,
                         pb=power_b, gi=gamma_inv, g=gamma, geb=geb, alpha=alpha, beta=beta,
                         ralpha=self.ralpha[i], rbeta=self.rbeta[i], mp=mismatch_power)
            for name, value in named.items():
                self.trace.append(("%s%d" % (name, i), value))
        return flags

    # COMMANDS
    def update(self, d_word, channels, run_predictors, run_weights, ckpt_write):
        # a commit applies only right after its checkpoint sample
        self.pending = None
        flags = 0
        if run_predictors and self.transition:
            for i in range(3):
                flags = self._stage(i, flags)
        self.transition = False

        # weight update on e(n) = d(n) - y(n)
        d_re = signed(d_word, 16)
        d_im = signed(d_word >> 16, 16)
        error = norm(d_re - self.estimate[0], d_im - self.estimate[1], 0)
        self._log("err", error)
        if run_weights:
            ge = mul(self.gamma, error)
            self._log("ge", ge)
            for p in range(self.slots):
                w, over_w = lane_update(self.w[p], self.gain[p], ge, PRED_FRAC - WEIGHT_FRAC)
                self.w[p] = w
                if over_w:
                    flags |= FLAG_LANE
        if ckpt_write:
            self.pending = self._snapshot(self.window)

        # next basis and estimate
        self._take_basis(channels)
        self.estimate = self._form_estimate()
        self._log("estimate", self.estimate)
        return self.estimate, flags

    def _form_estimate(self):
        sum_re, sum_im = dot(self.w, self.view(2))
        re, _ = saturate(rshift_round(sum_re, EST_SHIFT), EST_BITS)
        im, _ = saturate(rshift_round(sum_im, EST_SHIFT), EST_BITS)
        return (re, im)

    def commit(self):
        if self.pending is not None:
            self.checked = self.pending
            self.pending = None

    def restore(self, channels):
        self.pending = None
        if self.checked is not None:
            self._load(self.checked)
        self._take_basis(channels)
        self.estimate = self._form_estimate()
        return self.estimate


# CONVERGENCE CHECK
def _carrier(rng, count, bandwidth, amplitude):
    import numpy as np
    taps = np.arange(-16, 17)
    shape = np.sinc(taps * bandwidth) * np.hamming(33)
    shape /= np.sqrt(np.sum(shape ** 2))
    noise = (rng.standard_normal(count + 64) + 1j * rng.standard_normal(count + 64)) / np.sqrt(2)
    signal = np.convolve(noise, shape, "same")[32:32 + count] * amplitude
    re = np.clip(np.round(signal.real * 32767), -32768, 32767).astype(int)
    im = np.clip(np.round(signal.imag * 32767), -32768, 32767).astype(int)
    return [(int(r) & 0xFFFF) | ((int(i) & 0xFFFF) << 16) for r, i in zip(re, im)]


def synthetic(samples, lanes, bandwidth, seed, shifts):
    """Carriers, basis, PIM, noise and uplink words of the synthetic case."""
    import numpy as np
    sys.path.insert(0, __file__.rsplit("/", 1)[0])
    import basis as basis_gen

    rng = np.random.default_rng(seed)
    length = 3 * (lanes + 1)
    x0 = _carrier(rng, samples + 1, bandwidth, 0.3)
    x1 = _carrier(rng, samples + 1, bandwidth, 0.3)
    channels = [basis_gen.basis(w0, w1, *shifts) for w0, w1 in zip(x0, x1)]

    # PIM response on the interleaved regressor, in uplink LSBs per unit basis
    response = (rng.standard_normal(length) + 1j * rng.standard_normal(length)) * 400
    noise = (rng.standard_normal(samples) + 1j * rng.standard_normal(samples)) * 2
    history = np.zeros(length, dtype=complex)
    pim = np.zeros(samples, dtype=complex)
    for n in range(samples):
        for i in range(3):
            value = complex(*channels[n][i]) / (1 << BASIS_FRAC)
            history = np.concatenate(([value], history[:-1]))
        pim[n] = history @ response
    uplink = pim + noise
    d_words = []
    for v in uplink:
        re = int(np.clip(np.round(v.real), -32768, 32767))
        im = int(np.clip(np.round(v.imag), -32768, 32767))
        d_words.append((re & 0xFFFF) | ((im & 0xFFFF) << 16))
    return x0, x1, channels, pim, noise, d_words


def convergence(samples=20000, lanes=4, bandwidth=0.5, seed=1, lambda_shift=7, shifts=(2, 4, 4), report=True,
                reinit=False):
    """Synthetic PIM on the three basis channels plus noise; returns suppression in dB.

    With reinit, a sample that fails the likelihood or mismatch check is
    committed and followed by a predictor re-init, and the weights wait TAPS
    samples. The rescue sequencer restores first, which the block model's
    convergence run follows."""
    import numpy as np

    taps = lanes + 1
    _, _, channels, pim, noise, d_words = synthetic(samples, lanes, bandwidth, seed, shifts)

    engine = Engine(lanes=lanes, lambda_shift=lambda_shift)
    engine.restore(channels[0])
    residual = np.zeros(samples, dtype=complex)
    flag_count = 0
    first_flag = None
    reinits = 0
    hold = 0
    for n in range(samples):
        estimate = engine.estimate
        out = complex(signed(d_words[n], 16) - estimate[0], signed(d_words[n] >> 16, 16) - estimate[1])
        residual[n] = out - noise[n]
        if reinit and hold < 0:
            engine.init_predictors()
            engine.update(d_words[n], channels[n + 1], False, False, False)
            reinits += 1
            hold = taps
            continue
        _, flags = engine.update(d_words[n], channels[n + 1], True, n >= taps and hold == 0, True)
        engine.commit()
        hold = max(0, hold - 1)
        if flags:
            flag_count += 1
            if first_flag is None:
                first_flag = (n, flags)
            if reinit and flags & (FLAG_GAMMA | FLAG_MISMATCH):
                hold = -1
    tail = slice(samples // 2, samples)
    power_pim = np.mean(np.abs(pim[tail]) ** 2)
    power_res = np.mean(np.abs(residual[tail]) ** 2)
    suppression = 10 * np.log10(power_pim / power_res)
    if report:
        print("samples %d lanes %d bandwidth %.3f lambda 1-2^-%d" % (samples, lanes, bandwidth, lambda_shift))
        print("PIM to noise %.1f dB" % (10 * np.log10(power_pim / np.mean(np.abs(noise) ** 2))))
        print("suppression %.1f dB over the second half" % suppression)
        for block in range(0, samples, samples // 10):
            part = slice(block, block + samples // 10)
            s = 10 * np.log10(np.mean(np.abs(pim[part]) ** 2) / np.mean(np.abs(residual[part]) ** 2))
            print("  samples %6d..%6d  %5.1f dB" % (block, block + samples // 10 - 1, s))
        print("flagged samples %d, first %s" % (flag_count, first_flag))
        if reinit:
            print("predictor re-inits %d" % reinits)
        print("gamma %s alpha %s" % (engine.gamma, engine.alpha))
    return suppression, flag_count


if __name__ == "__main__":
    import argparse
    parser = argparse.ArgumentParser()
    parser.add_argument("--samples", type=int, default=20000)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--bandwidth", type=float, default=0.5)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lambda-shift", type=int, default=7)
    parser.add_argument("--reinit", action="store_true", help="re-init the predictors after a failed check")
    args = parser.parse_args()
    convergence(args.samples, args.lanes, args.bandwidth, args.seed, args.lambda_shift, reinit=args.reinit)
