#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict
from dataclasses import dataclass, field
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
MACRO_LEFS = ["fakeram7_256x32.lef", "fakeregfile_64x64.lef"]
DEFAULT_PARTS = Path(__file__).resolve().parent / "part_count.txt"

# CELL CLASSES
FLOP_PATTERN = re.compile(r"^(DFF|SDF)")
GATE_PATTERN = re.compile(r"^ICG")
LATCH_PATTERN = re.compile(r"^(DHL|DLL)")
FILL_PATTERN = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SCAN_PINS = {"SE", "SI"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}

# Spare cells for metal-only changes carry no logic of a unit, and stand in a row of their own.
SPARE_PATTERN = re.compile(r"^spare_")

# Cells the layout adds are known by their name prefix, checked in this order.
ADDED_ROWS = [
    ("clock-tree buffers", re.compile(r"^(clkbuf_|clkload|gate_clock_delay|gate_slew_buffer|clk_scan_buffer)")),
    ("hold cells", re.compile(r"^hold")),
    ("repair buffers", re.compile(r"^(load_slew|rebuffer|fanout|split|input|output|max_length|wire|test_mode_buffer)\d*")),
    ("repair logic (remap)", re.compile(r"^remap\d+$")),
]

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
  | (?P<bad>.)
""", re.S | re.X)


class InputError(Exception):
    pass


# LEF
@dataclass
class Master:
    name: str
    width: float = 0.0
    height: float = 0.0
    block: bool = False
    pins: dict = field(default_factory=dict)     # pin -> (direction, use)

    @property
    def area(self):
        return self.width * self.height


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        properties = False
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif properties:
                properties = not (words[0] == "END" and words[1:] == ["PROPERTYDEFINITIONS"])
            elif words[0] == "MACRO" and master is None:
                master = Master(words[1])
            elif master is None:
                continue
            elif pin is not None:
                if words[0] == "DIRECTION":
                    pin[0] = words[1]
                elif words[0] == "USE" and len(words) > 1:
                    pin[1] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin[2]:
                    master.pins[re.sub(r"\[\d+\]$", "", pin[2])] = (pin[0], pin[1])
                    pin = None
            elif words[0] == "PIN":
                pin = ["INPUT", "SIGNAL", words[1]]
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "CLASS":
                master.block = words[1] == "BLOCK"
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                if not master.width:
                    raise InputError(f"{path}:{number}: {master.name} has no SIZE")
                masters[master.name] = master
                master = None
    return masters


# NETLIST
@dataclass
class Instance:
    name: str
    master: str
    line: int
    pins: dict = field(default_factory=dict)     # pin -> list of nets


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        line = 1
        text = Path(path).read_text()
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group()
            if kind == "bad":
                raise InputError(f"{path}:{line}: unparsed text {value!r}")
            if kind not in ("space", "comment"):
                if kind == "escaped":
                    value = value[1:]
                    kind = "name"
                self.items.append((kind, value, line))
            line += value.count("\n") if kind in ("space", "comment") else 0
        self.position = 0

    def peek(self):
        if self.position >= len(self.items):
            return ("end", "", self.items[-1][2] if self.items else 0)
        return self.items[self.position]

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind) or token[0] == "end":
            wanted = value or kind
            raise InputError(f"{self.path}:{token[2]}: unparsed netlist, expected {wanted!r} at {token[1]!r}")
        self.position += 1
        return token


def read_range(tokens):
    if tokens.peek()[1] != "[":
        return None
    tokens.take("[")
    high = int(tokens.take(kind="number")[1])
    tokens.take(":")
    low = int(tokens.take(kind="number")[1])
    tokens.take("]")
    return (high, low)


def read_net(tokens, buses):
    kind, value, line = tokens.peek()
    if kind == "constant":
        tokens.take()
        return ["'" + value.split("'")[1][1:]]
    name = tokens.take(kind="name")[1]
    if tokens.peek()[1] == "[":
        tokens.take("[")
        high = int(tokens.take(kind="number")[1])
        if tokens.peek()[1] == ":":
            tokens.take(":")
            low = int(tokens.take(kind="number")[1])
            tokens.take("]")
            step = 1 if high >= low else -1
            return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]
        tokens.take("]")
        return [f"{name}[{high}]"]
    if name in buses:
        high, low = buses[name]
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]
    return [name]


def read_expression(tokens, buses):
    if tokens.peek()[1] == "{":
        tokens.take("{")
        nets = read_expression(tokens, buses)
        while tokens.peek()[1] == ",":
            tokens.take(",")
            nets += read_expression(tokens, buses)
        tokens.take("}")
        return nets
    return read_net(tokens, buses)


def read_netlist(path, masters):
    tokens = Tokens(path)
    ports = {}
    buses = {}
    instances = []
    aliases = []
    tokens.take("module")
    top = tokens.take(kind="name")[1]
    tokens.take("(")
    while tokens.peek()[1] != ")":
        tokens.take(kind="name")
        if tokens.peek()[1] == ",":
            tokens.take(",")
    tokens.take(")")
    tokens.take(";")
    while True:
        kind, word, line = tokens.peek()
        if word == "endmodule":
            tokens.take()
            break
        if word in ("input", "output", "inout", "wire"):
            tokens.take()
            width = read_range(tokens)
            while True:
                name = tokens.take(kind="name")[1]
                if width:
                    buses[name] = width
                if word != "wire":
                    high, low = width or (None, None)
                    bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    for bit in bits:
                        ports[bit] = word
                if tokens.peek()[1] != ",":
                    break
                tokens.take(",")
            tokens.take(";")
        elif word == "assign":
            tokens.take()
            left = read_expression(tokens, buses)
            tokens.take("=")
            right = read_expression(tokens, buses)
            tokens.take(";")
            if len(left) != len(right):
                raise InputError(f"{path}:{line}: assign of unequal widths")
            aliases += list(zip(left, right))
        elif kind == "name":
            master = tokens.take()[1]
            if master not in masters:
                raise InputError(f"{path}:{line}: unknown master {master}")
            instance = Instance(tokens.take(kind="name")[1], master, line)
            tokens.take("(")
            while tokens.peek()[1] != ")":
                tokens.take(".")
                pin = tokens.take(kind="name")[1]
                tokens.take("(")
                nets = [] if tokens.peek()[1] == ")" else read_expression(tokens, buses)
                tokens.take(")")
                if pin not in masters[master].pins:
                    raise InputError(f"{path}:{line}: {master} has no pin {pin}")
                instance.pins[pin] = nets
                if tokens.peek()[1] == ",":
                    tokens.take(",")
            tokens.take(")")
            tokens.take(";")
            instances.append(instance)
        else:
            raise InputError(f"{path}:{line}: unparsed netlist, unexpected {word!r}")
    if tokens.peek()[0] != "end":
        raise InputError(f"{path}:{tokens.peek()[2]}: unparsed netlist, text after endmodule")
    return top, ports, instances, aliases


# PART TABLE
def glob_regex(pattern, subtree=False):
    text = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.compile("^" + text + (r"(\..*)?$" if subtree else "$"))


@dataclass
class Unit:
    name: str
    path: str
    claims: list = field(default_factory=list)   # (part, module regex)
    registers: list = field(default_factory=list)  # (part, register regex)
    exits: list = field(default_factory=list)    # (part, register regex)
    reads: list = field(default_factory=list)    # (part, source regexes, target parts)
    sources: list = field(default_factory=list)  # (part, source regexes)


def read_parts(path):
    units = []
    templates = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = [item.strip() for item in line.split("|")]
        if fields[0] == "unit" and len(fields) == 3:
            units.append(Unit(fields[1], fields[2]))
        elif fields[0] in ("reg", "module", "exit", "reads", "from") and len(fields) == 4:
            templates.append((fields[0], glob_regex(fields[1]), fields[2], fields[3].split(), number))
        else:
            raise InputError(f"{path}:{number}: unparsed part table line")

    for kind, unit_match, part, patterns, number in templates:
        matched = [unit for unit in units if unit_match.match(unit.name)]
        if not matched:
            raise InputError(f"{path}:{number}: no unit matches")
        for unit in matched:
            def expand(pattern):
                return pattern[1:] if pattern.startswith("/") else f"{unit.path}.{pattern}"
            if kind == "module":
                unit.claims += [(part, glob_regex(expand(pattern), subtree=True)) for pattern in patterns]
            elif kind == "reg":
                unit.registers += [(part, glob_regex(expand(pattern))) for pattern in patterns]
            elif kind == "exit":
                unit.exits += [(part, glob_regex(expand(pattern))) for pattern in patterns]
            elif kind == "from":
                unit.sources.append((part, [glob_regex(expand(pattern)) for pattern in patterns]))
            else:
                if ">" not in patterns:
                    raise InputError(f"{path}:{number}: a reads line needs sources > target parts")
                split = patterns.index(">")
                sources = [glob_regex(expand(pattern)) for pattern in patterns[:split]]
                targets = set(" ".join(patterns[split + 1:]).split(","))
                unit.reads.append((part, sources, {target.strip() for target in targets}))
    return units


def module_of(name):
    return name.rpartition(".")[0]


def register_base(name):
    module, _, leaf = name.rpartition(".")
    leaf = re.sub(r"\$.*$", "", leaf)
    leaf = re.sub(r"(\[\d+\])+$", "", leaf)
    return f"{module}.{leaf}" if module else leaf


def within(module, path):
    return module == path or module.startswith(path + ".")


# COUNT
class Count:
    def __init__(self, args):
        lef_dir = Path(args.lef_dir)
        self.masters = read_lef([lef_dir / name for name in CELL_LEFS + MACRO_LEFS])
        self.units = read_parts(args.parts)
        self.top, self.ports, self.instances, aliases = read_netlist(args.netlist, self.masters)
        self.by_name = {instance.name: instance for instance in self.instances}
        self.kinds = {}
        self.gate_cache = {}
        if len(self.by_name) != len(self.instances):
            raise InputError(f"{args.netlist}: instance names repeat")
        self.alias = {}
        for left, right in aliases:
            self.alias[left] = right
        self.build_graph()

    def net(self, name):
        seen = 0
        while name in self.alias and seen < 100:
            name = self.alias[name]
            seen += 1
        return name

    def kind(self, instance):
        if instance.name in self.kinds:
            return self.kinds[instance.name]
        self.kinds[instance.name] = kind = self.classify(instance)
        return kind

    def classify(self, instance):
        master = self.masters[instance.master]
        if SPARE_PATTERN.match(instance.name):
            return "spare"
        if master.block:
            return "macro"
        if FLOP_PATTERN.match(instance.master):
            return "flop"
        if GATE_PATTERN.match(instance.master):
            return "gate"
        if LATCH_PATTERN.match(instance.master):
            return "latch"
        if FILL_PATTERN.match(instance.master):
            return "fill"
        return "logic"

    def build_graph(self):
        self.drivers = {}
        self.loads = defaultdict(list)     # net -> [(instance, pin)]
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        for instance in self.instances:
            pins = self.masters[instance.master].pins
            for pin, nets in instance.pins.items():
                direction = pins[pin][0]
                for net in nets:
                    net = self.net(net)
                    if net.startswith("'"):
                        continue
                    if direction == "OUTPUT":
                        if net in self.drivers:
                            raise InputError(f"net {net} has two drivers")
                        self.drivers[net] = (instance, pin)
                    elif direction == "INPUT":
                        self.loads[net].append((instance, pin))
                    else:
                        raise InputError(f"{instance.name}: pin {pin} is {direction}")

    def outputs(self, instance):
        pins = self.masters[instance.master].pins
        for pin, nets in instance.pins.items():
            if pins[pin][0] == "OUTPUT":
                for net in nets:
                    yield self.net(net)

    def unit_of(self, module):
        for unit in self.units:
            if within(module, unit.path):
                return unit.name
        return module.split(".")[0] if module else "(top)"

    def assign_registers(self):
        units = {unit.name: unit for unit in self.units}
        self.unit_table = {name: unit for name, unit in units.items() if unit.claims or unit.registers or unit.sources}
        self.part = {}
        self.row = {}
        for instance in self.instances:
            kind = self.kind(instance)
            name = instance.name
            module = module_of(name)
            unit_name = self.unit_of(module)
            unit = self.unit_table.get(unit_name)
            added = next((row for row, pattern in ADDED_ROWS if pattern.match(name)), None)
            if SPARE_PATTERN.match(name):
                self.row[name] = "spare cells"
                continue
            if kind == "fill":
                self.row[name] = "tap, fill and decap"
            elif kind == "gate":
                self.row[name] = "clock gates"
            elif kind == "macro":
                self.row[name] = f"{unit_name}: memory macros"
            elif added and kind == "logic":
                self.row[name] = added
            if kind not in ("flop", "latch", "gate", "macro"):
                continue
            part = None
            if unit is not None:
                part = next((part for part, regex in unit.claims if regex.match(module)), None)
                if part is None and kind in ("flop", "latch"):
                    base = register_base(name)
                    part = next((part for part, regex in unit.registers if regex.match(base)), None)
                    if part is None:
                        part = "other registers"
                elif part is None:
                    part = "clock gate enables"
                part = f"{unit_name}: {part}"
            else:
                part = unit_name
            self.part[name] = part
            if kind in ("flop", "latch"):
                self.row[name] = part

    def endpoint_labels(self):
        self.labels = []
        self.label_id = {}
        exits = [(unit.name, part, regex) for unit in self.units for part, regex in unit.exits]
        endpoints = {}

        def label(instance):
            if instance is None:
                key = ("(ports)", ())
            else:
                part = self.part[instance.name]
                base = register_base(instance.name)
                found = tuple((unit, part_name) for unit, part_name, regex in exits if regex.match(base))
                key = (part, found)
            if key not in self.label_id:
                self.label_id[key] = len(self.labels)
                self.labels.append(key)
            return self.label_id[key]

        for instance in self.instances:
            if self.kind(instance) in ("flop", "latch", "gate", "macro"):
                endpoints[instance.name] = label(instance)
        self.port_label = label(None)
        return endpoints

    def reach(self):
        labels = self.endpoint_labels()
        logic = [instance for instance in self.instances if self.kind(instance) == "logic"]
        self.func = {}
        self.scan = {}
        self.clock = {}
        self.clock_sinks = {}

        # LOADS
        fanout = {}
        for instance in logic:
            items = []
            for net in self.outputs(instance):
                items += self.loads.get(net, [])
            fanout[instance.name] = items

        # LOADS BEFORE DRIVERS
        waiting = {instance.name: 0 for instance in logic}
        for instance in logic:
            for load, pin in fanout[instance.name]:
                if load is not None and load.name in waiting:
                    waiting[instance.name] += 1
        ready = [name for name, count in waiting.items() if count == 0]
        drivers_of = defaultdict(list)
        for instance in logic:
            for load, pin in fanout[instance.name]:
                if load is not None and load.name in waiting:
                    drivers_of[load.name].append(instance.name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for driver in drivers_of[name]:
                waiting[driver] -= 1
                if waiting[driver] == 0:
                    ready.append(driver)
        if len(order) != len(logic):
            raise InputError(f"combinational loop through {len(logic) - len(order)} cells")
        self.order = order

        for name in order:
            func, scan, clock = set(), set(), set()
            sinks = Counter()
            for load, pin in fanout[name]:
                if load is None:
                    func.add(self.port_label)
                elif load.name in self.func:
                    func |= self.func[load.name]
                    scan |= self.scan[load.name]
                    clock |= self.clock[load.name]
                    sinks.update(self.clock_sinks[load.name])
                elif self.kind(load) == "fill":
                    continue
                elif pin in CLOCK_PINS:
                    clock.add(labels[load.name])
                    if self.kind(load) == "gate":
                        sinks.update(self.gate_sinks(load))
                    else:
                        sinks[self.part[load.name]] += 1
                elif pin in SCAN_PINS:
                    scan.add(labels[load.name])
                else:
                    func.add(labels[load.name])
            self.func[name] = frozenset(func)
            self.scan[name] = frozenset(scan)
            self.clock[name] = frozenset(clock)
            self.clock_sinks[name] = sinks

    def gate_sinks(self, gate):
        if gate.name in self.gate_cache:
            return self.gate_cache[gate.name]
        sinks = Counter()
        stack = list(self.outputs(gate))
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                if load is None:
                    continue
                kind = self.kind(load)
                if kind == "logic":
                    stack += list(self.outputs(load))
                elif kind == "gate" and pin in CLOCK_PINS:
                    sinks.update(self.gate_sinks(load))
                elif pin in CLOCK_PINS:
                    sinks[self.part[load.name]] += 1
        self.gate_cache[gate.name] = sinks
        return sinks

    def sources_reach(self, regexes):
        marked = set()
        stack = []
        for instance in self.instances:
            if self.kind(instance) in ("flop", "latch") and any(regex.match(register_base(instance.name)) for regex in regexes):
                stack += list(self.outputs(instance))
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                if load is not None and self.kind(load) == "logic" and load.name not in marked:
                    marked.add(load.name)
                    stack += list(self.outputs(load))
        return marked

    def only_from(self, regexes):
        # A cell fed by tie cells alone is not taken as fed by the registers.
        state = {}
        for name in reversed(self.order):
            instance = self.by_name[name]
            pure, fed = True, False
            pins = self.masters[instance.master].pins
            for pin, nets in instance.pins.items():
                if pins[pin][0] != "INPUT":
                    continue
                for net in nets:
                    net = self.net(net)
                    if net.startswith("'"):
                        continue
                    driver = self.drivers.get(net)
                    if driver is None or driver[0] is None:
                        pure = False
                        continue
                    kind = self.kind(driver[0])
                    if kind == "logic":
                        driver_pure, driver_fed = state[driver[0].name]
                        pure, fed = pure and driver_pure, fed or driver_fed
                    elif kind in ("flop", "latch") and any(regex.match(register_base(driver[0].name)) for regex in regexes):
                        fed = True
                    else:
                        pure = False
            state[name] = (pure, fed)
        return {name for name, (pure, fed) in state.items() if pure and fed}

    def map_labels(self, unit, ids):
        parts = set()
        for index in ids:
            part, exits = self.labels[index]
            if part.startswith(unit + ": ") or part == unit:
                parts.add(part)
                continue
            found = [name for exit_unit, name in exits if exit_unit == unit]
            parts.add(f"{unit}: {found[0]}" if found else f"{unit}: outputs")
        return parts

    def assign_logic(self):
        self.shared = Counter()
        self.unreached = []
        reads = []
        for unit in self.units:
            for part, sources, targets in unit.reads:
                reads.append((unit.name, f"{unit.name}: {part}", self.sources_reach(sources),
                              {f"{unit.name}: {target}" for target in targets}))
        pure = [(unit.name, f"{unit.name}: {part}", self.only_from(regexes))
                for unit in self.units for part, regexes in unit.sources]
        for instance in self.instances:
            if self.kind(instance) != "logic":
                continue
            name = instance.name
            module = module_of(name)
            unit_name = self.unit_of(module)
            unit = self.unit_table.get(unit_name)
            func, scan, clock = self.func[name], self.scan[name], self.clock[name]
            if not func and not scan and clock:
                part = "clock logic"
            elif unit is None:
                part = unit_name
                if not func and not scan:
                    self.unreached.append(name)
            else:
                part = next((f"{unit_name}: {part}" for part, regex in unit.claims if regex.match(module)), None)
                if part is None:
                    part = next((pure_part for pure_unit, pure_part, names in pure
                                 if pure_unit == unit_name and name in names), None)
            if part is None:
                parts = self.map_labels(unit_name, func) or self.map_labels(unit_name, scan)
                for read_unit, read_part, marked, targets in reads:
                    if read_unit == unit_name and name in marked and parts and parts <= targets:
                        parts = {read_part}
                if len(parts) == 1:
                    part = parts.pop()
                elif parts:
                    part = f"{unit_name}: shared"
                    self.shared[(unit_name, " + ".join(sorted(p.split(": ", 1)[1] for p in parts)))] += 1
                else:
                    part = f"{unit_name}: other (reaches no register)"
                    self.unreached.append(name)
            self.part[name] = part
            self.row.setdefault(name, part)

    def hold_attribution(self):
        hold = Counter()
        for instance in self.instances:
            if self.row.get(instance.name) != "hold cells":
                continue
            ids = self.func[instance.name] or self.scan[instance.name]
            parts = {self.labels[index][0] for index in ids}
            hold[parts.pop() if len(parts) == 1 else "(several parts)" if parts else "(no register)"] += 1
        return hold

    def scan_mux(self, instance):
        match = re.match(r"^SDFHx(\d+)_(ASAP7_75t_\w+)$", instance.master)
        if not match:
            return 0.0
        drive, kit = match.groups()
        plain = f"DFFHQNx{drive}_{kit}"
        if plain not in self.masters:
            plain = f"DFFHQx{drive}_{kit}"
        if plain not in self.masters:
            raise InputError(f"no plain flop of drive x{drive} for {instance.master}")
        return self.masters[instance.master].area - self.masters[plain].area


def read_power(path):
    rows = {}
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    with open(path) as table:
        first = table.readline().rstrip("\n").split("\t")
        if first != header:
            raise InputError(f"{path}:1: header is not {' '.join(header)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: unparsed power line")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed power line") from None
            if fields[0] in rows:
                raise InputError(f"{path}:{number}: instance {fields[0]} repeats")
            rows[fields[0]] = (fields[1], values)
    return rows


def row_order(name):
    special = ["clock logic", "clock gates", "clock-tree buffers", "hold cells", "repair buffers", "repair logic (remap)",
               "tap, fill and decap", "table only"]
    if name in special:
        return (2, special.index(name), name)
    return (0 if ": " in name or name.startswith("lane") else 1, 0, name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat gate-level Verilog netlist of the block")
    parser.add_argument("--power", help="per-instance power table (TSV)")
    parser.add_argument("--report", help="sign-off report.json whose power figures the table must match")
    parser.add_argument("--parts", default=str(DEFAULT_PARTS), help="part table")
    parser.add_argument("--lef-dir", default=str(PLATFORM / "lef"))
    parser.add_argument("--out", required=True, help="folder for parts.tsv, units.tsv and shared.tsv")
    args = parser.parse_args()

    try:
        count = Count(args)
        count.assign_registers()
        count.reach()
        count.assign_logic()
        power = read_power(args.power) if args.power else None
        hold = count.hold_attribution()
    except (InputError, OSError) as error:
        print(f"part_count: FAIL {error}", file=sys.stderr)
        return 1

    columns = ["cells", "flops", "area_um2", "macros", "macro_area_um2", "scan_mux_um2",
               "internal_mw", "switching_mw", "leakage_mw", "total_mw", "flop_internal_mw", "flop_total_mw", "clock_tree_mw"]
    rows = defaultdict(lambda: dict.fromkeys(columns, 0.0))
    clock_rows = ("clock-tree buffers", "clock gates", "clock logic")
    clock_tree_total = 0.0
    missing = []
    for instance in count.instances:
        row = rows[count.row[instance.name]]
        kind = count.kind(instance)
        area = count.masters[instance.master].area
        if kind == "macro":
            row["macros"] += 1
            row["macro_area_um2"] += area
        else:
            row["cells"] += 1
            row["area_um2"] += area
        if kind in ("flop", "latch"):
            row["flops"] += 1
            row["scan_mux_um2"] += count.scan_mux(instance)
        if power is None:
            continue
        if instance.name not in power:
            missing.append(instance.name)
            continue
        cell, values = power[instance.name]
        if cell != instance.master:
            print(f"part_count: FAIL {instance.name} is {instance.master} in the netlist and {cell} in the power table",
                  file=sys.stderr)
            return 1
        for column, value in zip(columns[6:10], values):
            row[column] += value * 1e3
        if kind in ("flop", "latch"):
            row["flop_internal_mw"] += values[0] * 1e3
            row["flop_total_mw"] += values[3] * 1e3
        if count.row[instance.name] in clock_rows:
            sinks = count.gate_sinks(instance) if kind == "gate" else count.clock_sinks.get(instance.name, Counter())
            total = sum(sinks.values())
            clock_tree_total += values[3] * 1e3
            for part, number in sinks.items():
                rows[part]["clock_tree_mw"] += values[3] * 1e3 * number / total
            if not total:
                rows["(clock, no sink)"]["clock_tree_mw"] += values[3] * 1e3

    table_only = Counter()
    if power is not None:
        names = {instance.name for instance in count.instances}
        for name, (cell, values) in power.items():
            if name in names:
                continue
            row_name = "tap, fill and decap" if FILL_PATTERN.match(cell) else "table only"
            table_only[row_name] += 1
            row = rows[row_name]
            row["cells"] += 1
            row["area_um2"] += count.masters[cell].area if cell in count.masters else 0.0
            for column, value in zip(columns[6:10], values):
                row[column] += value * 1e3

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in hold:
        rows[name]
    holds = {name: hold.get(name, 0) for name in rows}
    with open(out / "parts.tsv", "w") as table:
        table.write("row\t" + "\t".join(columns + ["hold_cells"]) + "\n")
        for name in sorted(rows, key=row_order):
            values = rows[name]
            table.write(name + "\t" + "\t".join(f"{values[column]:.6g}" for column in columns) + f"\t{holds[name]}\n")
    units = defaultdict(lambda: dict.fromkeys(columns, 0.0))
    for name, values in rows.items():
        for column in columns:
            units[name.split(": ", 1)[0]][column] += values[column]
    with open(out / "units.tsv", "w") as table:
        table.write("unit\t" + "\t".join(columns) + "\n")
        for name in sorted(units, key=row_order):
            table.write(name + "\t" + "\t".join(f"{units[name][column]:.6g}" for column in columns) + "\n")
    with open(out / "shared.tsv", "w") as table:
        table.write("unit\tparts reached\tcells\n")
        for (unit, parts), number in sorted(count.shared.items(), key=lambda item: -item[1]):
            table.write(f"{unit}\t{parts}\t{number}\n")

    # TOTALS AND CHECKS
    total = {column: sum(row[column] for row in rows.values()) for column in columns}
    cells = [instance for instance in count.instances if count.kind(instance) != "macro"]
    print(f"netlist {args.netlist}: {len(count.instances)} instances, {len(cells)} cells and "
          f"{int(total['macros'])} macros, {int(total['flops'])} flops, "
          f"cell area {sum(count.masters[instance.master].area for instance in cells):.2f} um2, "
          f"macro area {total['macro_area_um2']:.2f} um2, scan multiplexers {total['scan_mux_um2']:.2f} um2")
    spares = [instance for instance in count.instances if SPARE_PATTERN.match(instance.name)]
    print(f"spare cells {len(spares)}, area {sum(count.masters[instance.master].area for instance in spares):.2f} um2")
    print(f"shared cells {int(sum(count.shared.values()))}, cells reaching no register {len(count.unreached)}, "
          f"registers outside the part table {int(sum(row['flops'] for name, row in rows.items() if name.endswith('other registers')))}")
    if hold:
        print(f"hold cells by the part they end at: {sum(hold.values())}, of them several parts {hold.get('(several parts)', 0)}, "
              f"no register {hold.get('(no register)', 0)}")
    status = 0
    if power is not None:
        table_sum = sum(values[1][3] for values in power.values()) * 1e3
        print(f"power table {args.power}: {len(power)} rows, total {table_sum:.4f} mW "
              f"(internal {total['internal_mw']:.4f}, switching {total['switching_mw']:.4f}, leakage {total['leakage_mw']:.4f}), "
              f"tap, fill and decap rows {table_only['tap, fill and decap']}, other rows not in the netlist {table_only['table only']}")
        print(f"clock network (tree buffers, gates, clock logic) {clock_tree_total:.4f} mW")
        if missing:
            print(f"part_count: FAIL {len(missing)} netlist instances are not in the power table, e.g. {missing[0]}")
            status = 1
        if table_only["table only"]:
            print(f"part_count: FAIL {table_only['table only']} power rows are neither netlist instances nor tap, fill or decap")
            status = 1
        if args.report:
            figures = json.loads(Path(args.report).read_text()).get("figures", {})
            needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
            if any(name not in figures for name in needed):
                print(f"part_count: FAIL {args.report} has no power figures")
                return 1
            parts = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
            print(f"report {args.report}: power {figures['power_mw']:.4f} mW, of it internal, switching and leakage "
                  f"{parts:.4f} mW, the rest {figures['power_mw'] - parts:.4f} mW")
            if abs(parts - table_sum) > 0.005:
                print(f"part_count: FAIL the table total {table_sum:.4f} mW differs from the report's {parts:.4f} mW")
                status = 1
    print(f"wrote {out / 'parts.tsv'}, {out / 'units.tsv'} and {out / 'shared.tsv'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
