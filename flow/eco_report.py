#!/usr/bin/env python3
"""Record of a functional ECO: cells and nets against the released layout, and slack before and after."""

import argparse
import os
import hashlib
import json
import re

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_def(path):
    """Components (master, location, orientation) and a sum of each net's wiring."""
    components = {}
    wiring = {}
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            head = line.strip()
            if head.startswith("COMPONENTS "):
                section = "components"
                continue
            if head.startswith("NETS "):
                section = "nets"
                continue
            if head.startswith("END COMPONENTS") or head.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(head)
            if not head.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if section == "components":
                name, master = words[1], words[2]
                placed = re.search(r"\+ (PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text)
                components[name] = (master, placed.groups()[1:] if placed else None)
            else:
                route = text.find("+ ROUTED")
                wiring[words[1]] = hashlib.blake2b(text[route:].encode(), digest_size=8).hexdigest() if route >= 0 else ""
    return components, wiring


def base_function(master):
    match = re.match(r"^([A-Z0-9]+?)(?:x\d+f?|xp\d+)?_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else master


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--lists", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--repair-log", required=True)
    parser.add_argument("--route-log", required=True)
    parser.add_argument("--equivalence", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    before, before_wiring = read_def(args.before)
    after, after_wiring = read_def(args.after)
    logic_before = {n: v for n, v in before.items() if not FILL.match(v[0])}
    logic_after = {n: v for n, v in after.items() if not FILL.match(v[0])}
    added = sorted(set(logic_after) - set(logic_before))
    removed = sorted(set(logic_before) - set(logic_after))
    common = set(logic_before) & set(logic_after)
    resized = sorted(n for n in common if logic_before[n][0] != logic_after[n][0])
    moved = sorted(n for n in common if logic_before[n][1] != logic_after[n][1])
    fill_before = len(before) - len(logic_before)
    fill_after = len(after) - len(logic_after)
    rerouted = sorted(n for n in set(before_wiring) & set(after_wiring) if before_wiring[n] != after_wiring[n])
    new_nets = sorted(set(after_wiring) - set(before_wiring))
    gone_nets = sorted(set(before_wiring) - set(after_wiring))

    patch = json.load(open(args.patch))
    lists = open(args.lists).read()
    scan = re.search(r"set eco_scan \{(.*)\}", lists)
    scan_lines = re.findall(r"\{([^{}]*)\}", scan.group(1)) if scan else []

    slack = {}
    for line in open(args.timing):
        label, mode, corner, check, value = line.split()
        slack[(mode, corner, check, label)] = float(value)

    route_lines = [line.strip() for line in open(args.route_log) if "Number of violations" in line]
    repair_lines = [line.strip() for line in open(args.repair_log)
                    if re.search(r"RCX-091[012]|eco repair|RSZ-0051|RSZ-0040|RSZ-0032", line)]

    def kinds(names, table):
        counts = {}
        for name in names:
            function = base_function(table[name][0])
            counts[function] = counts.get(function, 0) + 1
        return ", ".join(f"{k} {v}" for k, v in sorted(counts.items(), key=lambda item: -item[1])[:12])

    out = []
    out.append("Functional ECO on the released top: cells and nets against the released 6_final, slack before and after")
    out.append("")
    out.append("Netlist patch")
    out.append(f"  endpoints changed       {len(patch['endpoints_changed'])}")
    out.append(f"  endpoints of equal value on random patterns, kept  {patch['endpoints_same_value']}")
    out.append(f"  registers added         {len(patch['registers_added'])}")
    out.append(f"  registers removed       {len(patch['registers_removed'])}")
    out.append(f"  gates copied            {patch['gates_copied']}")
    out.append(f"  pins rewired            {patch['pins_rewired']}")
    out.append(f"  nets reused by cone     {patch['nets_reused']['cone']}")
    out.append(f"  nets reused by value    {patch['nets_reused']['value']}")
    for name in patch["registers_added"]:
        out.append(f"  + {name}")
    for name in patch["registers_removed"]:
        out.append(f"  - {name}")
    out.append("")
    out.append("Scan")
    for line in scan_lines:
        out.append(f"  {line}")
    out.append("")
    out.append("Layout against the release (logic cells, fill and taps apart)")
    out.append(f"  cells added             {len(added)}  ({kinds(added, logic_after)})")
    out.append(f"  cells removed           {len(removed)}  ({kinds(removed, logic_before)})")
    out.append(f"  cells resized           {len(resized)}")
    out.append(f"  cells moved             {len(moved)}")
    out.append(f"  fill cells              {fill_before} before, {fill_after} after")
    out.append(f"  nets rerouted           {len(rerouted)}")
    out.append(f"  nets added              {len(new_nets)}")
    out.append(f"  nets removed            {len(gone_nets)}")
    out.append(f"  released cells moved    {len([n for n in moved if not n.startswith('eco')])}")
    out.append("")
    out.append("Worst slack (ps), layout STA with each corner's parasitics read")
    out.append(f"  {'mode':6} {'corner':6} {'check':6} {'before':>8} {'after':>8}")
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            for check in ("setup", "hold"):
                first = slack.get((mode, corner, check, "before"))
                second = slack.get((mode, corner, check, "after"))
                out.append(f"  {mode:6} {corner:6} {check:6} {first:8.1f} {second:8.1f}")
    out.append("")
    out.append("Equivalence of the finished layout with the patched RTL (scan_en held at 0)")
    if os.path.exists(args.equivalence):
        out.extend(f"  {line.strip()}" for line in open(args.equivalence) if line.strip())
    else:
        out.append("  not run (make eco-equivalence)")
    out.append("")
    out.append("Routing of the touched nets")
    out.extend(f"  {line}" for line in route_lines[-2:])
    out.append("")
    out.append("Repair")
    out.extend(f"  {line}" for line in repair_lines)
    if moved:
        out.append("")
        out.append("Released cells moved")
        for name in moved[:40]:
            if not name.startswith("eco"):
                out.append(f"  {name} {logic_before[name][1]} -> {logic_after[name][1]}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
