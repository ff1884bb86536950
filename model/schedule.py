"""Static per-sample schedule of the filter engine.

The same table drives the sequencer: `--rtl` writes the program ROM
(rtl/pimc_engine_program.sv) from it. The report gives the cycles per
command and each lane's memory port use per cycle for LANES 3, 4 and 5.
"""

import argparse
import os

# PIPELINE LATENCIES (cycles from issue until the result can be read)
LAT_MUL = 5
LAT_ADD = 5
LAT_RECIP = 11
LAT_NORMIN = 3
GATHER = 8          # lane op issue to the cycle its sum leaves the adder tree
GAIN_WRITE = 5      # lane op issue to the first issue that reads its gain word
MEM_WRITE = 6       # lane op issue to the cycle its memory write is presented
MEM_READ_AFTER = 7  # lane op issue to the first issue that reads its memory word
BASIS_LATEST = 60   # basis_valid comes at most this many cycles after start

# LANE OPERATIONS
LANE_OPS = {
    "NOP": 0, "FDOT": 1, "BDOT": 2, "EDOT": 3, "EXTG": 4, "FUPD": 5, "GUPD": 6, "BUPD": 7,
    "WUPD": 8, "RCOPY": 10, "RGAIN": 11, "ZERO": 12, "MCOPY": 13, "GCLEAR": 14,
}
VEC_A = 0       # a_i is vector i, b_i is 3 + i, w is 6, the gain bank is 7
VEC_B = 3
VEC_W = 6
VEC_GAIN = 7

# SCALAR REGISTERS
# Every register is written by one unit only: the state that the adder
# forms comes first, then the reciprocal's, then a pool of temporaries per unit.
ALPHA = 0
BETA = 3
GINV = 6
RALPHA = 7
RBETA = 10
GAMMA = 13
PERSISTENT = 14
INITE = 58
ZEROR = 60
ONE = 61
LOWLIM = 62
GMIN = 63
POOL_UNITS = ("NORMIN", "MUL", "ADD", "RECIP")
OWNER_CODE = {"NORMIN": 1, "MUL": 2, "ADD": 3, "RECIP": 4}

# NORMIN SOURCES
NIN_NEWEST = 0     # gather + newest word of the stage channel << 24, exponent -41
NIN_OLDEST = 1     # gather + oldest word of the stage channel << 24, exponent -41
NIN_WORD = 2       # gather, exponent -24
NIN_ERROR = 3      # d - estimate, exponent 0

# ADD MODES
OFF_NONE, OFF_LAMBDA, OFF_HALF, OFF_MISMATCH = range(4)
CMP_NONE, CMP_LT, CMP_LE, CMP_GT = range(4)

# MISC
MISC_NONE, MISC_TAKE, MISC_RESTORE, MISC_CLEAR = range(4)



class Op:
    def __init__(self, unit, name, srcs=(), dst=None, **fields):
        self.unit = unit
        self.name = name
        self.srcs = list(srcs)
        self.dst = dst
        self.fields = fields
        self.issue = None
        self.after = []          # (op, distance): issue >= op.issue + distance
        self.cls = fields.pop("cls", "pred")

    def latency(self):
        return {"MUL": LAT_MUL, "ADD": LAT_ADD, "RECIP": LAT_RECIP, "NORMIN": LAT_NORMIN}.get(self.unit, 1)


class LaneGroup:
    def __init__(self, op, vec, slots, bcast=None, send=None):
        self.op = op
        self.vec = vec
        self.slots = slots
        self.bcast = bcast
        self.send = send          # slot whose result goes to the gather
        self.start = None
        self.after = []           # (group, slot_here, slot_there, distance)
        self.after_op = []        # (op, distance) for the first slot

    def issue_of(self, slot):
        return self.start + self.slots.index(slot)


class Program:
    def __init__(self, lanes, name):
        self.lanes = lanes
        self.name = name
        self.taps = lanes + 1
        self.length = 3 * self.taps
        self.last_slot = (self.length - 1) % 4
        self.ops = []
        self.groups = []
        self.values = {}

    # BUILDERS
    def scalar(self, unit, name, srcs=(), dst=None, **fields):
        op = Op(unit, name, srcs, dst, **fields)
        self.ops.append(op)
        if dst is not None and not isinstance(dst, int):
            self.values[dst] = op
        return op

    def lane(self, op, vec, slots, bcast=None, send=None):
        group = LaneGroup(op, vec, slots, bcast, send)
        self.groups.append(group)
        return group


DESC = [3, 2, 1, 0]
ASC = [0, 1, 2, 3]


def build_update(lanes):
    prog = Program(lanes, "update")
    last_first = [prog.last_slot] + [s for s in DESC if s != prog.last_slot]
    err = prog.scalar("NORMIN", "err", dst="err", src=NIN_ERROR, stage=0, cls="always")
    groups = {}
    for i in range(3):
        groups["FDOT", i] = prog.lane("FDOT", VEC_A + i, ASC, send=3)
        groups["BDOT", i] = prog.lane("BDOT", VEC_B + i, ASC, send=3)

    gamma_prev = GAMMA
    ginv_prev = GINV
    for i in range(3):
        g_reg = GAMMA if i == 2 else "g%d" % i
        gi_reg = GINV if i == 2 else "gi%d" % i
        fdot = groups["FDOT", i]
        bdot = groups["BDOT", i]
        ef = prog.scalar("NORMIN", "ef%d" % i, dst="ef%d" % i, src=NIN_NEWEST, stage=i)
        ef.after.append((fdot, 3 + GATHER))
        ef.exact = (fdot, 3 + GATHER)
        eb = prog.scalar("NORMIN", "eb%d" % i, dst="eb%d" % i, src=NIN_OLDEST, stage=i)
        eb.exact = (bdot, 3 + GATHER)
        c = prog.scalar("MUL", "c%d" % i, ["ef%d" % i, RALPHA + i], "c%d" % i, mode=dict(conj_a=1))
        gef = prog.scalar("MUL", "gef%d" % i, [gamma_prev, "ef%d" % i], "gef%d" % i, mode=dict(negate=1))
        pf = prog.scalar("MUL", "pf%d" % i, ["ef%d" % i, "ef%d" % i], "pf%d" % i, mode=dict(conj_b=1, real=1))
        gpf = prog.scalar("MUL", "gpf%d" % i, [gamma_prev, "pf%d" % i], "gpf%d" % i)
        la = prog.scalar("ADD", "la%d" % i, [ALPHA + i, ALPHA + i], "la%d" % i, negb=1, off=OFF_LAMBDA)
        alpha = prog.scalar("ADD", "alpha%d" % i, ["la%d" % i, "gpf%d" % i], ALPHA + i, energy=1)
        efc = prog.scalar("MUL", "efc%d" % i, ["ef%d" % i, "c%d" % i], "efc%d" % i, mode=dict(real=1))
        lb = prog.scalar("ADD", "lb%d" % i, [BETA + i, BETA + i], "lb%d" % i, negb=1, off=OFF_LAMBDA)

        extg = prog.lane("EXTG", VEC_A + i, last_first, bcast="c%d" % i, send=prog.last_slot)
        groups["EXTG", i] = extg
        last = prog.scalar("NORMIN", "last%d" % i, dst="last%d" % i, src=NIN_WORD, stage=i)
        last.exact = (extg, GATHER)
        fupd = prog.lane("FUPD", VEC_A + i, DESC, bcast="gef%d" % i)
        groups["FUPD", i] = fupd

        ebg = prog.scalar("MUL", "ebg%d" % i, ["lb%d" % i, "last%d" % i], "ebg%d" % i, mode=dict(conj_b=1))
        mis = prog.scalar("ADD", "mis%d" % i, ["eb%d" % i, "ebg%d" % i], "mis%d" % i, negb=1)
        pb = prog.scalar("MUL", "pb%d" % i, ["eb%d" % i, "eb%d" % i], "pb%d" % i, mode=dict(conj_b=1, real=1))
        pbr = prog.scalar("MUL", "pbr%d" % i, ["pb%d" % i, RBETA + i], "pbr%d" % i)
        prog.scalar("ADD", "dgi%d" % i, ["efc%d" % i, "pbr%d" % i], "dgi%d" % i, negb=1)
        gi = prog.scalar("ADD", "gi%d" % i, [ginv_prev, "dgi%d" % i], gi_reg)
        g = prog.scalar("RECIP", "g%d" % i, [gi_reg], g_reg)
        gupd = prog.lane("GUPD", VEC_B + i, DESC, bcast="last%d" % i)
        groups["GUPD", i] = gupd
        e15 = prog.scalar("ADD", "e15_%d" % i, ["eb%d" % i, "eb%d" % i], "e15_%d" % i, off=OFF_HALF)
        ged = prog.scalar("MUL", "ged%d" % i, [g_reg, "e15_%d" % i], "ged%d" % i, mode=dict(negate=1))
        gebg = prog.scalar("MUL", "gebg%d" % i, [g_reg, "ebg%d" % i], "gebg%d" % i)
        geb = prog.scalar("ADD", "geb%d" % i, ["ged%d" % i, "gebg%d" % i], "geb%d" % i, off=OFF_HALF)
        bupd = prog.lane("BUPD", VEC_B + i, DESC, bcast="geb%d" % i)
        groups["BUPD", i] = bupd
        gpb = prog.scalar("MUL", "gpb%d" % i, [g_reg, "pb%d" % i], "gpb%d" % i)
        beta = prog.scalar("ADD", "beta%d" % i, ["lb%d" % i, "gpb%d" % i], BETA + i, energy=1)
        la2 = prog.scalar("ADD", "la2_%d" % i, [ALPHA + i, ALPHA + i], "la2_%d" % i, negb=1, off=OFF_LAMBDA)
        ra = prog.scalar("RECIP", "ralpha%d" % i, ["la2_%d" % i], RALPHA + i)
        lb2 = prog.scalar("ADD", "lb2_%d" % i, [BETA + i, BETA + i], "lb2_%d" % i, negb=1, off=OFF_LAMBDA)
        rb = prog.scalar("RECIP", "rbeta%d" % i, ["lb2_%d" % i], RBETA + i)
        prog.scalar("ADD", "chkg%d" % i, [gi_reg, LOWLIM], None, negb=1, cmp=CMP_LT)
        prog.scalar("ADD", "chkm%d" % i, [g_reg, GMIN], None, negb=1, cmp=CMP_LE)
        prog.scalar("MUL", "mp%d" % i, ["mis%d" % i, "mis%d" % i], "mp%d" % i, mode=dict(conj_b=1, real=1))
        prog.scalar("ADD", "chkx%d" % i, ["mp%d" % i, "lb%d" % i], None, negb=1, off=OFF_MISMATCH, cmp=CMP_GT)

        # read-after-write order on persistent registers is by value; these
        # make the new value land only after every read of the old one
        alpha.war = [la]
        beta.war = [lb]
        ra.war = [c]
        rb.war = [pbr]
        if i == 2:
            g.war = [prog.values["gef0"], prog.values["gpf0"]]
            gi.war = [prog.values["gi0"]] if "gi0" in prog.values else []
        la2.deps_extra = [alpha]
        lb2.deps_extra = [beta]
        gamma_prev = g_reg
        ginv_prev = gi_reg

    # lane order constraints by gain bank and slot
    for i in range(3):
        extg = groups["EXTG", i]
        gupd = groups["GUPD", i]
        fupd = groups["FUPD", i]
        bupd = groups["BUPD", i]
        for s in ASC:
            if s > 0:
                gupd.after.append((extg, s, s - 1, GAIN_WRITE))
            else:
                gupd.after.append((extg, 0, 3, GAIN_WRITE))
            bupd.after.append((gupd, s, s, GAIN_WRITE))
            if i > 0:
                extg.after.append((groups["GUPD", i - 1], s, s, GAIN_WRITE))
                fupd.after.append((groups["GUPD", i - 1], s, s, GAIN_WRITE))
        # The lanes hold the gain in two banks that alternate by stage, so
        # the extended gain of stage i overwrites the gain of stage i - 2.
        if i == 1:
            for s in ASC:
                extg.after.append((groups["FUPD", 0], s, s, -4))
                extg.after.append((groups["EXTG", 0], s, s, -4))
        if i == 2:
            for s in ASC:
                extg.after.append((groups["FUPD", 1], s, s, -4))
                extg.after.append((groups["BUPD", 0], s, s, -4))
                extg.after.append((groups["EXTG", 1], s, s, -4))

    ge = prog.scalar("MUL", "ge", [GAMMA, "err"], "ge", cls="always")
    wupd = prog.lane("WUPD", VEC_W, DESC, bcast="ge")
    edot = prog.lane("EDOT", VEC_W, DESC, send=0)
    for s in ASC:
        wupd.after.append((groups["GUPD", 2], s, s, GAIN_WRITE))
        edot.after.append((wupd, s, s, MEM_READ_AFTER))
    est = prog.scalar("EST", "estimate", [], None, cls="always")
    est.exact = (edot, 3 + GATHER)
    prog.take_after = [groups[k, i] for k in ("FDOT", "BDOT") for i in range(3)]
    prog.edot = edot
    # The extended gain and gain update of each stage bound the sample, so
    # they come first and the dots and predictor updates fill the gaps.
    prog.order = [groups["FDOT", 0], groups["BDOT", 0],
                  groups["EXTG", 0], groups["GUPD", 0], groups["EXTG", 1], groups["GUPD", 1],
                  groups["EXTG", 2], groups["GUPD", 2], wupd, edot,
                  groups["FDOT", 1], groups["BDOT", 1], groups["FDOT", 2], groups["BDOT", 2],
                  groups["FUPD", 0], groups["FUPD", 1], groups["BUPD", 0],
                  groups["FUPD", 2], groups["BUPD", 1], groups["BUPD", 2]]
    return prog


def build_restore(lanes):
    prog = Program(lanes, "restore")
    copies = []
    for vec in range(7):
        copies.append(prog.lane("RCOPY", vec, DESC))
    gain = prog.lane("RGAIN", VEC_GAIN, DESC)
    edot = prog.lane("EDOT", VEC_W, DESC, send=0)
    for s in ASC:
        edot.after.append((copies[VEC_W], s, s, MEM_READ_AFTER))
    est = prog.scalar("EST", "estimate", [], None, cls="always")
    est.exact = (edot, 3 + GATHER)
    prog.take_after = []
    prog.edot = edot
    prog.order = [copies[VEC_W], gain] + [copies[v] for v in range(6)] + [edot]
    prog.restore_regs = True
    return prog


def build_init(lanes, keep_weights):
    prog = Program(lanes, "predictors" if keep_weights else "cold")
    zeros = [prog.lane("ZERO", vec, DESC) for vec in range(6)]
    if keep_weights:
        weights = prog.lane("MCOPY", VEC_W, DESC)
    else:
        weights = prog.lane("ZERO", VEC_W, DESC)
    clear = prog.lane("GCLEAR", VEC_GAIN, [0])
    taps = prog.taps
    previous = INITE
    for k in range(taps):
        name = "ai%d" % k
        prog.scalar("ADD", name, [previous, previous], name, negb=1, off=OFF_LAMBDA, cls="always")
        previous = name
    for i in range(3):
        prog.scalar("ADD", "alpha%d" % i, [previous, ZEROR], ALPHA + i, cls="always")
        prog.scalar("ADD", "beta%d" % i, [INITE, ZEROR], BETA + i, cls="always")
    prog.scalar("ADD", "la", [previous, previous], "la", negb=1, off=OFF_LAMBDA, cls="always")
    prog.scalar("ADD", "lb", [INITE, INITE], "lb", negb=1, off=OFF_LAMBDA, cls="always")
    for i in range(3):
        prog.scalar("RECIP", "ralpha%d" % i, ["la"], RALPHA + i, cls="always")
        prog.scalar("RECIP", "rbeta%d" % i, ["lb"], RBETA + i, cls="always")
    prog.scalar("RECIP", "gamma", [ONE], GAMMA, cls="always")
    prog.scalar("ADD", "ginv", [ONE, ZEROR], GINV, cls="always")
    prog.take_after = None
    prog.edot = None
    prog.order = [clear, weights] + zeros
    prog.clear = True
    return prog


# SCHEDULER
def schedule(prog):
    cycle = 0
    lane_free = 0
    pending_groups = list(prog.order)
    pending_ops = list(prog.ops)
    limit = 400

    def value_ready(src, reader):
        if isinstance(src, str):
            op = prog.values[src]
            if op.issue is None:
                return None
            return op.issue + op.latency()
        # persistent or constant: written in this program by an op that the reader depends on
        writer = reader_source.get((id(reader), src))
        if writer is None:
            return 0
        if writer.issue is None:
            return None
        return writer.issue + writer.latency()

    # which writer of a persistent register a reader must wait for
    reader_source = {}
    sequence = prog.ops
    last_writer = {}
    for op in sequence:
        for src in op.srcs:
            if isinstance(src, int) and src in last_writer:
                reader_source[(id(op), src)] = last_writer[src]
        if isinstance(op.dst, int):
            last_writer[op.dst] = op

    rank = {op: (urgency(op), index) for index, op in enumerate(prog.ops)}
    pending_ops.sort(key=lambda op: rank[op])
    while (pending_groups or pending_ops) and cycle < limit:
        # scalar issue
        used = set()
        for op in list(pending_ops):
            if op.unit in used:
                continue
            if hasattr(op, "exact"):
                group, distance = op.exact
                if group.start is None:
                    continue
                if op.unit == "EST" or op.name.startswith("last"):
                    want = group.issue_of(group.send) + distance if op.name.startswith("last") else group.start + distance
                else:
                    want = group.start + distance
                if cycle != want:
                    if cycle > want:
                        raise RuntimeError("%s missed its gather cycle" % op.name)
                    continue
            ok = True
            for src in op.srcs:
                t = value_ready(src, op)
                if t is None or t > cycle:
                    ok = False
                    break
            for dep in getattr(op, "deps_extra", []):
                if dep.issue is None or dep.issue + dep.latency() > cycle:
                    ok = False
            for dep in getattr(op, "war", []):
                if dep.issue is None or dep.issue > cycle:
                    ok = False
            if not ok:
                continue
            unit = "NORMIN" if op.unit in ("NORMIN", "EST") else op.unit
            if unit in used:
                continue
            op.issue = cycle
            used.add(unit)
            pending_ops.remove(op)

        # lane issue
        if cycle >= lane_free and pending_groups:
            for rank, group in enumerate(pending_groups):
                if not group_ready(prog, group, cycle):
                    continue
                # leave the lanes free for a more urgent group that becomes
                # ready before this one would finish
                blocked = False
                for urgent in pending_groups[:rank]:
                    for ahead in range(cycle + 1, cycle + len(group.slots)):
                        if group_ready(prog, urgent, ahead):
                            blocked = True
                            break
                    if blocked:
                        break
                if blocked:
                    continue
                group.start = cycle
                lane_free = cycle + len(group.slots)
                pending_groups.remove(group)
                break
        cycle += 1
    if pending_groups or pending_ops:
        names = [g.op for g in pending_groups] + [o.name for o in pending_ops]
        raise RuntimeError("schedule did not finish: %s" % names)

    # window shift and end
    if prog.take_after is not None:
        earliest = BASIS_LATEST + 1
        for group in prog.take_after:
            earliest = max(earliest, group.start + len(group.slots) - 1)
        for op in prog.ops:
            if op.unit == "NORMIN" and op.fields.get("src") in (NIN_NEWEST, NIN_OLDEST):
                earliest = max(earliest, op.issue)
        prog.take = prog.edot.start - 1
        if prog.take < earliest:
            raise RuntimeError("window shift at %d before %d" % (prog.take, earliest))
    else:
        prog.take = None
    end = 0
    for op in prog.ops:
        end = max(end, op.issue + op.latency())
    for group in prog.groups:
        end = max(end, group.start + len(group.slots) - 1 + MEM_WRITE + 1)
    prog.end = end
    return prog


URGENT = ("c", "efc", "pb", "pbr", "dgi", "gi", "g", "ge", "gef", "ebg", "gebg", "ged", "geb", "e15_")
LATE = ("la2_", "lb2_", "ralpha", "rbeta", "chkg", "chkm", "chkx", "mp")


def urgency(op):
    stem = op.name.rstrip("0123456789")
    if stem in LATE:
        return 2
    if stem in URGENT or op.unit in ("NORMIN", "EST"):
        return 0
    return 1


def group_ready(prog, group, cycle):
    for k, slot in enumerate(group.slots):
        t = cycle + k
        for other, here, there, distance in group.after:
            if here != slot:
                continue
            if other.start is None:
                return False
            if t < other.issue_of(there) + distance:
                return False
    if group.bcast is not None:
        op = prog.values[group.bcast] if isinstance(group.bcast, str) else None
        if op is None or op.issue is None:
            return False
        if op.issue + op.latency() > cycle - 1:
            return False
    if group.op == "EDOT" and prog.take_after is not None:
        for other in prog.take_after:
            if other.start is None:
                return False
        if cycle <= BASIS_LATEST + 1:
            return False
        for op in prog.ops:
            if op.unit == "NORMIN" and op.fields.get("src") in (NIN_NEWEST, NIN_OLDEST):
                if op.issue is None or op.issue >= cycle - 1:
                    return False
    return True


# REGISTER ALLOCATION
def readers(prog):
    """Read ports of the scalar unit through which each value is read."""
    ports = {}
    names = {"MUL": ("mul_a", "mul_b"), "ADD": ("add_a", "add_b"), "RECIP": ("rcp_a",)}
    for op in prog.ops:
        for position, src in enumerate(op.srcs):
            if isinstance(src, str) and op.unit in names:
                ports.setdefault(src, set()).add(names[op.unit][position])
    for group in prog.groups:
        if isinstance(group.bcast, str):
            ports.setdefault(group.bcast, set()).add("bc_reg")
    return ports


def allocate(prog, pools=None, reach=None):
    """Interval colouring of the temporaries, one pool per producing unit.

    Without pools it returns the number of registers each unit needs. With a
    reach table it prefers a register that the value's read ports already
    reach, which keeps the read multiplexers small."""
    reads = {}
    for op in prog.ops:
        for src in op.srcs:
            if isinstance(src, str):
                reads.setdefault(src, []).append(op.issue)
    for group in prog.groups:
        if isinstance(group.bcast, str):
            reads.setdefault(group.bcast, []).append(group.start + len(group.slots) - 2)
    ports = readers(prog)
    intervals = {unit: [] for unit in POOL_UNITS}
    for name, op in prog.values.items():
        if isinstance(op.dst, int):
            continue
        begin = op.issue + op.latency() - 1
        end = max(reads.get(name, [begin]))
        intervals[op.unit].append((begin, end, name))
    needed = {}
    assignment = {}
    for unit in POOL_UNITS:
        if pools is None:
            first, size = 0, 64
        else:
            first, size = pools[unit]
        free_at = {}
        for begin, end, name in sorted(intervals[unit]):
            free = [reg for reg in range(first, first + size) if free_at.get(reg, -1) < begin]
            if not free:
                raise RuntimeError("out of %s registers at %s" % (unit, name))
            if reach is not None:
                free.sort(key=lambda reg: sum(reg not in reach.setdefault(port, set())
                                              for port in ports.get(name, ())))
            reg = free[0]
            assignment[name] = reg
            free_at[reg] = end
            if reach is not None:
                for port in ports.get(name, ()):
                    reach.setdefault(port, set()).add(reg)
        needed[unit] = len(free_at)
    if pools is None:
        return needed
    prog.assignment = assignment
    prog.temps_used = sum(size for _, size in pools.values())
    return prog


def owners(pools):
    table = {}
    for k in range(ALPHA, RALPHA):
        table[k] = OWNER_CODE["ADD"]
    for k in range(RALPHA, PERSISTENT):
        table[k] = OWNER_CODE["RECIP"]
    for unit, (first, size) in pools.items():
        for k in range(first, first + size):
            table[k] = OWNER_CODE[unit]
    return table


def reg_index(prog, src):
    if isinstance(src, int):
        return src
    return prog.assignment[src]


# MICROCODE
FIELDS = [
    ("lane_op", 4), ("lane_vec", 3), ("lane_slot", 2), ("lane_first", 1), ("lane_send", 1),
    ("bc_valid", 1), ("bc_reg", 6),
    ("mul_valid", 1), ("mul_mode", 4), ("mul_a", 6), ("mul_b", 6), ("mul_d", 6), ("mul_cls", 1),
    ("add_valid", 1), ("add_negb", 1), ("add_off", 2), ("add_cmp", 2), ("add_energy", 1),
    ("add_a", 6), ("add_b", 6), ("add_d", 6), ("add_cls", 1),
    ("rcp_valid", 1), ("rcp_a", 6), ("rcp_d", 6), ("rcp_cls", 1),
    ("nin_valid", 1), ("nin_src", 2), ("nin_stage", 2), ("nin_d", 6), ("nin_cls", 1),
    ("est_valid", 1), ("misc", 2), ("last", 1),
]


def microcode(prog):
    words = [dict() for _ in range(prog.end + 1)]
    for group in prog.groups:
        for k, slot in enumerate(group.slots):
            word = words[group.start + k]
            word.update(lane_op=LANE_OPS[group.op], lane_vec=group.vec, lane_slot=slot,
                        lane_first=int(k == 0), lane_send=int(group.send == slot))
            if group.bcast is not None:
                prev = words[group.start + k - 1]
                prev.update(bc_valid=1, bc_reg=reg_index(prog, group.bcast))
    for op in prog.ops:
        word = words[op.issue]
        cls = 1 if op.cls == "pred" else 0
        if op.unit == "MUL":
            mode = op.fields.get("mode", {})
            bits = mode.get("conj_a", 0) | mode.get("conj_b", 0) << 1 | mode.get("real", 0) << 2 | mode.get("negate", 0) << 3
            word.update(mul_valid=1, mul_mode=bits, mul_a=reg_index(prog, op.srcs[0]),
                        mul_b=reg_index(prog, op.srcs[1]), mul_d=reg_index(prog, op.dst), mul_cls=cls)
        elif op.unit == "ADD":
            dst = 0 if op.dst is None else reg_index(prog, op.dst)
            word.update(add_valid=1, add_negb=op.fields.get("negb", 0), add_off=op.fields.get("off", 0),
                        add_cmp=op.fields.get("cmp", 0), add_energy=op.fields.get("energy", 0),
                        add_a=reg_index(prog, op.srcs[0]), add_b=reg_index(prog, op.srcs[1]),
                        add_d=dst, add_cls=cls)
        elif op.unit == "RECIP":
            word.update(rcp_valid=1, rcp_a=reg_index(prog, op.srcs[0]), rcp_d=reg_index(prog, op.dst), rcp_cls=cls)
        elif op.unit == "NORMIN":
            word.update(nin_valid=1, nin_src=op.fields["src"], nin_stage=op.fields["stage"],
                        nin_d=reg_index(prog, op.dst), nin_cls=cls)
        elif op.unit == "EST":
            word.update(est_valid=1)
    if prog.take is not None:
        words[prog.take]["misc"] = MISC_TAKE
    if getattr(prog, "restore_regs", False):
        words[0]["misc"] = MISC_RESTORE
        words[prog.edot.start - 1]["misc"] = MISC_TAKE
    if getattr(prog, "clear", False):
        words[0]["misc"] = MISC_CLEAR
    words[prog.end]["last"] = 1
    packed = []
    for word in words:
        value = 0
        position = 0
        for name, width in FIELDS:
            field = word.get(name, 0)
            assert field < (1 << width), (name, field)
            value |= field << position
            position += width
        packed.append(value)
    return packed


def word_bits():
    return sum(width for _, width in FIELDS)


def build_all(lanes):
    programs = []
    for builder in (build_update, build_restore, lambda n: build_init(n, False), lambda n: build_init(n, True)):
        prog = builder(lanes)
        schedule(prog)
        programs.append(prog)
    sizes = {unit: 0 for unit in POOL_UNITS}
    for prog in programs:
        for unit, count in allocate(prog).items():
            sizes[unit] = max(sizes[unit], count)
    pools = {}
    first = PERSISTENT
    for unit in POOL_UNITS:
        pools[unit] = (first, sizes[unit])
        first += sizes[unit]
    if first > INITE:
        raise RuntimeError("%d scalar registers do not fit below the constants" % first)
    reach = {}
    for prog in programs:
        allocate(prog, pools, reach)
        prog.pools = pools
        prog.registers = first
    return programs


def read_masks(programs):
    """Registers that each read port of the scalar unit can select."""
    masks = {port: 0 for port in ("mul_a", "mul_b", "add_a", "add_b", "rcp_a", "bc_reg")}
    valid = {"mul_a": "mul_valid", "mul_b": "mul_valid", "add_a": "add_valid", "add_b": "add_valid",
             "rcp_a": "rcp_valid", "bc_reg": "bc_valid"}
    for prog in programs:
        for value in microcode(prog):
            fields = unpack_word(value)
            for port, flag in valid.items():
                if fields[flag] and fields[port] < INITE:
                    masks[port] |= 1 << fields[port]
    return masks


def unpack_word(value):
    fields = {}
    position = 0
    for name, width in FIELDS:
        fields[name] = (value >> position) & ((1 << width) - 1)
        position += width
    return fields


# REPORT
def port_map(prog, lanes):
    """Per cycle: live read, live write, checkpoint read, checkpoint write of every lane."""
    rows = []
    live_read = {}
    live_write = {}
    ckpt_read = {}
    ckpt_write = {}
    for group in prog.groups:
        for k, slot in enumerate(group.slots):
            t = group.start + k
            if group.op in ("FDOT", "BDOT", "EDOT", "EXTG", "FUPD", "GUPD", "BUPD", "WUPD", "MCOPY"):
                live_read[t] = live_read.get(t, 0) + 1
            if group.op in ("FUPD", "BUPD", "WUPD", "RCOPY", "ZERO", "MCOPY"):
                live_write[t + MEM_WRITE] = live_write.get(t + MEM_WRITE, 0) + 1
            if group.op in ("FUPD", "BUPD", "WUPD", "EDOT"):
                ckpt_write[t + MEM_WRITE] = ckpt_write.get(t + MEM_WRITE, 0) + 1
            if group.op in ("RCOPY", "RGAIN"):
                ckpt_read[t] = ckpt_read.get(t, 0) + 1
    worst = max([0] + list(live_read.values()) + list(live_write.values()) +
                list(ckpt_read.values()) + list(ckpt_write.values()))
    for t in range(prog.end + 1):
        rows.append("%s%s%s%s" % ("R" if t in live_read else ".", "W" if t in live_write else ".",
                                   "r" if t in ckpt_read else ".", "w" if t in ckpt_write else "."))
    return rows, worst


def report(lanes_list, detail):
    print("%-6s %-11s %7s %7s %10s %10s" % ("LANES", "program", "cycles", "temps", "lane busy", "port max"))
    for lanes in lanes_list:
        for prog in build_all(lanes):
            rows, worst = port_map(prog, lanes)
            busy = sum(len(g.slots) for g in prog.groups)
            print("%-6d %-11s %7d %7d %10d %10d" % (lanes, prog.name, prog.end + 1, prog.temps_used, busy, worst))
    if detail:
        prog = build_all(detail)[0]
        rows, _ = port_map(prog, detail)
        print()
        print("update schedule, LANES = %d (cycle: lane op, memory ports R W r w of every lane)" % detail)
        for t in range(prog.end + 1):
            lane = ""
            for group in prog.groups:
                if group.start <= t < group.start + len(group.slots):
                    lane = "%s %d slot %d" % (group.op, group.vec, group.slots[t - group.start])
            scalar = " ".join(op.name for op in prog.ops if op.issue == t)
            misc = " TAKE" if t == prog.take else ""
            print("%4d  %-18s %s  %s%s" % (t, lane, rows[t], scalar, misc))


# ROM
def write_rtl(path):
    bits = word_bits()
    lines = []
    lines.append("// Sequencer program ROM, generated by model/schedule.py --rtl from the schedule.")
    lines.append("module pimc_engine_program #(")
    lines.append("  parameter int LANES = 4")
    lines.append(") (")
    lines.append("  input  logic [1:0] program_sel,")
    lines.append("  input  logic [6:0] pc,")
    ports = []
    for name, width in FIELDS:
        ports.append("  output logic %s%s" % ("[%d:0] " % (width - 1) if width > 1 else "", name))
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")
    lines.append("  logic [%d:0] word;" % (bits - 1))
    lines.append("")
    lines.append("  // PROGRAM TABLE")
    lines.append("  always_comb begin")
    lines.append("    word = '0;")
    for lanes in (3, 4, 5):
        programs = build_all(lanes)
        keyword = "if" if lanes == 3 else "end else if"
        lines.append("    %s (LANES == %d) begin" % (keyword, lanes))
        lines.append("      case ({program_sel, pc})")
        for number, prog in enumerate(programs):
            for pc, value in enumerate(microcode(prog)):
                if value:
                    lines.append("        9'd%d: word = %d'h%x;" % (number * 128 + pc, bits, value))
        lines.append("        default: word = '0;")
        lines.append("      endcase")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  // FIELDS")
    position = 0
    for name, width in FIELDS:
        if width > 1:
            lines.append("  assign %s = word[%d:%d];" % (name, position + width - 1, position))
        else:
            lines.append("  assign %s = word[%d];" % (name, position))
        position += width
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_map(path):
    lines = []
    lines.append("// Scalar register map of the engine, generated by model/schedule.py --rtl from the schedule.")
    lines.append("package pimc_engine_map;")
    lines.append("")
    tables = {lanes: build_all(lanes) for lanes in (3, 4, 5)}
    lines.append("  // REGISTERS IN USE")
    lines.append("  function automatic int registers(input int lanes);")
    for lanes, programs in tables.items():
        lines.append("    if (lanes == %d) return %d;" % (lanes, programs[0].registers))
    lines.append("    return 0;")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // WRITING UNIT: 1 normaliser, 2 multiplier, 3 adder, 4 reciprocal")
    lines.append("  function automatic int owner(input int lanes, input int index);")
    for lanes, programs in tables.items():
        table = owners(programs[0].pools)
        for code in sorted(set(table.values())):
            members = [k for k, v in table.items() if v == code]
            ranges = []
            for k in members:
                if ranges and ranges[-1][1] == k - 1:
                    ranges[-1][1] = k
                else:
                    ranges.append([k, k])
            test = " || ".join("(index >= %d && index <= %d)" % (a, b) for a, b in ranges)
            lines.append("    if (lanes == %d && (%s)) return %d;" % (lanes, test, code))
    lines.append("    return 0;")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // READ PORTS")
    for port in ("mul_a", "mul_b", "add_a", "add_b", "rcp_a", "bc_reg"):
        lines.append("  function automatic logic [63:0] %s_reads(input int lanes);" % port)
        for lanes, programs in tables.items():
            mask = read_masks(programs)[port]
            lines.append("    if (lanes == %d) return 64'h%016x;" % (lanes, mask))
        lines.append("    return '0;")
        lines.append("  endfunction")
        lines.append("")
    lines.append("endpackage")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--detail", type=int, default=0, help="print the update schedule for this LANES")
    parser.add_argument("--rtl", help="write the program ROM to this file, and the register map beside it")
    args = parser.parse_args()
    if args.rtl:
        write_rtl(args.rtl)
        write_map(os.path.join(os.path.dirname(args.rtl), "pimc_engine_map.sv"))
    report((3, 4, 5), args.detail)
