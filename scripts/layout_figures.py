import os
import re
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
DEFAULT_LEFS = [
    PLATFORM / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef",
    PLATFORM / "lef" / "fakeram7_256x32.lef",
    PLATFORM / "lef" / "fakeregfile_64x64.lef",
]
DEFAULT_LIMITS = Path(__file__).resolve().parent.parent / "signoff" / "pimc.limits.toml"

# CELL CLASSES
# Taps and the row-end cells are both TAPCELL masters in this kit. Fill and decap carry no logic.
TAP_PATTERN = re.compile(r"^TAPCELL")
FILL_PATTERN = re.compile(r"^(FILLER|DECAP)")
SLVT_PATTERN = re.compile(r"_ASAP7_75t_SL$")
# Spare cells for metal-only changes are known by their instance name.
SPARE_PATTERN = re.compile(r"^spare_")


@dataclass
class Macro:
    width: float
    height: float
    block: bool


@dataclass
class Layout:
    units: int = 1000
    core: tuple = (0, 0, 0, 0)
    masters: dict = field(default_factory=dict)    # instance name -> master
    unplaced: list = field(default_factory=list)


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        size = None
        block = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                kind, name, size, block = words[0], words[1], None, False
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS":
                block = block or words[1] == "BLOCK"
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                if kind == "MACRO" and size:
                    macros[name] = Macro(size[0], size[1], block)
                elif kind == "SITE" and size:
                    sites[name] = size
                name = None
    return macros, sites


def read_def(path, sites):
    layout = Layout()
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if units:
        layout.units = int(units.group(1))

    # Core box: the union of the rows, each row its site count times the step, one site high.
    boxes = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        width, height = sites.get(site, (0.0, 0.0))
        x, y = int(x), int(y)
        x_end = x + max(int(count_x) - 1, 0) * int(step_x) + round(width * layout.units)
        y_end = y + max(int(count_y) - 1, 0) * int(step_y) + round(height * layout.units)
        boxes.append((x, y, x_end, y_end))
    if boxes:
        layout.core = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                       max(b[2] for b in boxes), max(b[3] for b in boxes))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                continue
            name, master = words[1], words[2]
            layout.masters[name] = master
            if not any(status in words for status in ("PLACED", "FIXED", "COVER")):
                layout.unplaced.append(name)
    return layout


def read_netlist(path):
    """Instances of kit cells and macros in a flat Verilog netlist."""
    layout = Layout()
    cell = re.compile(r"^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for match in cell.finditer(Path(path).read_text()):
        layout.masters[match.group(2)] = match.group(1)
    return layout


def read_design(path, lefs=None):
    macros, sites = read_lef(lefs or DEFAULT_LEFS)
    if str(path).endswith(".def"):
        return read_def(path, sites), macros
    return read_netlist(path), macros


def spare_cells(layout):
    """Instance names of the spare cells."""
    return [name for name in layout.masters if SPARE_PATTERN.match(name)]


def standard_cells(layout, macros):
    """Placed standard cells: no macros, fill, decap or tap cells."""
    result = []
    for name, master in layout.masters.items():
        lef = macros.get(master)
        if lef and lef.block:
            continue
        if TAP_PATTERN.match(master) or FILL_PATTERN.match(master):
            continue
        result.append(master)
    return result


def read_limits(path=None):
    with open(path or DEFAULT_LIMITS, "rb") as handle:
        return tomllib.load(handle)


def report(name, passed, figure):
    print(f"CHECK {name}: {'PASS' if passed else 'FAIL'} {figure}")
    return 0 if passed else 1
