"""Readers for LEF, DEF and flow settings, shared by the project's own checks."""

import glob
import os
import re
from dataclasses import dataclass, field
from pathlib import Path

KIT_LEF = "$FLOW_HOME/platforms/asap7/lef"

SIDES = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}

# Where a side of the master lands for each DEF orientation
TURNS = {
    "N": {"west": "west", "east": "east", "south": "south", "north": "north"},
    "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
    "FN": {"west": "east", "east": "west", "south": "south", "north": "north"},
    "FS": {"west": "west", "east": "east", "south": "north", "north": "south"},
    "W": {"west": "south", "east": "north", "south": "east", "north": "west"},
    "E": {"west": "north", "east": "south", "south": "west", "north": "east"},
    "FW": {"west": "south", "east": "north", "south": "west", "north": "east"},
    "FE": {"west": "north", "east": "south", "south": "east", "north": "west"},
}


class ReadError(Exception):
    """A file that a check needs is missing or can't be read."""


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)  # name: direction
    shapes: dict = field(default_factory=dict)  # name: [(x1, y1, x2, y2)]

    @property
    def area(self):
        return self.width * self.height

    @property
    def physical(self):
        """Fill, decap, taps and end caps, which hold no logic."""
        return self.kind in ("CORE SPACER", "CORE WELLTAP", "ENDCAP") or bool(re.match(r"(FILLER|DECAP|TAPCELL)", self.name))

    def outputs(self):
        return [pin for pin, way in self.pins.items() if way == "OUTPUT"]

    def inputs(self):
        return [pin for pin, way in self.pins.items() if way == "INPUT"]

    def edge_of(self, rect):
        """The edge of the master's own frame nearest to a pin shape."""
        gaps = {"west": rect[0], "east": self.width - rect[2], "south": rect[1], "north": self.height - rect[3]}
        return min(gaps, key=gaps.get)

    def pin_edges(self):
        """{edge: count} of the signal pins."""
        counts = {}
        for rects in self.shapes.values():
            edge = self.edge_of(rects[0])
            counts[edge] = counts.get(edge, 0) + 1
        return counts


@dataclass
class Component:
    name: str
    master: str
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"
    placed: bool = False
    halo: tuple = None


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    layers: list = field(default_factory=list)
    x: float = 0.0
    y: float = 0.0
    placed: bool = False


@dataclass
class Design:
    die: tuple = None
    rows: list = field(default_factory=list)  # (x1, y1, x2, y2)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)  # name: [(component or PIN, pin)]
    net_layers: set = field(default_factory=set)
    special_layers: set = field(default_factory=set)

    def core(self, masters):
        """The rows' extent, with the macros that rows are cut around."""
        if not self.rows:
            raise ReadError("the DEF has no rows, so the core is unknown")
        boxes = self.rows + [placed_box(c, masters[c.master]) for c in self.components.values()
                             if c.master in masters and masters[c.master].kind.startswith("BLOCK")]
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def kit_lefs():
    folder = os.path.expandvars(KIT_LEF)
    if "$" in folder:
        raise ReadError("FLOW_HOME is not set, so the kit's LEF files can't be found")
    files = sorted(glob.glob(f"{folder}/asap7sc7p5t_28_*_1x_*.lef") + glob.glob(f"{folder}/fake*.lef"))
    if not files:
        raise ReadError(f"no LEF files in {folder}")
    return files


def read_lef(paths, masters=None):
    """{name: Master} of every MACRO in the files."""
    masters = {} if masters is None else masters
    for path in paths:
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise ReadError(f"can't read {path}: {error}") from error
        text = re.sub(r"#[^\n]*", "", text)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            master = Master(name)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            master.kind = " ".join(kind[1].split()) if kind else ""
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                master.width, master.height = float(size[1]), float(size[2])
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                way = re.search(r"DIRECTION\s+(\w+)", pin_body)
                master.pins[pin] = way[1] if way else "INPUT"
                use = re.search(r"USE\s+(\w+)", pin_body)
                if use and use[1] in ("POWER", "GROUND"):
                    master.pins.pop(pin)
                    continue
                rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
                if rects:
                    master.shapes[pin] = rects
            masters[name] = master
    return masters


def _statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def _section(text, name):
    found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    return found[1] if found else ""


def read_def(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise ReadError(f"can't read {path}: {error}") from error
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise ReadError(f"{path} has no UNITS DISTANCE MICRONS, so it is no DEF")
    scale = float(units[1])
    design = Design()

    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if die:
        points = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\(\s*([-\d]+)\s+([-\d]+)\s*\)", die[1])]
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        design.die = (min(xs), min(ys), max(xs), max(ys))

    starts = []
    for words in _statements("\n".join(re.findall(r"^\s*ROW\s[^;]*;", text, re.M))):
        x, y = float(words[3]) / scale, float(words[4]) / scale
        count = float(words[7]) if len(words) > 7 and words[6] == "DO" else 1
        step = float(words[11]) / scale if len(words) > 11 and words[10] == "STEP" else 0
        starts.append((x, y, x + count * step))
    ys = sorted({y for _, y, _ in starts})
    height = min((b - a for a, b in zip(ys, ys[1:])), default=0)
    design.rows = [(x1, y, x2, y + height) for x1, y, x2 in starts]

    for words in _statements(_section(text, "COMPONENTS")):
        if words[0] != "-":
            continue
        component = Component(words[1], words[2])
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[at + 1] == "(":
                component.x, component.y = float(words[at + 2]) / scale, float(words[at + 3]) / scale
                component.orient, component.placed = words[at + 5], True
            elif word == "HALO":
                component.halo = tuple(float(value) / scale for value in words[at + 1:at + 5] if re.fullmatch(r"-?\d+", value))
        design.components[component.name] = component

    for words in _statements(_section(text, "PINS")):
        if words[0] != "-":
            continue
        pin = Pin(words[1], words[words.index("NET") + 1] if "NET" in words else words[1],
                  words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT")
        for at, word in enumerate(words):
            if word == "LAYER":
                pin.layers.append(words[at + 1])
            elif word in ("PLACED", "FIXED", "COVER") and words[at + 1] == "(":
                pin.x, pin.y, pin.placed = float(words[at + 2]) / scale, float(words[at + 3]) / scale, True
        design.pins[pin.name] = pin

    for words in _statements(_section(text, "NETS")):
        if words[0] != "-":
            continue
        ends, at = [], 2
        while at + 3 < len(words) and words[at] == "(":
            ends.append((words[at + 1], words[at + 2]))
            at += 4
        design.nets[words[1]] = ends
        design.net_layers |= {words[i + 1] for i, word in enumerate(words[:-1]) if word in ("ROUTED", "NEW", "FIXED")}

    for words in _statements(_section(text, "SPECIALNETS")):
        design.special_layers |= {words[i + 1] for i, word in enumerate(words[:-1]) if word in ("ROUTED", "NEW", "FIXED", "RECT", "POLYGON")}
    return design


def read_settings(path, found=None):
    """Plain make assignments, with $(NAME) taken from earlier ones or the environment, and included files followed."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReadError(f"can't read {path}: {error}") from error
    found = {} if found is None else found
    for line in lines:
        line = line.split("#", 1)[0].strip()
        included = re.match(r"-?include\s+(.*)$", line)
        if included:
            name = included[1].replace("$(dir $(lastword $(MAKEFILE_LIST)))", f"{Path(path).parent}/")
            name = re.sub(r"\$\((\w+)\)", lambda m: found.get(m[1], os.environ.get(m[1], "")), name)
            if Path(name).is_file():
                read_settings(name, found)
            continue
        match = re.match(r"(?:export\s+)?([A-Za-z_]\w*)\s*([:?+]?=)\s*(.*)$", line)
        if not match:
            continue
        name, how, value = match.groups()
        value = re.sub(r"\$\((\w+)\)", lambda m: found.get(m[1], os.environ.get(m[1], "")), value).strip()
        if how == "?=" and name in found:
            continue
        found[name] = f"{found.get(name, '')} {value}".strip() if how == "+=" else value
    return found


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match[1]) if match else None


def placed_box(component, master):
    """The component's outline in microns."""
    turned = component.orient in ("W", "E", "FW", "FE")
    width, height = (master.height, master.width) if turned else (master.width, master.height)
    return component.x, component.y, component.x + width, component.y + height
