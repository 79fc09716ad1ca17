#!/usr/bin/env python3
"""Outline, macro slots and pin spans of one level, from its synthesized netlist."""

import argparse
import json
import math
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = [os.path.join(KIT, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
MACROS = ["fakeregfile_64x64", "fakeram7_64x256", "fakeram7_128x64", "fakeram_256x64", "fakeram7_256x32"]

# placement grid of the kit
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270

# partition targets
PARTITION_UTILISATION = 0.50
PARTITION_ASPECT = 1.5
PARTITION_MARGIN = 1.08

# top targets
TOP_MARGIN = 2.16
# Rows (0.27 um) and the M4 and M6 tracks (0.048 and 0.064 um) repeat together every 8.64 um. Partitions
# stacked at that pitch meet the top's tracks as the first one does; at a pitch of 97.74 um the third
# partition's edge fell 4 nm from an M6 track, which the router shorted to its obstruction.
PARTITION_GRID = 8.64
# The top's logic is mostly wide buses between partitions, banks and the east edge: at 0.5 and at
# 0.35 its global route overflowed in front of the partitions and along the data column's pin face.
# At 0.30 the top with the order rule's held lines came out at 99,618 um2, over the outline's goal of 99,500.
TOP_LOGIC_DENSITY = 0.31
MACRO_HALO = 2.16
# Strip between the west edge and the partitions for the top's own link port buffers. Its width keeps the
# partitions on the sites and on the M3, M5 and M7 tracks as before (1.728 um repeats all four), and leaves
# rows of 2.4 um beside the partitions' row halo.
WEST_STRIP = 3.456
PIN_ESCAPE = 10.8
EAST_STRIP_MIN = 5.4

SYNCHRONISER = re.compile(r"\.stage[12](\[\d+\])?\$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w.$\[\]]*)\s*\(")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_instances(netlist, sizes):
    instances = []
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match and match.group(1) in sizes:
                instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def measure(instances, sizes):
    """Standard-cell area after the scan swap, macro area and counts."""
    cell_area = 0.0
    scan_growth = 0.0
    macros = {}
    counts = {"cells": 0, "flops": 0, "synchroniser_flops": 0, "slvt": 0, "lvt": 0, "rvt": 0}
    for master, name in instances:
        width, height = sizes[master]
        if master in MACROS or not master.endswith(("_R", "_L", "_SL")):
            macros.setdefault(master, []).append(name)
            continue
        counts["cells"] += 1
        counts[{"R": "rvt", "L": "lvt", "SL": "slvt"}[master.rsplit("_", 1)[1]]] += 1
        cell_area += width * height
        scan = re.match(r"DFFHQNx([123])_ASAP7_75t_(R|L|SL)$", master)
        if scan:
            counts["flops"] += 1
            if SYNCHRONISER.search(name):
                counts["synchroniser_flops"] += 1
            else:
                twin = sizes[f"SDFHx{scan.group(1)}_ASAP7_75t_{scan.group(2)}"]
                scan_growth += twin[0] * twin[1] - width * height
    macro_area = sum(sizes[m][0] * sizes[m][1] * len(names) for m, names in macros.items())
    return {
        "cell_area_um2": round(cell_area, 2),
        "scan_growth_um2": round(scan_growth, 2),
        "macro_area_um2": round(macro_area, 2),
        "macros": {m: len(names) for m, names in sorted(macros.items())},
        **counts,
    }


def partition(figures, sizes):
    needed = figures["cell_area_um2"] + figures["scan_growth_um2"] + figures["macro_area_um2"]
    core_area = needed / PARTITION_UTILISATION

    # die height 1.5 times its width, with the margin around the core
    margin = PARTITION_MARGIN
    a = PARTITION_ASPECT
    b = -2 * margin * (1 + a)
    c = 4 * margin * margin - core_area
    die_width = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_width = snap_up(die_width - 2 * margin, SITE_WIDTH)
    core_height = snap_up(core_area / core_width, ROW_HEIGHT)
    die = (0.0, 0.0, round(core_width + 2 * margin, 4), round(core_height + 2 * margin, 4))
    core = (margin, margin, round(margin + core_width, 4), round(margin + core_height, 4))

    # two-clock buffers against the west core edge, pins turned east
    width, height = sizes["fakeregfile_64x64"]
    count = figures["macros"].get("fakeregfile_64x64", 0)
    gap = 2 * ROW_HEIGHT
    stack = count * height + (count - 1) * gap
    bottom = snap((core[1] + core[3] - stack) / 2, ROW_HEIGHT)
    slots = {"fakeregfile_64x64": [(core[0], round(bottom + i * (height + gap), 4), "MY") for i in range(count)]}
    spans = {
        "west": (bottom, round(bottom + stack, 4)),
        "east": (core[1], core[3]),
        "south": (core[0], core[2]),
        "north": (core[0], core[2]),
    }
    derivation = {
        "needed_um2": round(needed, 1),
        "core_um2": round(core_width * core_height, 1),
        "utilisation": round(needed / (core_width * core_height), 4),
    }
    return die, core, slots, spans, derivation


def top(figures, sizes, instances, partition_lef):
    part_width, part_height = read_sizes([partition_lef])["rbp_port"]
    parts = figures["macros"].get("rbp_port", 0)
    halo = MACRO_HALO

    # partitions stacked beside the port buffer strip, at most two halos apart, on the track grid
    pitch = snap(part_height + 2 * halo, PARTITION_GRID)
    channel = round(pitch - part_height, 4)
    core_height = snap_up(parts * part_height + (parts - 1) * channel, ROW_HEIGHT)

    data_width, data_height = sizes["fakeram7_64x256"]
    index_width, index_height = sizes["fakeram7_128x64"]
    context_width, context_height = sizes["fakeram_256x64"]
    head_width, head_height = sizes["fakeram7_256x32"]
    data_count = figures["macros"].get("fakeram7_64x256", 0)
    column_height = data_count * data_height + (data_count - 1) * halo
    if column_height > core_height:
        core_height = snap_up(column_height, ROW_HEIGHT)

    # logic of the top, shared out over the channels between macro columns
    egress_area = sum(sizes[m][0] * sizes[m][1] for m, n in instances
                      if n.startswith("u_egress.") and m not in MACROS and m != "rbp_port")
    logic_area = (figures["cell_area_um2"] + figures["scan_growth_um2"]) / TOP_LOGIC_DENSITY
    east_strip = max(EAST_STRIP_MIN, egress_area / TOP_LOGIC_DENSITY / core_height) + halo
    channels = max(3 * PIN_ESCAPE, (logic_area - east_strip * core_height) / core_height)
    west_channel = snap_up(0.45 * channels, SITE_WIDTH)
    middle_channel = snap_up(max(PIN_ESCAPE, 0.15 * channels), SITE_WIDTH)
    merge_channel = snap_up(0.4 * channels, SITE_WIDTH)
    allocator_width = 2 * context_width + head_width + 2 * halo
    core_width = snap_up(WEST_STRIP + part_width + west_channel + allocator_width + middle_channel + index_width
                         + merge_channel + data_width + east_strip, SITE_WIDTH)

    margin = TOP_MARGIN
    core = (margin, margin, round(margin + core_width, 4), round(margin + core_height, 4))
    die = (0.0, 0.0, round(core[2] + margin, 4), round(core[3] + margin, 4))

    slots = {}
    part_x = round(core[0] + WEST_STRIP, 4)
    slots["rbp_port"] = [(part_x, round(core[1] + i * pitch, 4), "R0") for i in range(parts)]
    slots["west_strip"] = [(core[0], part_x, "")]

    # staging data column near the east edge, bank 0 at the south, pins west
    data_x = snap(core[2] - east_strip - data_width, SITE_WIDTH)
    data_bottom = snap((core[1] + core[3] - column_height) / 2, ROW_HEIGHT)
    slots["fakeram7_64x256"] = [(data_x, snap(data_bottom + i * (data_height + halo), ROW_HEIGHT), "R0")
                                for i in range(data_count)]

    # allocator macros side by side between the partitions and the staging column, pins west
    allocator_x = part_x + part_width + west_channel
    middle = (core[1] + core[3]) / 2
    context_count = figures["macros"].get("fakeram_256x64", 0)
    slots["fakeram_256x64"] = [(snap(allocator_x + i * (context_width + halo), SITE_WIDTH),
                                snap(middle - context_height / 2, ROW_HEIGHT), "R0")
                               for i in range(context_count)]
    slots["fakeram7_256x32"] = [(snap(allocator_x + context_count * (context_width + halo), SITE_WIDTH),
                                 snap(middle - head_height / 2, ROW_HEIGHT), "R0")
                                for _ in range(figures["macros"].get("fakeram7_256x32", 0))]

    # index and fill beside the middle of its bank, pins west toward the scheduler and snoop logic
    index_count = figures["macros"].get("fakeram7_128x64", 0)
    index_x = snap(data_x - merge_channel - index_width, SITE_WIDTH)
    bank_height = column_height / max(1, index_count)
    slots["fakeram7_128x64"] = [(index_x, snap(data_bottom + (i + 0.5) * bank_height - index_height / 2,
                                              ROW_HEIGHT), "R0") for i in range(index_count)]

    slots["east_strip"] = [(round(data_x + data_width + halo, 4), core[2], "")]
    # South pins start east of the partition column, where their buffers can stand beside them.
    south_start = round(part_x + part_width + halo, 4)
    spans = {"west": (core[1], core[3]), "east": (core[1], core[3]),
             "south": (south_start, core[2]), "north": (south_start, core[2])}
    derivation = {
        "channel_um": channel,
        "west_strip_um": WEST_STRIP,
        "east_strip_um": round(east_strip, 2),
        "channels_um": [west_channel, middle_channel, merge_channel],
        "logic_area_um2": round(logic_area, 1),
        "utilisation": round((figures["cell_area_um2"] + figures["scan_growth_um2"] + figures["macro_area_um2"])
                             / (core_width * core_height), 4),
    }
    return die, core, slots, spans, derivation


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["rbp_port", "rbp_top"])
    parser.add_argument("netlist")
    parser.add_argument("out", nargs="?")
    parser.add_argument("--partition-lef")
    parser.add_argument("--count", action="store_true", help="print the cell counts only")
    args = parser.parse_args()

    lefs = CELL_LEFS + [os.path.join(KIT, "lef", m + ".lef") for m in MACROS]
    if args.partition_lef:
        lefs.append(args.partition_lef)
    sizes = read_sizes(lefs)
    if args.partition_lef is None and args.level == "rbp_top":
        sizes.setdefault("rbp_port", (0.0, 0.0))
    instances = read_instances(args.netlist, sizes)
    figures = measure(instances, sizes)
    if args.count:
        print(json.dumps({k: figures[k] for k in ("cells", "flops", "rvt", "lvt", "slvt", "cell_area_um2")}))
        return

    if args.level == "rbp_port":
        die, core, slots, spans, derivation = partition(figures, sizes)
    else:
        if not args.partition_lef:
            sys.exit("floorplan.py: the top needs --partition-lef")
        die, core, slots, spans, derivation = top(figures, sizes, instances, args.partition_lef)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "floorplan.mk"), "w") as mk:
        mk.write("export DIE_AREA = {} {} {} {}\n".format(*die))
        mk.write("export CORE_AREA = {} {} {} {}\n".format(*core))
    with open(os.path.join(args.out, "floorplan.tcl"), "w") as tcl:
        tcl.write("set floorplan_core {{{} {} {} {}}}\n".format(*core))
        tcl.write("set floorplan_slots [dict create]\n")
        for side in ("east", "west"):
            strip = slots.pop(f"{side}_strip", None)
            if strip:
                tcl.write("set floorplan_{}_strip {{{} {}}}\n".format(side, *strip[0][:2]))
        for master, places in sorted(slots.items()):
            entries = " ".join("{{{} {} {}}}".format(*p) for p in places)
            tcl.write(f"dict set floorplan_slots {master} {{{entries}}}\n")
        tcl.write("set floorplan_spans [dict create]\n")
        for edge, (low, high) in sorted(spans.items()):
            tcl.write(f"dict set floorplan_spans {edge} {{{low} {high}}}\n")
    with open(os.path.join(args.out, "area.json"), "w") as report:
        json.dump({"die": die, "core": core, **figures, **derivation}, report, indent=2)
        report.write("\n")
    print(f"{args.level}: die {die[2]} x {die[3]} um, {figures['cells']} cells, utilisation "
          f"{derivation['utilisation']:.3f}")


if __name__ == "__main__":
    main()
