#!/usr/bin/env python3
"""Scan chain trace of a level's netlist, with the data the shift testbench needs."""

import argparse
import fnmatch
import json
import re
import sys

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SYNCHRONISER = re.compile(r"\.stage[12](\[[0-9]+\])?(\$|$)")
PARTITION_IGNORED_IN_SHIFT = ("rx_flit_valid", "rx_flit_data*")


class ChainError(Exception):
    pass


# LEF pins

def read_lef(paths):
    cells = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"pins": {}, "supply": set(), "block": False}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    cells[macro]["block"] = True
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    cells[macro]["pins"][pin] = words[1].lower()
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    cells[macro]["supply"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    for cell in cells.values():
        for pin in cell["supply"]:
            cell["pins"].pop(pin, None)
    return cells


# Verilog netlist as written from a DEF

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def constant_bits(literal):
    width, value = literal.split("'")
    base, digits = value[0], value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return ["1'b" + bit for bit in bits]


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        self.parse(tokens(open(path).read()))

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def expression(self, words, at):
        """Bits of a connection, most significant first, and the index after it."""
        word = words[at]
        if word == "{":
            bits = []
            at += 1
            while words[at] != "}":
                part, at = self.expression(words, at)
                bits += part
                if words[at] == ",":
                    at += 1
            return bits, at + 1
        if "'" in word:
            return constant_bits(word), at + 1
        if words[at + 1:at + 2] == ["["]:
            if words[at + 3] == ":":
                msb, lsb = int(words[at + 2]), int(words[at + 4])
                step = -1 if msb >= lsb else 1
                return [f"{word}[{i}]" for i in range(msb, lsb + step, step)], at + 6
            return [f"{word}[{words[at + 2]}]"], at + 4
        return self.bits(word), at + 1

    def parse(self, words):
        at = 0
        while words[at] != "module":
            at += 1
        self.name = words[at + 1]
        while words[at] != ";":
            at += 1
        at += 1
        while at < len(words) and words[at] != "endmodule":
            word = words[at]
            if word in ("input", "output", "inout", "wire"):
                at += 1
                span = None
                if words[at] == "[":
                    span = (int(words[at + 1]), int(words[at + 3]))
                    at += 5
                while words[at] != ";":
                    if words[at] != ",":
                        if span:
                            self.ranges[words[at]] = span
                        if word != "wire":
                            for bit in self.bits(words[at]):
                                self.ports[bit] = word
                    at += 1
                at += 1
            elif word == "assign":
                left, at = self.expression(words, at + 1)
                right, at = self.expression(words, at + 1)
                for a, b in zip(left, right):
                    self.aliases[a] = b
                at += 1
            else:
                master, name = word, words[at + 1]
                at += 2
                pins = {}
                if words[at] == "(":
                    at += 1
                    while words[at] != ")":
                        if words[at] == ".":
                            pin = words[at + 1]
                            at += 3
                            if words[at] == ")":
                                bits = []
                            else:
                                bits, at = self.expression(words, at)
                            pins[pin] = bits
                            at += 1
                        else:
                            at += 1
                    at += 1
                at += 1
                self.instances[name] = {"master": master, "pins": pins}

    def net(self, bit):
        seen = set()
        while bit in self.aliases and bit not in seen:
            seen.add(bit)
            bit = self.aliases[bit]
        return bit


def kind_of(master, cells):
    if master not in cells:
        return None
    if cells[master]["block"]:
        return "block"
    base = CELL_SUFFIX.sub("", master)
    for prefix, kind in (("SDF", "scan"), ("DFF", "flop"), ("DLL", "latch"), ("DHL", "latch"), ("ICG", "gate"),
                         ("BUF", "buffer"), ("HB", "buffer"), ("INV", "inverter"), ("CKINV", "inverter"),
                         ("TIE", "tie"), ("TAPCELL", "physical"), ("FILLER", "physical"), ("DECAP", "physical")):
        if base.startswith(prefix):
            return kind
    return "logic"


# Connectivity

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = {}
        self.driver = {}
        self.kind = {}
        self.unknown = []
        for name, inst in netlist.instances.items():
            master = inst["master"]
            kind = kind_of(master, cells)
            if kind is None:
                self.unknown.append(f"{name} ({master})")
                continue
            self.kind[name] = kind
            for pin, bits in inst["pins"].items():
                names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - i}]" for i in range(len(bits))]
                for pin_bit, bit in zip(names, bits):
                    direction = cells[master]["pins"].get(pin_bit)
                    if direction is None:
                        raise ChainError(f"{name}: {master} has no pin {pin_bit}")
                    net = netlist.net(bit)
                    if direction == "output":
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))

    def pin_net(self, inst, pin):
        pins = self.netlist.instances[inst]["pins"]
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if pin in pins and len(pins[pin]) == 1:
            return self.netlist.net(pins[pin][0])
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            index = len(bits) - 1 - int(match.group(2))
            if 0 <= index < len(bits):
                return self.netlist.net(bits[index])
        return None

    def master(self, inst):
        return self.netlist.instances[inst]["master"]

    def output_pins(self, inst):
        pins = self.cells[self.master(inst)]["pins"]
        return [pin for pin, direction in pins.items() if direction == "output"]

    def chain_successors(self, net):
        """Chain elements reached from net through buffers and inverters."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.netlist.ports.get(net) == "output":
                match = re.fullmatch(r"scan_out\[(\d+)\]", net)
                if match:
                    found.append(("out", int(match.group(1)), None, inversions))
            for inst, pin in self.loads.get(net, []):
                kind = self.kind[inst]
                if kind == "scan" and pin == "SI":
                    found.append(("scan", inst, None, inversions))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", inst, None, inversions))
                elif kind == "block" and re.fullmatch(r"scan_in\[\d+\]", pin):
                    found.append(("block", inst, int(pin[8:-1]), inversions))
                elif kind in ("buffer", "inverter"):
                    out = self.pin_net(inst, self.output_pins(inst)[0])
                    if out is not None:
                        stack.append((out, inversions + (kind == "inverter")))
        return found

    def root(self, net):
        """Port behind a clock or enable net, through buffers, inverters and clock gates."""
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.netlist.ports:
                return net
            if net not in self.driver:
                return None
            inst, _pin = self.driver[net]
            kind = self.kind[inst]
            if kind in ("buffer", "inverter"):
                net = self.pin_net(inst, "A")
            elif kind == "gate":
                net = self.pin_net(inst, "CLK")
            else:
                return None
        return None

    def macro_fed(self, net, memo):
        """Whether the logic cone behind net reaches a macro output."""
        stack = [net]
        opened = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = self.driver.get(current)
            kind = self.kind[driver[0]] if driver else None
            if kind == "block":
                memo[current] = self.master(driver[0]) != "rbp_port"
            elif kind not in ("logic", "buffer", "inverter"):
                memo[current] = False
            else:
                inst = driver[0]
                inputs = [self.pin_net(inst, pin) for pin, direction in self.cells[self.master(inst)]["pins"].items()
                          if direction != "output"]
                pending = [n for n in inputs if n is not None and n not in memo]
                if pending and current not in opened:
                    opened.add(current)
                    stack += pending
                    continue
                memo[current] = any(memo.get(n, False) for n in inputs)
            stack.pop()
        return memo[net]


# Chains

def trace(design, chains, partition):
    netlist = design.netlist
    result = []
    owner = {}
    memo = {}
    for chain in range(chains):
        port = f"scan_in[{chain}]"
        if port not in netlist.ports:
            raise ChainError(f"no port {port}")
        net = netlist.net(port)
        positions = []
        macro = []
        inverted = 0
        previous_root = None
        while True:
            successors = design.chain_successors(net)
            if len(successors) != 1:
                where = positions[-1] if positions else port
                if not successors:
                    raise ChainError(f"chain {chain} is broken after {where}")
                names = ", ".join(str(s[1]) for s in successors)
                raise ChainError(f"chain {chain} forks after {where} into {names}")
            kind, element, index, inversions = successors[0]
            inverted ^= inversions & 1
            if kind == "out":
                if element != chain:
                    raise ChainError(f"chain {chain} ends on scan_out[{element}]")
                break
            key = element if kind != "block" else f"{element}/scan_in[{index}]"
            if key in owner:
                raise ChainError(f"chain {chain} meets {key} again (from chain {owner[key]})")
            owner[key] = chain
            if kind == "scan":
                root = design.root(design.pin_net(element, "CLK"))
                if root is None:
                    raise ChainError(f"{element}: clock reaches no port")
                if previous_root is not None and root != previous_root:
                    raise ChainError(f"chain {chain} passes from {previous_root} to {root} at {element} "
                                     "without a lockup latch")
                enable = design.pin_net(element, "SE")
                if design.root(enable) != "scan_en":
                    raise ChainError(f"{element}: SE is not driven from scan_en")
                positions.append(element)
                macro.append(design.macro_fed(design.pin_net(element, "D"), memo))
                inverted ^= 1
                previous_root = root
                net = design.pin_net(element, "QN")
            elif kind == "latch":
                root = design.root(design.pin_net(element, "CLK"))
                if root != previous_root:
                    raise ChainError(f"lockup latch {element} is clocked from {root}, not from the "
                                     f"upstream {previous_root}")
                previous_root = None
                net = design.pin_net(element, "Q")
            else:
                inner = partition["chains"][index]
                positions += [f"{element}.{name}" for name in inner["positions"]]
                macro += [bit == "1" for bit in inner["macro_fed"]]
                inverted ^= inner["inverted"]
                previous_root = None
                net = design.pin_net(element, f"scan_out[{index}]")
            if net is None:
                raise ChainError(f"chain {chain} is broken after {element}")
        if not positions:
            raise ChainError(f"chain {chain} holds no flop")
        result.append({"index": chain, "length": len(positions), "inverted": inverted,
                       "macro_fed": "".join("1" if m else "0" for m in macro), "positions": positions})

    # every flop on a chain but the synchroniser stages
    for inst, kind in design.kind.items():
        if kind in ("scan", "latch") and inst not in owner:
            raise ChainError(f"{inst} ({design.master(inst)}) is on no chain")
        if kind == "flop" and not SYNCHRONISER.search(inst):
            raise ChainError(f"{inst} ({design.master(inst)}) is not a scan flop")
    return result


def check_ignored_in_shift(design, patterns):
    """Inputs whose every load is the D pin of a scan flop, so a shift never samples them."""
    netlist = design.netlist
    ports = [p for p, d in netlist.ports.items() if d == "input" and any(fnmatch.fnmatch(p, x) for x in patterns)]
    if not ports:
        raise ChainError(f"no input matches {' '.join(patterns)}")
    stack = [netlist.net(p) for p in ports]
    seen = set()
    endpoints = 0
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if netlist.ports.get(net) == "output":
            raise ChainError(f"{net} is reached from an input ignored in shift")
        for inst, pin in design.loads.get(net, []):
            kind = design.kind[inst]
            if kind in ("logic", "buffer", "inverter"):
                for out in design.output_pins(inst):
                    out_net = design.pin_net(inst, out)
                    if out_net is not None:
                        stack.append(out_net)
            elif kind == "scan" and pin == "D":
                endpoints += 1
            elif kind == "block" and design.master(inst) == "rbp_port" and \
                    any(fnmatch.fnmatch(pin, x) for x in PARTITION_IGNORED_IN_SHIFT):
                endpoints += 1
            else:
                raise ChainError(f"{inst}/{pin} ({design.master(inst)}) is reached from an input ignored in shift")
    return len(ports), endpoints


# Testbench data

def write_include(path, chains, macro_mask):
    count = len(chains)
    longest = max(c["length"] for c in chains)
    with open(path, "w") as out:
        out.write(f"localparam int CHAIN_COUNT = {count};\n")
        out.write(f"localparam int LONGEST = {longest};\n")
        out.write("localparam int LENGTH [CHAIN_COUNT] = '{%s};\n" % ", ".join(str(c["length"]) for c in chains))
        out.write("localparam bit INVERTED [CHAIN_COUNT] = '{%s};\n" % ", ".join(str(c["inverted"]) for c in chains))
        # position 0 is next to scan_in
        out.write("localparam bit [LONGEST-1:0] MACRO_FED [CHAIN_COUNT] = '{\n")
        rows = []
        for c in chains:
            bits = c["macro_fed"][::-1].rjust(longest, "0") if macro_mask else "0" * longest
            rows.append(f"  {longest}'b{bits}")
        out.write(",\n".join(rows) + "\n};\n")


def write_wrappers(path, masters, cells):
    """Threshold-voltage variants mapped onto the kit's RVT models."""
    with open(path, "w") as out:
        for master in masters:
            match = CELL_SUFFIX.search(master)
            if not match or match.group(1) == "R":
                continue
            model = CELL_SUFFIX.sub("_ASAP7_75t_R", master)
            pins = cells[master]["pins"]
            ports = ", ".join(f"{'output' if d == 'output' else 'input'} {p}" for p, d in sorted(pins.items()))
            connections = ", ".join(f".{p}({p})" for p in sorted(pins))
            out.write(f"module {master} ({ports});\n  {model} rvt ({connections});\nendmodule\n\n")


def write_broken_link(path, copy, netlist, chain, position):
    """Copy of the netlist in which one flop takes its scan input from its predecessor's, skipping it."""
    moved, skipped = chain["positions"][position], chain["positions"][position - 1]
    text = open(path).read()
    scan_input = re.compile(r"\.SI\(\s*(\\\S+\s|[^)\s]+)\s*\)")

    def statement(name):
        master = netlist.instances[name]["master"]
        return re.compile(re.escape(master) + r"\s+" + re.escape(name) + r"\s+\(").search(text).start()

    skipped_input = scan_input.search(text, statement(skipped))
    moved_input = scan_input.search(text, statement(moved))
    text = text[:moved_input.start()] + skipped_input.group(0) + text[moved_input.end():]
    open(copy, "w").write(text)
    print(f"chain {chain['index']}: {moved} now takes the scan input of {skipped}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", type=int)
    parser.add_argument("--partition", help="trace of the partition, for a level that holds it")
    parser.add_argument("--json")
    parser.add_argument("--include")
    parser.add_argument("--wrappers")
    parser.add_argument("--ignored-in-shift", nargs="+", default=[], metavar="PATTERN",
                        help="inputs that must reach only the D pins of scan flops")
    parser.add_argument("--break-link", nargs=3, metavar=("CHAIN", "POSITION", "COPY"),
                        help="write a copy of the netlist with one chain link moved past a flop")
    parser.add_argument("--no-macro-mask", action="store_true",
                        help="allow no unknown bit in the unload, even behind a macro")
    parser.add_argument("--wrappers-only", action="store_true",
                        help="write the threshold-voltage wrappers of every netlist given, with no trace")
    args = parser.parse_args()

    cells = read_lef(args.lef)
    if args.wrappers_only:
        masters = set()
        for path in args.netlist:
            masters |= {inst["master"] for inst in Netlist(path).instances.values()}
        unknown = sorted(m for m in masters if m not in cells)
        if unknown:
            print(f"cells of no known kind: {' '.join(unknown)}")
            return 1
        write_wrappers(args.wrappers, sorted(masters), cells)
        return 0
    if len(args.netlist) != 1 or args.chains is None or args.json is None:
        parser.error("a trace takes one netlist, --chains and --json")
    args.netlist = args.netlist[0]
    netlist = Netlist(args.netlist)
    partition = json.load(open(args.partition)) if args.partition else None
    try:
        design = Design(netlist, cells)
        if design.unknown:
            raise ChainError(f"{len(design.unknown)} cells of no known kind, first {design.unknown[0]}")
        if any(kind == "block" and design.master(i) == "rbp_port" for i, kind in design.kind.items()) \
                and partition is None:
            raise ChainError("the partition's trace is needed")
        chains = trace(design, args.chains, partition)
        if args.ignored_in_shift:
            inputs, endpoints = check_ignored_in_shift(design, args.ignored_in_shift)
            print(f"{inputs} inputs ignored in shift reach {endpoints} scan flop D pins and nothing else")
    except ChainError as error:
        print(f"scan chains of {args.netlist}: FAIL: {error}")
        return 1

    masters = {inst["master"] for inst in netlist.instances.values()}
    if partition:
        masters |= set(partition["masters"])
    masters = sorted(masters)
    json.dump({"netlist": args.netlist, "masters": masters, "chains": chains}, open(args.json, "w"), indent=1)
    if args.include:
        write_include(args.include, chains, not args.no_macro_mask)
    if args.wrappers:
        write_wrappers(args.wrappers, masters, cells)
    if args.break_link:
        chain, position, copy = args.break_link
        write_broken_link(args.netlist, copy, netlist, chains[int(chain)], int(position))
    for c in chains:
        print(f"chain {c['index']:2d}: {c['length']:5d} flops, {'inverted' if c['inverted'] else 'true':8s}, "
              f"{c['macro_fed'].count('1')} behind a macro")
    print(f"scan chains of {args.netlist}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
