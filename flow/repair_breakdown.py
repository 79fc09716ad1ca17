#!/usr/bin/env python3
"""Cells and area by origin, the top's setup and slew repair by net, and the routed wire RC against the stock model."""

import argparse
import json
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_data as data  # noqa: E402

STOCK_R = 3.23151e-2 * 1e3  # ohm per um, set_wire_rc -signal of the platform
STOCK_C = 1.73323e-1  # fF per um
BINS = [(0, 25), (25, 50), (50, 100), (100, 200), (200, float("inf"))]
UPPER = ("M5", "M6", "M7")
REPAIR = "setup and slew repair"
LONG_UM = 100.0


def bin_of(length):
    for low, high in BINS:
        if low <= length < high:
            return bin_name(low, high)
    return bin_name(*BINS[-1])


def bin_name(low, high):
    if low == 0:
        return f"<{high:g}"
    if high == float("inf"):
        return f">{low:g}"
    return f"{low:g}-{high:g}"


BIN_NAMES = [bin_name(low, high) for low, high in BINS]


class Level:
    def __init__(self, name, def_file, synth, eco_synth, lefs, macros, cache):
        self.name = name
        self.masters = data.read_lef(lefs)
        self.layout = data.read_def(def_file, cache)
        self.macros = set(macros)
        before = data.synthesized(synth)
        # Cells that only the ECO's synthesis names are the ECO's logic.
        eco = data.synthesized(eco_synth) - before if eco_synth else set()
        self.origin = data.origins(self.layout, before, self.macros, eco)
        missing = sorted({master for master, _, _ in self.layout.cells.values()} - self.masters.keys())
        if missing:
            raise data.ReadError(f"{name}: no LEF for {', '.join(missing[:5])}")

    def area(self, instance):
        width, height = self.masters[self.layout.cells[instance][0]][:2]
        return width * height

    def direction(self, instance, pin):
        if instance == "PIN":
            port = self.layout.ports.get(pin)
            # A top input drives its net.
            return "OUTPUT" if port and port[0] == "INPUT" else "INPUT"
        master = self.layout.cells[instance][0]
        return self.masters[master][2].get(pin, "INPUT")


def by_origin(level):
    rows = defaultdict(lambda: [0, 0.0])
    for name, origin in level.origin.items():
        if origin == "physical":
            continue
        if origin == "macro":
            origin = "partitions" if level.layout.cells[name][0] == "rbp_port" else "SRAM macros"
        rows[origin][0] += 1
        rows[origin][1] += level.area(name)
    return {origin: {"cells": count, "area_um2": round(area, 3)} for origin, (count, area) in rows.items()}


class Netlist:
    """Drivers and loads of every net, and the net at every pin."""

    def __init__(self, level):
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_at = {}
        for net, pins in level.layout.nets.items():
            for instance, pin in pins:
                self.net_at[(instance, pin)] = net
                if level.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))


def transparent(level, instance):
    """Buffers and inverters put in by setup, slew or hold repair, which a repaired net is traced through."""
    if instance == "PIN" or level.origin.get(instance) not in (REPAIR, "hold repair"):
        return False
    master = level.layout.cells[instance][0]
    return bool(data.BUFFERS.match(master) or data.INVERTERS.match(master))


def io_pins(level, instance):
    master = level.layout.cells[instance][0]
    pins = level.masters[master][2]
    inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
    outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
    return inputs, outputs


def repaired_nets(level, netlist):
    """One record per original driver whose load side now has repair buffers."""
    roots = {}
    for name, origin in level.origin.items():
        if origin != REPAIR or not transparent(level, name):
            continue
        instance = name
        for _ in range(200):
            inputs, _ = io_pins(level, instance)
            net = netlist.net_at.get((instance, inputs[0]))
            driver = netlist.driver.get(net)
            if driver is None:
                break
            if not transparent(level, driver[0]):
                roots[driver] = net
                break
            instance = driver[0]
    trees = []
    for root, net in roots.items():
        tree = {"driver": root, "net": net, "nets": [], "repair": [], "hold": [], "loads": [], "inverters": 0, "ports_driven": False}
        stack = [net]
        while stack:
            current = stack.pop()
            tree["nets"].append(current)
            for instance, pin in netlist.loads[current]:
                if transparent(level, instance):
                    tree["repair" if level.origin[instance] == REPAIR else "hold"].append(instance)
                    if data.INVERTERS.match(level.layout.cells[instance][0]):
                        tree["inverters"] += 1
                    _, outputs = io_pins(level, instance)
                    following = netlist.net_at.get((instance, outputs[0]))
                    if following:
                        stack.append(following)
                else:
                    tree["loads"].append((instance, pin))
                    tree["ports_driven"] |= instance == "PIN" and current != net
        trees.append(tree)
    return trees


def describe(level, tree, spef):
    driver = tree["driver"]
    start = data.pin_place(level.layout, level.masters, *driver)
    ends = [data.pin_place(level.layout, level.masters, *load) for load in tree["loads"]]
    reach = max((abs(end[0] - start[0]) + abs(end[1] - start[1]) for end in ends if end and start), default=0.0)
    layers = Counter()
    for net in tree["nets"]:
        layers.update(level.layout.wire.get(net, {}))
    if driver[0] == "PIN":
        kind = "input port"
    else:
        master = level.layout.cells[driver[0]][0]
        kind = "partition pin" if master == "rbp_port" else "SRAM pin" if master in level.macros else data.cell_type(master)
    return {
        "driver": "/".join(driver),
        "driver_type": kind,
        "driver_origin": level.origin.get(driver[0], "port"),
        "driver_region": data.region_of(driver[0], level.layout, level.macros),
        "load_regions": sorted({data.region_of(instance, level.layout, level.macros) for instance, _ in tree["loads"]}),
        "loads": ["/".join(load) for load in tree["loads"]],
        "nets": tree["nets"],
        "repair_cells": tree["repair"],
        "hold_cells": tree["hold"],
        "inverters": tree["inverters"],
        "drives_port": tree["ports_driven"],
        "manhattan_um": round(reach, 3),
        "routed_um": round(sum(layers.values()), 3),
        "layers_um": {layer: round(length, 3) for layer, length in sorted(layers.items())},
        "parasitics": all(net in spef for net in tree["nets"]),
    }


def repair_tables(records, level):
    tables = {}
    cells = sum(len(record["repair_cells"]) for record in records)
    tables["repair_cells_on_trees"] = cells
    tables["repair_cells_total"] = sum(1 for origin in level.origin.values() if origin == REPAIR)
    tables["repair_cells_not_buffers"] = dict(Counter(data.cell_type(level.layout.cells[name][0])
                                                      for name, origin in level.origin.items()
                                                      if origin == REPAIR and not transparent(level, name)))
    tables["repair_cells_by_step"] = dict(Counter(re.match(r"[a-z_]*?(?=_?\d)", name)[0]
                                                  for name, origin in level.origin.items() if origin == REPAIR).most_common())
    tables["repaired_nets"] = len(records)
    drivers = defaultdict(lambda: {"nets": 0, "repair_cells": 0, "one_to_three_loads": 0})
    for record in records:
        row = drivers[record["driver_type"]]
        row["nets"] += 1
        row["repair_cells"] += len(record["repair_cells"])
        row["one_to_three_loads"] += 1 <= len(record["loads"]) <= 3
    tables["drivers"] = dict(sorted(drivers.items(), key=lambda item: -item[1]["repair_cells"]))
    lengths = {name: {"nets_manhattan": 0, "nets_routed": 0, "repair_cells_manhattan": 0} for name in BIN_NAMES}
    for record in records:
        lengths[bin_of(record["manhattan_um"])]["nets_manhattan"] += 1
        lengths[bin_of(record["manhattan_um"])]["repair_cells_manhattan"] += len(record["repair_cells"])
        lengths[bin_of(record["routed_um"])]["nets_routed"] += 1
    tables["lengths"] = lengths
    routes = Counter()
    for record in records:
        if record["manhattan_um"] > LONG_UM:
            routes[f"{record['driver_region']} -> {', '.join(record['load_regions'])}"] += 1
    tables["long_routes"] = dict(routes.most_common())
    return tables


def layer_shares(level, nets):
    totals = Counter()
    for net in nets:
        totals.update(level.layout.wire.get(net, {}))
    whole = sum(totals.values()) or 1.0
    return {layer: round(100 * totals.get(layer, 0.0) / whole, 1) for layer in data.LAYERS[:7]} | {"total_um": round(whole)}


def wire_model(level, spef):
    """Routed R and C per um of signal nets, by length bin and for nets mostly on M5 to M7."""
    groups = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    for net, layers in level.layout.wire.items():
        length = sum(layers.values())
        if net in level.layout.special or length <= 0 or net not in spef:
            continue
        capacitance, resistance = spef[net]
        keys = ["all signal nets", bin_of(length)]
        if sum(layers.get(layer, 0.0) for layer in UPPER) > 0.5 * length:
            keys.append("mostly M5-M7")
        for key in keys:
            group = groups[key]
            group[0] += length
            group[1] += resistance
            group[2] += capacitance
            group[3] += 1
    table = {}
    for key in ["all signal nets"] + BIN_NAMES + ["mostly M5-M7"]:
        length, resistance, capacitance, count = groups.get(key, [0.0, 0.0, 0.0, 0])
        if not count:
            continue
        r_um, c_um = resistance / length, capacitance / length
        table[key] = {"nets": count, "routed_um": round(length), "r_ohm_per_um": round(r_um, 3), "c_ff_per_um": round(c_um, 4),
                      "stock_r_error_pct": round(100 * (STOCK_R - r_um) / r_um, 1),
                      "stock_c_error_pct": round(100 * (STOCK_C - c_um) / c_um, 1)}
    return table


def layer_fit(level, spef):
    """Least-squares R and C per um of each layer over the routed signal nets (vias fall into the layers' figures)."""
    import numpy
    rows, resistances, capacitances = [], [], []
    for net, layers in level.layout.wire.items():
        length = sum(layers.values())
        if net in level.layout.special or length < 5 or net not in spef:
            continue
        rows.append([layers.get(layer, 0.0) for layer in data.LAYERS[1:7]])
        capacitances.append(spef[net][0])
        resistances.append(spef[net][1])
    matrix = numpy.array(rows)
    # Each net is weighted by 1/length so that short nets count as much as long ones.
    weight = 1.0 / matrix.sum(axis=1, keepdims=True)
    fit_r = numpy.linalg.lstsq(matrix * weight, numpy.array(resistances) * weight[:, 0], rcond=None)[0]
    fit_c = numpy.linalg.lstsq(matrix * weight, numpy.array(capacitances) * weight[:, 0], rcond=None)[0]
    return {layer: {"r_ohm_per_um": round(float(r), 3), "c_ff_per_um": round(float(c), 4)}
            for layer, r, c in zip(data.LAYERS[1:7], fit_r, fit_c)}


def sample(records, count, seed):
    """Half long nets, half driven by SDFHx1, of buffers alone, without inverters or ports behind them."""
    usable = [record for record in records if not record["inverters"] and not record["hold_cells"] and not record["drives_port"]
              and record["parasitics"] and record["driver_origin"] != "port" and record["driver_type"] not in ("input port",)]
    long_nets = sorted((record for record in usable if record["manhattan_um"] > LONG_UM), key=lambda record: record["driver"])
    scan_nets = sorted((record for record in usable if record["driver_type"] == "SDFHx1" and record["manhattan_um"] <= LONG_UM),
                       key=lambda record: record["driver"])
    chooser = random.Random(seed)
    picked = chooser.sample(long_nets, min(count // 2, len(long_nets)))
    picked += chooser.sample(scan_nets, min(count - len(picked), len(scan_nets)))
    return picked, len(usable)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=4, metavar=("NAME", "DEF", "SYNTH", "MACROS"), required=True,
                        help="level name, final DEF, synthesized netlists (comma-separated, the ECO's after a +) and macro masters")
    parser.add_argument("--top", required=True, help="the level whose repair is broken down")
    parser.add_argument("--spef", required=True, help="the top's routed SPEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sample", type=int, default=40)
    parser.add_argument("--seed", type=int, default=12)
    parser.add_argument("--cache")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    result = {"levels": {}}
    levels = {}
    for name, def_file, synth, macros in args.level:
        base, _, eco = synth.partition("+")
        levels[name] = Level(name, def_file, base.split(","), eco.split(",") if eco else [], args.lef, macros.split(","), args.cache)
        result["levels"][name] = by_origin(levels[name])

    level = levels[args.top]
    spef = data.read_spef(args.spef, args.cache)
    netlist = Netlist(level)
    records = [describe(level, tree, spef) for tree in repaired_nets(level, netlist)]
    tables = repair_tables(records, level)
    repaired = [net for record in records for net in record["nets"]]
    signal = [net for net in level.layout.wire if net not in level.layout.special]
    tables["layers_repaired"] = layer_shares(level, repaired)
    tables["layers_all_signal"] = layer_shares(level, signal)
    result["repair"] = tables
    result["wire_model"] = wire_model(level, spef)
    result["layer_fit"] = layer_fit(level, spef)
    picked, usable = sample(records, args.sample, args.seed)
    result["sample"] = {"seed": args.seed, "eligible": usable, "picked": len(picked)}

    (out / "repair_nets.json").write_text(json.dumps(records, indent=0))
    (out / "sample_nets.json").write_text(json.dumps(picked, indent=1))
    (out / "breakdown.json").write_text(json.dumps(result, indent=1))
    print(json.dumps(result, indent=1))


if __name__ == "__main__":
    try:
        main()
    except data.ReadError as error:
        sys.exit(f"repair_breakdown: {error}")
