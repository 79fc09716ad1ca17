#!/usr/bin/env python3
"""Counts the cells of a finished level by where they came from: synthesis or one of the layout steps."""

import argparse
import re
from pathlib import Path
import sys

# Instance names as each step of the layout gives them, checked in order; the rest kept their synthesized name.
ORIGINS = [
    ("hold repair", re.compile(r"hold\d+$")),
    ("clock tree", re.compile(r"(clkbuf_|clkload|clone_clk|clkinv)")),
    ("port buffers", re.compile(r"(input|output)\d+$")),
    ("partition output repeaters", re.compile(r"repeater_")),
    ("scan chain buffers and lockup latches", re.compile(r"(scan_out_buffer_|scan_lockup_|merge_scan_tap_)")),
    ("setup and slew repair", re.compile(r"(rebuffer|split|buffer|wire|load_slew|max_cap|max_length|remap|sizeup|clone|place|gate)\w*\d+$")),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLCELL|TAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w.$\[\]]*)\s*\(")


def synthesized(netlist):
    names = set()
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                names.add(match.group(2).lstrip("\\"))
    return names


def placed(def_file):
    cells = []
    with open(def_file) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    cells.append((match.group(1).replace("\\", ""), match.group(2)))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="the level's synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--macros", nargs="*", default=[], help="masters that are macros or partitions")
    parser.add_argument("--max", type=int, help="the level's target of routed cells; more fails")
    parser.add_argument("--level", default="level", help="the level's name, as the open items know it")
    parser.add_argument("--pending", help="the open items (signoff/pending)")
    args = parser.parse_args()

    before = synthesized(args.synth)
    counts = {name: 0 for name, _ in ORIGINS}
    counts["ties"] = 0
    counts["synthesis"] = 0
    unknown = []
    for name, master in placed(args.def_file):
        if PHYSICAL.match(master) or master in args.macros:
            continue
        if name in before:
            counts["synthesis"] += 1
            continue
        # Ties, and delay cells put at a pin, are named after the cell they serve.
        if master.startswith("TIE"):
            origin = "ties"
        elif master.startswith("HB"):
            origin = "hold repair"
        else:
            origin = next((label for label, pattern in ORIGINS if pattern.match(name)), None)
        if origin is None:
            unknown.append(name)
        else:
            counts[origin] += 1
    if unknown:
        print(f"cell_growth: {len(unknown)} cells of no known origin, such as {', '.join(unknown[:5])}", file=sys.stderr)
        sys.exit(1)

    total = sum(counts.values())
    synth_cells = len([n for n in before])
    print(f"{'origin':32} {'cells':>8}")
    for label in ["synthesis"] + [name for name, _ in ORIGINS] + ["ties"]:
        print(f"{label:32} {counts[label]:8d}")
    print(f"{'total':32} {total:8d}")
    print(f"{'added after synthesis':32} {total - counts['synthesis']:8d}")
    print(f"{'synthesized instances':32} {synth_cells:8d}")
    if args.max is not None:
        sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
        from outcome import Outcome

        outcome = Outcome("cell_growth", args.level, args.pending)
        verdict = "within" if total <= args.max else "over"
        outcome.item("cells", total <= args.max, f"{total} cells, {verdict} the target of {args.max}")
        sys.exit(outcome.finish())


if __name__ == "__main__":
    main()
