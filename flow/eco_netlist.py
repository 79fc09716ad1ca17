#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists of one level, for its routed database."""

import argparse
import fnmatch
import gzip
import hashlib
import random
import json
import re
import sys
from collections import defaultdict

# cell names of the kit: function, drive and Vt
CELL_NAME = re.compile(r"^(?P<function>[A-Z0-9]+?)(?:x\d+f?|xp\d+)?_ASAP7_75t_(?P<vt>R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC)")
TRANSPARENT = re.compile(r"^(BUF|HB\d)$")
# Cells whose inputs may be swapped: within a group of like pins (A1, A2), and groups of the same size
SYMMETRIC = re.compile(r"^(AND\d|NAND\d|OR\d|NOR\d|XOR\d|XNOR\d|MAJ|FA|HA|AOI?\d+|OAI?\d+)$")
TIE = re.compile(r"^TIE(HI|LO)$")
CLOCK_PINS = {"CLK"}

# register names of the synthesized netlist carry the kind of flop that was inferred ($_SDFF_PP0_ and the like)
INFERRED_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_key(name):
    return INFERRED_SUFFIX.sub("", name.replace("\\[", "[").replace("\\]", "]"))


def read_lefs(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            kind = re.search(r"^\s*CLASS\s+([A-Z]+)", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            cells[name] = {"class": kind.group(1) if kind else "CORE", "pins": pins}
    return cells


def read_functions(paths):
    """Output functions of the kit's cells from Liberty, as Python expressions over the input pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lines:
            for line in lines:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if expression.strip() == "1":
                        expression = "-1"
                    functions[(cell, pin)] = compile(expression, f"{cell}.{pin}", "eval")
    return functions


IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def clean(name):
    """The database's form of a name: an escaped identifier keeps its brackets escaped."""
    name = name.strip()
    if name.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", name[1:])
    return name


class Netlist:
    """A flat netlist: instances with their pin connections, ports, and each net's driver and loads."""

    def __init__(self, path, cells, cuts=None):
        # cuts: net -> (identity, inverted), nets that stand as leaves of their own
        self.cuts = cuts or {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(");") + 2:text.rindex("endmodule")]
        self.cells = cells
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = defaultdict(list)
        for statement in re.split(r";(?=\s)", body):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                names = [clean(n) for n in re.split(r",\s*", declaration.group(5)) if n.strip()]
                for name in names:
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    if kind == "input":
                        self.inputs += bits
                    elif kind == "output":
                        self.outputs += bits
                continue
            if statement.startswith("assign"):
                sys.exit(f"eco_netlist: assignments are not handled: {statement[:80]}")
            match = re.match(r"^(\S+)\s+(" + IDENTIFIER + r")\s*\((.*)\)$", statement + " ", re.S)
            if not match:
                match = re.match(r"^(\S+)\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                sys.exit(f"eco_netlist: can't read {statement[:80]}")
            master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|(?:\\\S+\s|[^)])*?)\s*\)", connections + " "):
                pins.update(self.expand(master, pin.group(1), pin.group(2)))
            self.instances[name] = (master, pins)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for port in self.outputs:
            self.loads[port].append(("port", port))
        for name, (master, pins) in self.instances.items():
            directions = self.cell(master)["pins"]
            for pin, net in pins.items():
                if directions.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def expand(self, master, pin, connection):
        """Bit connections of one pin: a concatenation lists a bus pin's bits from the top one down."""
        connection = connection.strip()
        if not connection:
            return {}
        if not connection.startswith("{"):
            if pin in self.cell(master)["pins"]:
                return {pin: clean(connection + " ")}
            connection = "{" + ", ".join(f"{connection}[{i}]" for i in reversed(range(self.width(master, pin)))) + "}"
        bits = [clean(b + " ") for b in re.findall(r"\\\S+|[^\s,{}]+", connection[1:-1])]
        width = self.width(master, pin)
        if len(bits) != width:
            sys.exit(f"eco_netlist: {master}.{pin} has {width} bits, connected to {len(bits)}")
        return {f"{pin}[{width - 1 - i}]": bit for i, bit in enumerate(bits) if not re.match(r"^\d+'", bit)}

    def width(self, master, pin):
        return sum(1 for p in self.cell(master)["pins"] if p.startswith(pin + "["))

    def cell(self, master):
        if master not in self.cells:
            sys.exit(f"eco_netlist: no LEF for cell {master}")
        return self.cells[master]

    def function(self, master):
        match = CELL_NAME.match(master)
        return match.group("function") if match else master

    def kind(self, name):
        master = self.instances[name][0]
        if self.cell(master)["class"] == "BLOCK":
            return "macro"
        if SEQUENTIAL.match(master):
            return "register"
        return "gate"

    def endpoints(self):
        """Inputs of registers and macros and the output ports, each with the net that feeds it."""
        ends = {}
        for name, (master, pins) in self.instances.items():
            kind = self.kind(name)
            if kind == "gate":
                continue
            key = register_key(name) if kind == "register" else name
            for pin, net in pins.items():
                if self.cell(master)["pins"].get(pin) == "INPUT":
                    ends[(kind, key, pin)] = net
        for port in self.outputs:
            ends[("port", port, "")] = port
        return ends

    def simulate(self, functions, width):
        """Values of every net over random patterns; leaves draw theirs from their names."""
        mask = (1 << width) - 1
        values = {}

        def leaf(*parts):
            draw = random.Random(digest(*parts))
            block = width // 4
            words = [draw.getrandbits(block) for _ in range(7)]
            # two even blocks, then one mostly high and one mostly low, for rare conditions
            value = words[0] | words[1] << block
            value |= (words[2] | words[3] | words[4]) << (2 * block)
            value |= (words[4] & words[5] & words[6]) << (3 * block)
            return value

        for start in list(self.driver) + list(self.loads):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                source = self.driver.get(net)
                if net in self.cuts:
                    identity, inverted = self.cuts[net]
                    values[net] = (~leaf(*identity) if inverted else leaf(*identity)) & mask
                elif source is None:
                    values[net] = 0
                elif source[0] == "port":
                    values[net] = 0 if source[1] == "scan_en" else leaf("port", source[1])
                elif self.kind(source[0]) == "register":
                    values[net] = leaf("register", register_key(source[0]), source[1])
                elif self.kind(source[0]) == "macro":
                    values[net] = leaf("macro", source[0], source[1])
                if net in values:
                    stack.pop()
                    continue
                inst, pin = source
                master, pins = self.instances[inst]
                inputs = {p: n for p, n in pins.items() if self.cell(master)["pins"].get(p) != "OUTPUT"}
                pending = [n for n in inputs.values() if n not in values]
                if pending:
                    stack.extend(pending)
                    continue
                function = functions.get((master, pin))
                if function is None:
                    sys.exit(f"eco_netlist: no function for {master}.{pin}")
                values[net] = eval(function, {}, {p: values[n] for p, n in inputs.items()}) & mask
                stack.pop()
        return values

    def supports(self, index):
        """Leaves of each net's cone as a bit set, with bit positions shared between netlists through index."""
        support = {}

        def bit(*parts):
            return 1 << index.setdefault(parts, len(index))

        for start in list(self.driver) + list(self.loads):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in support:
                    stack.pop()
                    continue
                source = self.driver.get(net)
                if net in self.cuts:
                    support[net] = bit(*self.cuts[net][0])
                elif source is None:
                    support[net] = 0
                elif source[0] == "port":
                    support[net] = bit("port", source[1])
                elif self.kind(source[0]) == "register":
                    support[net] = bit("register", register_key(source[0]), source[1])
                elif self.kind(source[0]) == "macro":
                    support[net] = bit("macro", source[0], source[1])
                if net in support:
                    stack.pop()
                    continue
                master, pins = self.instances[source[0]]
                inputs = [n for p, n in pins.items() if self.cell(master)["pins"].get(p) != "OUTPUT"]
                pending = [n for n in inputs if n not in support]
                if pending:
                    stack.extend(pending)
                    continue
                value = 0
                for n in inputs:
                    value |= support[n]
                support[net] = value
                stack.pop()
        return support

    def levels(self):
        """Gates between each net and the leaves of its cone, buffers not counted."""
        depth = {}
        for start in list(self.driver) + list(self.loads):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in depth:
                    stack.pop()
                    continue
                source = self.driver.get(net)
                if net in self.cuts or source is None or source[0] == "port" or self.kind(source[0]) != "gate":
                    depth[net] = 0
                    stack.pop()
                    continue
                master, pins = self.instances[source[0]]
                inputs = [n for p, n in pins.items() if self.cell(master)["pins"].get(p) != "OUTPUT"]
                pending = [n for n in inputs if n not in depth]
                if pending:
                    stack.extend(pending)
                    continue
                step = 0 if TRANSPARENT.match(self.function(master)) else 1
                depth[net] = step + max((depth[n] for n in inputs), default=0)
                stack.pop()
        return depth

    def signatures(self):
        """A hash of each net's cone of logic, down to register and macro outputs, ports and undriven nets."""
        memo = {}
        for start in list(self.driver) + list(self.loads):
            stack = [start]
            open_nets = set()
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                source = self.driver.get(net)
                leaf = None
                if net in self.cuts:
                    identity, inverted = self.cuts[net]
                    leaf = (*identity, "inverted" if inverted else "plain")
                elif source is None:
                    leaf = ("undriven", net)
                elif source[0] == "port":
                    leaf = ("port", source[1])
                elif self.kind(source[0]) == "register":
                    leaf = ("register", register_key(source[0]), source[1])
                elif self.kind(source[0]) == "macro":
                    leaf = ("macro", source[0], source[1])
                if leaf:
                    memo[net] = digest(*leaf)
                    stack.pop()
                    continue
                inst, pin = source
                master, pins = self.instances[inst]
                inputs = sorted((p, n) for p, n in pins.items() if self.cell(master)["pins"].get(p) != "OUTPUT")
                pending = [n for _, n in inputs if n not in memo]
                if pending:
                    if net in open_nets:
                        sys.exit(f"eco_netlist: loop of gates through {net}")
                    open_nets.add(net)
                    stack.extend(pending)
                    continue
                open_nets.discard(net)
                function = self.function(master)
                if TRANSPARENT.match(function):
                    memo[net] = memo[inputs[0][1]]
                elif SYMMETRIC.match(function):
                    groups = defaultdict(list)
                    for p, n in inputs:
                        groups[p.rstrip("0123456789")].append(memo[n])
                    terms = sorted(",".join(sorted(g)) for g in groups.values())
                    memo[net] = digest(function, pin, *terms)
                else:
                    memo[net] = digest(function, pin, *[f"{p}={memo[n]}" for p, n in inputs])
                stack.pop()
        return memo


def digest(*parts):
    return hashlib.blake2b("\x1f".join(parts).encode(), digest_size=12).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the released layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--level-slack", type=int, default=1, help="gates by which a reused net may be deeper")
    parser.add_argument("--no-reuse", dest="reuse", action="store_false",
                        help="copy every gate of a changed cone from the new netlist, reusing no released net")
    parser.add_argument("--value-leaves", type=int, default=8,
                        help="most leaves of a net that is reused for its value on random patterns")
    parser.add_argument("--ignore-ports", nargs="*", default=[], help="output ports that the layout drives on its own")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True, help="patch as Tcl lists for the layout session")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--cut", nargs="*", default=[], metavar="NET=REGISTER",
                        help="a net of the new netlist that the released logic takes in place of a register's output")
    parser.add_argument("--cut-inverter", default="INVx3_ASAP7_75t_SL")
    args = parser.parse_args()

    cells = read_lefs(args.lef)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    layout = Netlist(args.layout, cells)

    # registers matched by name
    old_registers = {register_key(n): n for n in old.instances if old.kind(n) == "register"}
    new_registers = {register_key(n): n for n in new.instances if new.kind(n) == "register"}
    layout_registers = {register_key(n): n for n in layout.instances if layout.kind(n) == "register"}
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    missing = [k for k in old_registers if k not in layout_registers]
    if missing:
        sys.exit(f"eco_netlist: {len(missing)} registers of the old netlist are not in the layout, such as {missing[0]}")

    # Cuts. The released logic that read the register's output reads the new net after the patch, so both
    # stand as one leaf: the register's output net in the layout, the named net in the new netlist. The
    # register itself, in both netlists, is a leaf of its own.
    cuts = []
    for spec in args.cut:
        name, _, key = spec.partition("=")
        net = name if name in new.driver else clean("\\" + name + " ")
        if net not in new.driver or new.driver[net][0] == "port":
            sys.exit(f"eco_netlist: cut net {net} is not driven by logic in the new netlist")
        if key not in layout_registers or key not in new_registers:
            sys.exit(f"eco_netlist: cut register {key} is not in both the layout and the new netlist")
        inst = layout_registers[key]
        master, pins = layout.instances[inst]
        outputs = [(p, n) for p, n in pins.items() if layout.cell(master)["pins"].get(p) == "OUTPUT"]
        if len(outputs) != 1:
            sys.exit(f"eco_netlist: cut register {inst} has {len(outputs)} connected outputs")
        pin, layout_net = outputs[0]
        identity = ("cut", key)
        layout.cuts[layout_net] = (identity, False)
        new.cuts[net] = (identity, pin == "QN")
        cuts.append((net, key, inst, pin, layout_net))

    new_hash = new.signatures()
    layout_hash = layout.signatures()
    functions = read_functions(args.liberty)
    new_value = new.simulate(functions, args.patterns)
    layout_value = layout.simulate(functions, args.patterns)
    new_level = new.levels()
    layout_level = layout.levels()
    leaves = {}
    new_support = new.supports(leaves)
    layout_support = layout.supports(leaves)

    def layout_net_at(inst, pin):
        if inst == "port":
            return pin
        return layout.instances[inst][1].get(pin)

    # A pin is rewired at the top of the buffers that serve it alone, so that hold buffers on a D pin stay.
    def chain_top(inst, pin):
        net = layout_net_at(inst, pin)
        while net is not None:
            source = layout.driver.get(net)
            if source is None or source[0] == "port" or len(layout.loads.get(net, [])) != 1:
                break
            master = layout.instances[source[0]][0]
            if layout.kind(source[0]) != "gate" or not TRANSPARENT.match(layout.function(master)):
                break
            inst, pin = source[0], "A"
            net = layout_net_at(inst, pin)
        return inst, pin, net

    # Nets of the layout by value, for logic that the new netlist has unchanged. Nets that are nearly
    # constant over the patterns are left out, and a net is taken only over the same leaves.
    def informative(value):
        ones = bin(value).count("1")
        return args.patterns // 64 <= ones <= args.patterns - args.patterns // 64

    reusable = {}
    for net, value in sorted(layout_value.items(), key=lambda item: layout_level[item[0]]):
        source = layout.driver.get(net)
        if source is None or value in reusable or not informative(value):
            continue
        if source[0] != "port":
            function = layout.function(layout.instances[source[0]][0])
            if TIE.match(function) or TRANSPARENT.match(function):
                continue
        reusable[value] = net
    by_cone = {}
    for net, signature in layout_hash.items():
        source = layout.driver.get(net)
        if source is not None and source[0] != "port" and layout.kind(source[0]) == "gate":
            if TRANSPARENT.match(layout.function(layout.instances[source[0]][0])):
                continue
        by_cone.setdefault(signature, net)

    # leaves in the layout
    def leaf_net(net):
        source = new.driver.get(net)
        if source is None:
            sys.exit(f"eco_netlist: net {net} of the new netlist has no driver")
        inst, pin = source
        if inst == "port":
            return ("net", layout_net_at("port", pin))
        kind = new.kind(inst)
        if kind == "register":
            key = register_key(inst)
            if key in added:
                return ("new", f"{args.prefix}{key_net(key)}_{pin}")
            return ("net", layout.instances[layout_registers[key]][1][pin])
        if kind == "macro":
            return ("net", layout.instances[inst][1][pin])
        return None

    copied = {}
    nets = {}
    order = []
    reused = {"cone": 0, "value": 0}

    def realize(net):
        """The layout net that gives the new netlist's net: a leaf, the same logic in the layout, or copies."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in nets:
                stack.pop()
                continue
            leaf = None if current in new.cuts else leaf_net(current)
            if leaf is not None:
                nets[current] = leaf
                stack.pop()
                continue
            if args.reuse and current not in new.cuts and new_hash[current] in by_cone:
                nets[current] = ("net", by_cone[new_hash[current]])
                reused["cone"] += 1
                stack.pop()
                continue
            # A net of equal value is taken only where it is no deeper than the new logic, or a fast new
            # cone would start at the end of a long released path.
            # Random patterns stand for a proof only over few leaves.
            candidate = None if current in new.cuts or not args.reuse else reusable.get(new_value[current])
            if (candidate is not None and layout_level[candidate] <= new_level[current] + args.level_slack
                    and layout_support[candidate] == new_support[current]
                    and bin(new_support[current]).count("1") <= args.value_leaves):
                nets[current] = ("net", candidate)
                reused["value"] += 1
                stack.pop()
                continue
            inst, pin = new.driver[current]
            master, pins = new.instances[inst]
            directions = new.cell(master)["pins"]
            pending = [n for p, n in pins.items() if directions.get(p) != "OUTPUT" and n not in nets]
            if pending:
                stack.extend(pending)
                continue
            if inst not in copied:
                connections = []
                for p, n in sorted(pins.items()):
                    if directions.get(p) == "OUTPUT":
                        connections.append((p, ("new", f"{args.prefix}{key_net(n).strip('_')}")))
                    else:
                        connections.append((p, nets[n]))
                copied[inst] = (f"{args.prefix}{key_net(inst).strip('_')}", master, connections)
                order.append(inst)
            for p, n in pins.items():
                if directions.get(p) == "OUTPUT":
                    nets[n] = ("new", f"{args.prefix}{key_net(n).strip('_')}")
            stack.pop()
        return nets[net]

    patched_leaves = 0
    for parts, position in leaves.items():
        if parts[0] == "cut" or (parts[0] == "register" and (parts[1] in removed or parts[1] in added)):
            patched_leaves |= 1 << position

    # Endpoints whose logic changed: the same cone is unchanged, and so is the same value over the same leaves.
    rewires = []
    changed = []
    same_value = 0
    for end, net in sorted(new.endpoints().items()):
        kind, key, pin = end
        if kind == "register" and (pin in CLOCK_PINS or key in added):
            continue
        if kind == "port" and any(fnmatch.fnmatchcase(key, p) for p in args.ignore_ports):
            continue
        if kind == "register":
            inst = layout_registers[key]
        elif kind == "macro":
            inst = key
        else:
            inst, pin = "port", key
        top_inst, top_pin, layout_net = chain_top(inst, pin)
        if layout_net is not None and new_hash[net] == layout_hash[layout_net]:
            continue
        # Equal values count only over the same leaves: a priority that decides only on rare patterns
        # would otherwise pass for unchanged.
        if layout_net is not None and new_value[net] == layout_value[layout_net]:
            new_leaves = new_support[net]
            layout_leaves = layout_support[layout_net]
            # Synthesis may keep or drop a leaf that the function never needed, so the leaves may differ,
            # but never by a register that the patch adds or removes, or by a cut.
            if (new_leaves ^ layout_leaves) & patched_leaves == 0:
                same_value += 1
                continue
        changed.append(end)
        rewires.append((top_inst, top_pin, net))

    reconnect = [(inst, pin, realize(net)) for inst, pin, net in rewires]

    # Every load of a cut register's output, through the buffers that carry it, takes the new net, but the
    # scan chain, which stays on the register.
    cut_loads = {}
    for net, key, inst, pin, layout_net in cuts:
        cut_loads[net] = 0
        source = realize(net)
        taken = source
        if pin == "QN":
            name = f"{args.prefix}{key_net(key).strip('_')}_cut"
            taken = ("new", f"{name}_n")
            copied[name] = (name, args.cut_inverter, [("A", source), ("Y", taken)])
            order.append(name)
        stack = [layout_net]
        while stack:
            current = stack.pop()
            for load_inst, load_pin in layout.loads.get(current, []):
                if load_inst == "port" or load_pin == "SI":
                    continue
                if layout.kind(load_inst) == "gate" and TRANSPARENT.match(layout.function(layout.instances[load_inst][0])):
                    stack.append(layout.instances[load_inst][1]["Y"])
                    continue
                reconnect.append((load_inst, load_pin, taken))
                cut_loads[net] += 1

    new_flops = []
    for key in added:
        inst = new_registers[key]
        master, pins = new.instances[inst]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in CLOCK_PINS:
                continue
            if new.cell(master)["pins"].get(pin) == "OUTPUT":
                connections.append((pin, ("new", f"{args.prefix}{key_net(key)}_{pin}")))
            else:
                connections.append((pin, realize(net)))
        # clock from a register of the same module on the same clock net in the new netlist
        clock = pins.get("CLK")
        module = key.rsplit(".", 1)[0] if "." in key else ""
        references = []
        for other, other_inst in new_registers.items():
            if other in added or new.instances[other_inst][1].get("CLK") != clock:
                continue
            if other.startswith(module + ".") and other in layout_registers:
                references.append(layout_registers[other])
        if not references:
            sys.exit(f"eco_netlist: no register of {module} shares the clock of {key}")
        new_flops.append((inst, master, connections, references))

    removed_names = [layout_registers[key] for key in removed]

    with open(args.tcl, "w") as out:
        out.write("# generated by flow/eco_netlist.py\n")
        out.write("set eco_cells {\n")
        for inst in order:
            name, master, connections = copied[inst]
            out.write(f"  {{{name} {master} {{{tcl_connections(connections)}}}}}\n")
        out.write("}\nset eco_registers {\n")
        for name, master, connections, references in new_flops:
            out.write(f"  {{{{{name}}} {master} {{{tcl_connections(connections)}}} {{{tcl_list(references)}}}}}\n")
        out.write("}\nset eco_reconnect {\n")
        for inst, pin, (net_kind, net) in reconnect:
            out.write(f"  {{{{{inst}}} {{{pin}}} {net_kind} {{{net}}}}}\n")
        out.write("}\nset eco_removed {\n")
        for name in removed_names:
            out.write(f"  {{{name}}}\n")
        out.write("}\n")

    summary = {
        "registers_added": [new_registers[k] for k in added],
        "registers_removed": [old_registers[k] for k in removed],
        "endpoints_changed": [list(e) for e in changed],
        "endpoints_same_value": same_value,
        "pins_rewired": len(reconnect),
        "gates_copied": len(order),
        "nets_reused": reused,
        "cuts": [{"net": net, "register": inst, "loads": cut_loads[net]} for net, _, inst, _, _ in cuts],
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"eco netlist: {len(changed)} endpoints changed, {len(added)} registers added, {len(removed)} removed, "
          f"{len(order)} gates copied, {len(reconnect)} pins rewired; {same_value} endpoints of equal value kept")


def key_net(key):
    return re.sub(r"[^\w]", "_", key)


def tcl_list(items):
    return " ".join("{" + i + "}" for i in items)


def tcl_connections(connections):
    return " ".join(f"{pin} {kind} {{{net}}}" for pin, (kind, net) in connections)


if __name__ == "__main__":
    main()
