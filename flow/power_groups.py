#!/usr/bin/env python3
"""Splits the sign-off power check of each level by group of cells, by kind of power and by threshold voltage."""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_data as data  # noqa: E402

GROUPS = ["clock network", "registers", "combinational logic", "ECO logic", "setup and slew repair", "hold repair",
          "port buffers", "scan and partition buffers", "ties", "SRAM macros", "partitions"]
KINDS = ["internal", "switching", "leakage"]


def group_of(name, master, origin, signoff_group):
    if origin == "macro":
        return "partitions" if master == "rbp_port" else "SRAM macros"
    if origin == "clock tree" or master.startswith("ICG") or signoff_group == "clock":
        return "clock network"
    if signoff_group == "sequential":
        return "registers"
    if origin in ("synthesis", "physical"):
        return "combinational logic"
    if origin in ("scan chain buffers and lockup latches", "partition output repeaters"):
        return "scan and partition buffers"
    return origin


def level_power(run, def_file, synth, eco_synth, macros, limits, partitions):
    """mW by group and kind for one sign-off run, with the stated macro and partition power added as the check adds it."""
    report = json.loads((run / "report.json").read_text())
    figures = report["figures"]
    power_items = report["checks"]["power"]["items"]
    total_text = next((item["text"] for item in power_items if item["name"] == "total"), "")
    layout = data.read_def(def_file)
    before = data.synthesized(synth)
    eco = data.synthesized(eco_synth) - before if eco_synth else set()
    origins = data.origins(layout, before, set(macros), eco)
    signoff_groups = {name: group for group, name in re.findall(r"^GROUP (\w+) (\S+)$", (run / "power" / "clocks.log").read_text(), re.M)}
    stated = tomllib.loads(Path(limits).read_text()).get("power", {}).get("macro_mw", {})

    table = defaultdict(lambda: defaultdict(float))
    vt = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    lines = (run / "power" / "instances.tsv").read_text().splitlines()
    if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise data.ReadError(f"{run}/power/instances.tsv has no header of the expected columns")
    for line in lines[1:]:
        name, master, internal, switching, leakage, total = line.split("\t")
        if name not in origins:
            raise data.ReadError(f"{name} of instances.tsv is not in {def_file}")
        group = group_of(name, master, origins[name], signoff_groups.get(name))
        values = [float(internal) * 1e3, float(switching) * 1e3, float(leakage) * 1e3]
        for kind, value in zip(KINDS, values):
            table[group][kind] += value
            if group not in ("SRAM macros", "partitions"):
                vt[data.vt_of(master)][kind] += value
        if abs(sum(values) - float(total) * 1e3) > 1e-6:
            raise data.ReadError(f"{name}: the kinds of power do not add up to its total")
        if origins[name] != "physical":
            counts[group] += 1
        if master in stated:
            table[group]["stated"] += stated[master]
        if master == "rbp_port":
            table[group]["stated"] += partitions

    rows = {group: {kind: round(table[group][kind], 4) for kind in KINDS + ["stated"]} | {"cells": counts[group]}
            for group in GROUPS if group in table}
    for row in rows.values():
        row["total"] = round(sum(row[kind] for kind in KINDS + ["stated"]), 4)
    summed = sum(row["total"] for row in rows.values())
    signoff_split = {name: round(figures[f"{name}_power_mw"], 4) for name in ("clock", "sequential", "combinational", "macro")}
    return {"check": total_text, "power_mw": round(figures["power_mw"], 4), "sum_of_groups_mw": round(summed, 4),
            "matches": abs(summed - figures["power_mw"]) < 1e-3 * figures["power_mw"],
            "groups": rows, "by_vt": {name: {kind: round(value, 4) for kind, value in kinds.items()} for name, kinds in sorted(vt.items())},
            "signoff_split": signoff_split}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=6, required=True,
                        metavar=("RUN", "DEF", "SYNTH", "MACROS", "LIMITS", "PARTITION_RUN"),
                        help="sign-off run folder, final DEF, synthesized netlists (the ECO's after a +), macro masters, "
                             "limits file with power.macro_mw, and the partition's run folder or -")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    result = {}
    for run, def_file, synth, macros, limits, partition_run in args.level:
        base, _, eco = synth.partition("+")
        partition = 0.0
        if partition_run != "-":
            partition = json.loads((Path(partition_run) / "report.json").read_text())["figures"]["power_mw"]
        result[Path(run).name] = level_power(Path(run), def_file, base.split(","), eco.split(",") if eco else [],
                                             macros.split(","), limits, partition)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(result, indent=1))
    print(json.dumps(result, indent=1))
    failed = [name for name, level in result.items() if not level["matches"]]
    if failed:
        sys.exit(f"power_groups: the groups of {', '.join(failed)} do not add up to the check's power_mw")


if __name__ == "__main__":
    try:
        main()
    except data.ReadError as error:
        sys.exit(f"power_groups: {error}")
