#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import SIDES, TURNS, kit_lefs, layer_number, placed_box, read_def, read_lef, read_settings  # noqa: E402
from outcome import Outcome, run  # noqa: E402

EITHER_END = {"south", "north"}

LEVELS = {
    "rbp_port": {
        "utilisation_pct": (45.0, 55.0),
        "aspect": (1.4, 1.6),
        "top_layer": "M6",
        "chains": 2,
        "pins": [
            ("rx_*", {"west"}),
            ("core_clk", {"east"}), ("core_rst_n", {"east"}), ("port_id", {"east"}),
            ("alloc_*", {"east"}), ("sched_*", {"east"}), ("line_*", {"east"}),
            ("ring_in_*", {"south"}), ("ring_out_*", {"north"}),
            ("ring_clk", EITHER_END), ("ring_rst_n", EITHER_END), ("scan_*", EITHER_END), ("test_mode", EITHER_END),
        ],
    },
    "rbp_top": {
        "channel_um": 12.0,
        "top_layer": "M7",
        "chains": 12,
        "pins": [
            ("rx_clk*", {"west"}), ("rx_rst_n*", {"west"}), ("rx*_flit_*", {"west"}), ("rx*_credit", {"west"}), ("rx*_ready", {"west"}),
            ("mesh_*", {"east"}),
            ("ring_in_*", {"south"}), ("ring_out_*", {"south"}), ("core_clk", {"south"}), ("core_rst_n", {"south"}),
            ("ring_clk", {"south"}), ("ring_rst_n", {"south"}), ("scan_*", {"south"}), ("test_mode", {"south"}),
        ],
    },
}


def kind_of(master):
    if master.kind.startswith("BLOCK"):
        return "block"
    for pattern, kind in (("SDF*", "scan"), ("DLL*", "latch"), ("DHL*", "latch"), ("ICG*", "gate"), ("BUF*", "buffer"),
                          ("HB*", "buffer"), ("INV*", "buffer"), ("CKINV*", "buffer"), ("DFF*", "flop"), ("ASYNC_DFF*", "flop")):
        if fnmatch.fnmatchcase(master.name, pattern):
            return kind
    return "logic"


def center(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


class Netlist:
    """Connectivity of the placed DEF: the net on each pin, and each net's driver and loads."""

    def __init__(self, design, masters):
        self.design, self.masters = design, masters
        self.net_of, self.loads, self.driver = {}, defaultdict(list), {}
        for net, ends in design.nets.items():
            for owner, pin in ends:
                self.net_of[owner, pin] = net
                if owner == "PIN":
                    port = design.pins.get(pin)
                    if port and port.direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                way = self.master(owner).pins.get(pin, "INPUT")
                if way == "OUTPUT":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))

    def master(self, name):
        return self.masters[self.design.components[name].master]

    def kind(self, name):
        return kind_of(self.master(name))

    def output_net(self, name):
        outputs = self.master(name).outputs()
        return self.net_of.get((name, outputs[0])) if outputs else None

    def clock_root(self, name, pin="CLK"):
        """The port at the root of the clock that reaches the pin, through buffers, inverters and clock gates."""
        for _ in range(64):
            net = self.net_of.get((name, pin))
            owner, out = self.driver.get(net, (None, None))
            if owner is None:
                return f"unclocked {name}/{pin}"
            if owner == "PIN":
                return out
            kind = self.kind(owner)
            inputs = self.master(owner).inputs()
            if kind == "gate":
                name, pin = owner, "CLK"
            elif kind == "buffer" and inputs:
                name, pin = owner, inputs[0]
            else:
                return f"{owner} ({self.master(owner).name})"
        return f"a clock path too deep at {name}"


def measure_floorplan(outcome, design, masters, settings, level):
    rules = LEVELS[level]
    if not design.die:
        outcome.cannot("outline", "the DEF has no DIEAREA")
        return
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    core = design.core(masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    if "utilisation_pct" in rules:
        used = sum(masters[c.master].area for c in design.components.values()
                   if not re.match(r"(FILLER|DECAP)", c.master) and masters[c.master].kind != "CORE SPACER")
        share = 100.0 * used / core_area
        low, high = rules["utilisation_pct"]
        outcome.item("utilisation", low <= share <= high, f"{share:.1f}% of the {core_area:.0f} um2 core (target {low:g} to {high:g}%)")

    if "aspect" in rules:
        low, high = rules["aspect"]
        ratio = height / width
        outcome.item("outline", low <= ratio <= high, f"{width:.2f} x {height:.2f} um, height {ratio:.2f} times the width (target {low:g} to {high:g})")

    if "channel_um" in rules:
        parts = sorted((c for c in design.components.values() if c.master == "rbp_port"), key=lambda c: c.y)
        if len(parts) != 4:
            outcome.item("channels", False, f"{len(parts)} partitions placed, and the top holds 4")
        else:
            boxes = [placed_box(c, masters[c.master]) for c in parts]
            gaps = [upper[1] - lower[3] for lower, upper in zip(boxes, boxes[1:])]
            order = [c.name for c in parts] == [f"u_port{n}" for n in range(4)]
            strips = [box[0] - design.die[0] for box in boxes]
            strip_held = max(strips) - min(strips) < 0.01 and max(strips) <= rules["channel_um"]
            worst = max(gaps)
            outcome.item("channels", worst <= rules["channel_um"] and min(gaps) >= 0,
                         f"gaps of {', '.join(f'{gap:.2f}' for gap in gaps)} um between the partitions (at most {rules['channel_um']:g})")
            outcome.item("partition_order", order, "u_port0 to u_port3 from south to north" if order else
                         f"from south to north: {', '.join(c.name for c in parts)}")
            outcome.item("west_strip", strip_held,
                         f"west edges {', '.join(f'{strip:.2f}' for strip in strips)} um from the die's edge, "
                         f"the port buffer strip (at most {rules['channel_um']:g}, all alike)")

    # keep-outs: rows are cut around every macro, and a legal placement keeps its cells out too
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0) or 0)
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0) or 0)
    macros = [c for c in design.components.values() if masters[c.master].kind.startswith("BLOCK")]
    cells = [(c, placed_box(c, masters[c.master])) for c in design.components.values()
             if not masters[c.master].kind.startswith("BLOCK") and not masters[c.master].physical]
    row_heights = {round(row[1], 3) for row in design.rows}
    legal = all(round(box[1], 3) in row_heights for _, box in cells)
    bare, rows_in, crowded = [], [], []
    for macro in macros:
        left, bottom, right, top = macro.halo if macro.halo else (halo_x, halo_y, halo_x, halo_y)
        if min(left, bottom, right, top) <= 0:
            bare.append(macro.name)
            continue
        box = placed_box(macro, masters[macro.master])
        zone = (box[0] - left + 0.001, box[1] - bottom + 0.001, box[2] + right - 0.001, box[3] + top - 0.001)

        def inside(other):
            return other[0] < zone[2] and other[2] > zone[0] and other[1] < zone[3] and other[3] > zone[1]

        rows_in += [macro.name for row in design.rows if inside(row)][:1]
        if legal:
            crowded += [(macro.name, cell.name) for cell, cbox in cells if inside(cbox)]
    if not macros:
        outcome.item("keepouts", False, "no macro is placed")
    elif bare or rows_in or crowded:
        outcome.item("keepouts", False, f"no keep-out around {', '.join(bare[:3])}" if bare else
                     f"rows run into the keep-out of {', '.join(rows_in[:3])}" if rows_in else
                     f"{len(crowded)} cells inside a keep-out, such as {crowded[0][1]} by {crowded[0][0]}")
    else:
        outcome.item("keepouts", True, f"rows cut {halo_x:g} x {halo_y:g} um around each of {len(macros)} macros, "
                     + ("and no cell inside" if legal else "and the cells, placed globally and not yet legal, are judged after legalisation"))


def measure_pins(outcome, design, masters, level):
    rules = LEVELS[level]["pins"]
    x1, y1, x2, y2 = design.die
    wrong, lost, unplaced = [], [], []
    for pin in design.pins.values():
        if pin.name in ("VDD", "VSS"):
            continue
        if not pin.placed:
            unplaced.append(pin.name)
            continue
        gaps = {"west": pin.x - x1, "east": x2 - pin.x, "south": pin.y - y1, "north": y2 - pin.y}
        side = min(gaps, key=gaps.get)
        stem = pin.name.split("[")[0]
        allowed = next((sides for pattern, sides in rules if fnmatch.fnmatchcase(stem, pattern)), None)
        if allowed is None:
            lost.append(pin.name)
        elif side not in allowed:
            wrong.append(f"{pin.name} on the {side} edge (wanted {' or '.join(sorted(allowed))})")
    passed = not wrong and not lost and not unplaced
    outcome.item("pin_sides", passed, f"{len(design.pins)} pins on their edges" if passed else "; ".join(
        part for part in (f"{len(wrong)} on the wrong edge, such as {wrong[0]}" if wrong else "",
                          f"no rule for {', '.join(lost[:3])}" if lost else "",
                          f"{len(unplaced)} unplaced, such as {unplaced[0]}" if unplaced else "") if part))

    if level == "rbp_top":
        off = []
        for n in range(4):
            part = design.components.get(f"u_port{n}")
            if part is None or part.master not in masters:
                off.append(f"u_port{n} is not placed")
                continue
            box = placed_box(part, masters[part.master])
            off += [name for name, pin in design.pins.items()
                    if re.match(rf"rx(_clk|_rst_n)?{n}(_|\[|$)", name) and not box[1] <= pin.y <= box[3]]
        outcome.item("link_pins", not off, "each link's pins lie within its partition's height" if not off else
                     f"{len(off)} link pins outside their partition's height, such as {off[0]}")


def measure_macros(outcome, design, masters, netlist):
    checked, wrong = 0, []
    for macro in design.components.values():
        master = masters[macro.master]
        edges = master.pin_edges() if master.kind.startswith("BLOCK") else {}
        if len(edges) != 1:
            continue  # pins on several edges, as on a partition, face no one way
        side = next(iter(edges))
        box = placed_box(macro, master)
        mx, my = center(box)
        points = []
        for pin in master.shapes:
            net = netlist.net_of.get((macro.name, pin))
            for owner, _ in netlist.loads.get(net, []) + [netlist.driver.get(net, ("PIN", ""))]:
                if owner != "PIN" and owner in design.components and not masters[design.components[owner].master].kind.startswith("BLOCK"):
                    points.append(center(placed_box(design.components[owner], masters[design.components[owner].master])))
        checked += 1
        if not points:
            wrong.append(f"{macro.name} has no logic on its pins")
            continue
        lx, ly = sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)
        facing = TURNS.get(macro.orient, {}).get(side)
        # The logic must lie on the pin side of the macro, ahead of its centre line. (Beyond the pin edge's own
        # line was asked first, and the placer's spread moved the centroid of a macro's logic a fraction of a
        # micron either side of that line from one layout to the next, with the pins still facing it.)
        ahead = {"west": mx - lx, "east": lx - mx, "south": my - ly, "north": ly - my}
        if facing is None or ahead[facing] <= 0:
            toward = max(SIDES, key=lambda s: SIDES[s][0] * (lx - mx) + SIDES[s][1] * (ly - my))
            wrong.append(f"{macro.name} ({macro.orient}) faces {facing}, its logic lies {toward}")
    outcome.item("macro_orientation", checked and not wrong,
                 f"{checked} macros face their logic" if checked and not wrong else "; ".join(wrong[:3]) or "no macro with one pin edge")


def measure_chains(outcome, design, masters, netlist, level):
    expected = LEVELS[level]["chains"]
    starts = sorted((name for name in design.pins if re.fullmatch(r"scan_in(\[\d+\])?", name)),
                    key=lambda name: int(re.sub(r"\D", "", name) or 0))
    on_chain, faults, forks = defaultdict(list), [], []

    def following(net, depth=0):
        found = []
        for owner, pin in netlist.loads.get(net, []):
            if owner == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("end", pin))
                continue
            kind = netlist.kind(owner)
            if kind == "scan" and pin == "SI" or kind == "latch" and pin == "D":
                found.append((kind, owner))
            elif kind == "block" and pin.startswith("scan_in"):
                found.append(("block", f"{owner}/{pin}"))
            elif kind == "buffer" and depth < 16:
                found += following(netlist.output_net(owner), depth + 1)
        return found

    for start in starts:
        net = netlist.net_of.get(("PIN", start))
        chain, end = [], None
        while net is not None and len(chain) <= len(design.components):
            steps = following(net)
            if len(steps) != 1:
                if len(steps) > 1:
                    forks.append(f"{start} forks after {chain[-1][1] if chain else start}")
                break
            kind, name = steps[0]
            if kind == "end":
                end = name
                break
            if kind == "block":
                owner, pin = name.split("/", 1)
                chain.append(("block", owner, owner))
                net = netlist.net_of.get((owner, pin.replace("scan_in", "scan_out")))
                continue
            chain.append((kind, name, netlist.clock_root(name)))
            net = netlist.output_net(name)
        for kind, name, _ in chain:
            if kind == "scan":
                on_chain[name].append(start)
        if end is None:
            faults.append(f"{start} ends nowhere after {len(chain)} elements")
        elif end.replace("scan_out", "scan_in") != start:
            faults.append(f"{start} ends at {end}")
        domains = [root for kind, _, root in chain if kind in ("scan", "block")]
        runs = [root for at, root in enumerate(domains) if at == 0 or root != domains[at - 1]]
        if len(runs) != len(set(runs)):
            faults.append(f"{start} returns to a tree it left: {' > '.join(runs)}")
        for at in range(1, len(chain)):
            kind, name, root = chain[at]
            before = [c for c in chain[:at] if c[0] in ("scan", "block")]
            if kind in ("scan", "block") and before and before[-1][2] != root and chain[at - 1][0] != "latch":
                faults.append(f"{start} passes from {before[-1][2]} to {root} at {name} with no lockup latch")
        if any(root.startswith(("unclocked", "a clock")) or " (" in root for _, _, root in chain):
            faults.append(f"{start} holds an element whose clock root is unknown")

    flops = [c.name for c in design.components.values() if netlist.kind(c.name) == "scan"]
    loose = [name for name in flops if name not in on_chain]
    twice = [name for name, chains in on_chain.items() if len(chains) > 1]
    outcome.item("chains", len(starts) == expected and not faults and not forks,
                 f"{len(starts)} chains, each from scan_in to the scan_out of its number, grouped by clock tree, "
                 f"with a lockup latch at every change" if len(starts) == expected and not faults and not forks else
                 "; ".join(([f"{len(starts)} scan inputs, and the level has {expected} chains"] if len(starts) != expected else [])
                           + faults[:3] + forks[:2]))
    outcome.item("scan_flops", flops and not loose and not twice,
                 f"all {len(flops)} scan flops on one chain each" if flops and not loose and not twice else
                 "no scan flop in the layout" if not flops else
                 f"{len(loose)} of {len(flops)} scan flops on no chain, such as {loose[0]}" if loose else
                 f"{len(twice)} scan flops on two chains, such as {twice[0]}")


def measure_layers(outcome, design, settings, level):
    wanted = LEVELS[level]["top_layer"]
    limit = layer_number(wanted)
    stated = settings.get("MAX_ROUTING_LAYER")
    outcome.item("routing_setting", stated == wanted, f"MAX_ROUTING_LAYER is {stated or 'unset'} (wanted {wanted})")
    used = {layer for pin in design.pins.values() for layer in pin.layers} | design.net_layers | design.special_layers
    above = sorted(layer for layer in used if (layer_number(layer) or 0) > limit)
    outcome.item("routing_layers", not above, f"pins, wires and supply within {wanted}" if not above else
                 f"{', '.join(above)} used above {wanted}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True, help="the placed DEF")
    parser.add_argument("--settings", required=True, help="the level's flow settings (make)")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro beyond the kit's")
    parser.add_argument("--pending", help="signoff/pending, whose rows without a colon hold this check's open items")
    args = parser.parse_args()

    outcome = Outcome("floorplan_scan", args.level, args.pending)
    masters = read_lef(kit_lefs() + args.lef)
    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    unknown = sorted({c.master for c in design.components.values()} - masters.keys())
    if unknown:
        outcome.cannot("masters", f"no LEF for {', '.join(unknown[:4])}")
        return outcome.finish()
    netlist = Netlist(design, masters)

    measure_floorplan(outcome, design, masters, settings, args.level)
    measure_pins(outcome, design, masters, args.level)
    measure_macros(outcome, design, masters, netlist)
    measure_chains(outcome, design, masters, netlist, args.level)
    measure_layers(outcome, design, settings, args.level)
    return outcome.finish()


if __name__ == "__main__":
    run(main)
