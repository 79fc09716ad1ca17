"""Reads a finished level's LEF, DEF, SPEF and synthesized netlists for the recovery figures."""

import gzip
import hashlib
import os
import pickle
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_growth  # noqa: E402

LAYERS = [f"M{n}" for n in range(1, 10)]
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^INV")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class ReadError(Exception):
    pass


def cached(folder, path, kind):
    """Pickle file in the cache folder for one input file, or None without a folder."""
    if not folder:
        return None
    key = hashlib.sha1(str(Path(path).resolve()).encode()).hexdigest()[:10]
    return Path(folder) / f"{Path(path).name}.{kind}.{key}.pkl"


def cell_type(master):
    """BUFx2_ASAP7_75t_R -> BUFx2."""
    return VT.sub("", master)


def vt_of(master):
    found = VT.search(master)
    return VT_NAMES[found[1]] if found else "other"


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    """{master: [width, height, {pin: direction}, {pin: (x, y)}]} in microns, the last for block pins only."""
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise ReadError(f"{path} is missing")
        name = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = [0.0, 0.0, {}, {}]
                block = False
            elif name and words[0] == "CLASS":
                block = words[1].startswith("BLOCK")
            elif name and block and pin and words[0] == "RECT" and pin not in masters[name][3]:
                numbers = [float(word) for word in words[1:5]]
                masters[name][3][pin] = ((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
            elif name and words[0] == "SIZE":
                masters[name][0], masters[name][1] = float(words[1]), float(words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name][2][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


class Layout:
    """Components, ports and routed nets of one DEF."""

    def __init__(self):
        self.units = 1000.0
        self.cells = {}  # name: (master, x, y) with x, y the origin in microns
        self.orient = {}
        self.ports = {}  # name: (direction, x, y)
        self.nets = {}  # name: list of (instance or "PIN", pin)
        self.wire = {}  # name: {layer: microns}
        self.special = set()


def _points(text, units):
    """Layer and length in microns of one line of a net's wiring; a via or a patch has no length."""
    found = re.match(r"\s*(?:\+ ROUTED|NEW)\s+(\w+)\s+(?:\d+\s+)?(.*)", text)
    if not found:
        return None, 0.0
    layer, rest = found[1], found[2]
    points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest)
    length = 0.0
    last = None
    for x, y in points:
        if last is None:
            last = (int(x), int(y))
            continue
        here = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
        length += abs(here[0] - last[0]) + abs(here[1] - last[1])
        last = here
    return layer, length / units


def read_def(path, folder=None):
    cache = cached(folder, path, "def")
    if cache and Path(cache).is_file() and os.path.getmtime(cache) > os.path.getmtime(path):
        with open(cache, "rb") as handle:
            return pickle.load(handle)
    if not Path(path).is_file():
        raise ReadError(f"{path} is missing")
    layout = Layout()
    section = None
    net = None
    record = ""
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout.units = float(line.split()[3])
            elif line.startswith(("COMPONENTS", "PINS", "NETS", "SPECIALNETS")):
                section = line.split()[0]
                continue
            elif line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                record += line
                if ";" not in line:
                    continue
                found = re.match(r"\s*- (\S+) (\S+).*?(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", record, re.S)
                if found:
                    layout.cells[plain(found[1])] = (found[2], int(found[3]) / layout.units, int(found[4]) / layout.units)
                    if found[5] != "N":
                        layout.orient[plain(found[1])] = found[5]
                record = ""
            elif section == "PINS":
                record += line
                if ";" not in line:
                    continue
                name = re.match(r"\s*- (\S+)", record)
                direction = re.search(r"\+ DIRECTION (\w+)", record)
                place = re.search(r"(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", record)
                if name and place:
                    layout.ports[plain(name[1])] = (direction[1] if direction else "INPUT",
                                                    int(place[1]) / layout.units, int(place[2]) / layout.units)
                record = ""
            elif section == "NETS":
                if line.lstrip().startswith("- "):
                    found = re.match(r"\s*- (\S+)(.*)", line)
                    net = plain(found[1])
                    layout.nets[net] = []
                    layout.wire[net] = defaultdict(float)
                    rest = found[2]
                else:
                    rest = line
                if net is None:
                    continue
                if "ROUTED" not in rest and not rest.lstrip().startswith("NEW"):
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest):
                        if not re.match(r"-?\d+$", instance):
                            layout.nets[net].append((plain(instance), plain(pin)))
                    if "+ USE" in rest and re.search(r"\+ USE (CLOCK|POWER|GROUND)", rest):
                        layout.special.add(net)
                else:
                    layer, length = _points(rest, layout.units)
                    if layer:
                        layout.wire[net][layer] += length
                if rest.rstrip().endswith(";"):
                    layout.wire[net] = dict(layout.wire[net])
                    net = None
    if cache:
        Path(cache).parent.mkdir(parents=True, exist_ok=True)
        with open(cache, "wb") as handle:
            pickle.dump(layout, handle)
    return layout


def read_spef(path, folder=None):
    """{net: (total capacitance in fF, sum of resistances in ohm)}; coupling capacitance counts in the total."""
    cache = cached(folder, path, "spef")
    if cache and Path(cache).is_file() and os.path.getmtime(cache) > os.path.getmtime(path):
        with open(cache, "rb") as handle:
            return pickle.load(handle)
    if not Path(path).is_file():
        raise ReadError(f"{path} is missing")
    names = {}
    nets = {}
    c_scale = r_scale = None
    net = None
    section = None
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                c_scale = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                r_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                net = plain(names.get(words[1], words[1]))
                nets[net] = [float(words[2]) * c_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "res" and net:
                words = line.split()
                if len(words) == 4:
                    nets[net][1] += float(words[3]) * r_scale
    if c_scale is None or r_scale is None:
        raise ReadError(f"{path} states no *C_UNIT or *R_UNIT")
    nets = {name: tuple(value) for name, value in nets.items()}
    if cache:
        with open(cache, "wb") as handle:
            pickle.dump(nets, handle)
    return nets


def synthesized(paths):
    names = set()
    for path in paths:
        if not Path(path).is_file():
            raise ReadError(f"{path} is missing")
        names |= cell_growth.synthesized(path)
    return names


ECO = re.compile(r"^eco\d+_")


def origin_of(name, master, before, macros, eco=frozenset()):
    """Origin of one placed cell, as cell_growth.py gives it, with ECO cells apart."""
    if cell_growth.PHYSICAL.match(master):
        return "physical"
    if master in macros:
        return "macro"
    if name in before:
        return "synthesis"
    if ECO.match(name) or name in eco:
        return "ECO logic"
    if master.startswith("TIE"):
        return "ties"
    if master.startswith("HB"):
        return "hold repair"
    origin = next((label for label, pattern in cell_growth.ORIGINS if pattern.match(name)), None)
    return origin or "unknown"


def origins(layout, before, macros, eco=frozenset()):
    found = {name: origin_of(name, master, before, macros, eco) for name, (master, _, _) in layout.cells.items()}
    unknown = [name for name, origin in found.items() if origin == "unknown"]
    if unknown:
        raise ReadError(f"{len(unknown)} cells of no known origin, such as {', '.join(unknown[:5])}")
    return found


def pin_place(layout, masters, instance, pin):
    """Position of a pin in microns: the port, a block's pin shape, or a standard cell's centre."""
    if instance == "PIN":
        return layout.ports[pin][1:] if pin in layout.ports else None
    if instance not in layout.cells:
        return None
    master, x, y = layout.cells[instance]
    width, height, _, shapes = masters.get(master, (0.0, 0.0, {}, {}))
    px, py = shapes.get(pin, (width / 2, height / 2))
    orient = layout.orient.get(instance, "N")
    if orient in ("S", "FN"):
        px = width - px
    if orient in ("S", "FS"):
        py = height - py
    return x + px, y + py


def region_of(name, layout, macros):
    """Module of an instance by its name (u_alloc, u_port2, g_line, ...), a port, an SRAM, or unnamed gates."""
    if name == "PIN":
        return "port"
    master = layout.cells.get(name, ("", 0, 0))[0]
    if master in macros and master != "rbp_port":
        return "SRAM"
    if master == "rbp_port":
        return "u_port*"
    first = re.sub(r"\[\d+\]", "", re.split(r"[./]", name)[0])
    if first.startswith("u_"):
        return first
    if first.startswith("g_"):
        return first + " (top)"
    if "$" in name:
        return "top registers"
    return "unnamed gates"
