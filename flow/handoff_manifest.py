#!/usr/bin/env python3
"""Checks the hand-off views of both levels and writes their manifest: each file with its size, sum and commit."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

LEVELS = ("rbp_port", "rbp_top")
CORNERS = ("slow", "typical", "fast")
# both modes at both speed grades: core_clk at 1.125 GHz and at 1.25 GHz
MODES = ("func_1125", "func_1250", "shift_1125", "shift_1250")

# Commands that a plain SDC reader takes; anything else needs this project's tools to read.
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell",
    "set_false_path", "set_fanout_load", "set_ideal_network", "set_input_delay", "set_input_transition", "set_load",
    "set_logic_one", "set_logic_zero", "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_transition",
    "set_min_delay", "set_min_pulse_width", "set_multicycle_path", "set_output_delay", "set_propagated_clock",
    "set_sense", "set_timing_derate", "set_units", "set_wire_load_model",
}
SDC_QUERIES = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "get_cells", "get_clocks", "get_lib_cells",
    "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports", "list",
}


def expected(level):
    return ([f"{level}.gds", f"{level}.lef"] + [f"{level}_{corner}.lib" for corner in CORNERS]
            + [f"{level}.v", f"{level}.spef"] + [f"{level}_{mode}.sdc" for mode in MODES])


def head(path, size=4096):
    with open(path, "rb") as file:
        return file.read(size)


def sdc_faults(path):
    """Lines that a reader without this project's tools can't take."""
    text = path.read_text(errors="replace").replace("\\\n", " ")
    faults = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        queries = set(re.findall(r"(?:^|[\s}\"])\[\s*([A-Za-z_]\w*)", line)) - SDC_QUERIES
        if words[0] not in SDC_COMMANDS:
            faults.append(f"line {number}: {words[0]}")
        elif queries:
            faults.append(f"line {number}: {' '.join(sorted(queries))}")
    return faults


def level_faults(folder, level):
    faults = []
    for name in expected(level):
        path = folder / name
        if not path.is_file() or not path.stat().st_size:
            faults.append(f"{level}/{name} is missing or empty")
    if faults:
        return faults

    if head(folder / f"{level}.gds", 4)[:4] != b"\x00\x06\x00\x02":
        faults.append(f"{level}/{level}.gds is no GDS stream")
    if not re.search(rf"^\s*MACRO\s+{level}\s*$", (folder / f"{level}.lef").read_text(errors="replace"), re.M):
        faults.append(f"{level}/{level}.lef has no MACRO {level}")
    if not re.search(rf"^\s*module\s+{level}\b", (folder / f"{level}.v").read_text(errors="replace"), re.M):
        faults.append(f"{level}/{level}.v has no module {level}")
    spef = head(folder / f"{level}.spef").decode(errors="replace")
    if not spef.startswith("*SPEF") or f'*DESIGN "{level}"' not in spef:
        faults.append(f"{level}/{level}.spef is no SPEF of {level}")

    # A view written with several corners loaded repeats one corner's timing, so the three must differ.
    libs = {}
    for corner in CORNERS:
        text = (folder / f"{level}_{corner}.lib").read_text(errors="replace")
        if not re.search(rf"^\s*cell\s*\(\s*\"?{level}\"?\s*\)", text, re.M):
            faults.append(f"{level}/{level}_{corner}.lib has no cell {level}")
        body = text[text.find("cell"):]
        libs.setdefault(hashlib.sha256(body.encode()).hexdigest(), []).append(corner)
    for corners in libs.values():
        if len(corners) > 1:
            faults.append(f"{level}: the Liberty views of {' and '.join(corners)} hold the same timing")

    for mode in MODES:
        found = sdc_faults(folder / f"{level}_{mode}.sdc")
        if found:
            faults.append(f"{level}/{level}_{mode}.sdc needs commands beyond SDC ({len(found)} lines, such as "
                          f"{', '.join(found[:3])})")
    return faults


def digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the hand-off folder, one subfolder per level")
    parser.add_argument("--commit", required=True, help="the commit of the layouts")
    parser.add_argument("--manifest", help="where the manifest goes, by default MANIFEST in the folder")
    parser.add_argument("--levels", default=",".join(LEVELS))
    args = parser.parse_args()
    levels = args.levels.split(",")

    folder = Path(args.folder)
    faults = [fault for level in levels for fault in level_faults(folder / level, level)]
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        return 1

    lines = [f"# Hand-off views of Masham-RBP from the layouts of commit {args.commit}, written by make handoff",
             "# One SPEF per level serves every corner, because the kit's extraction rules hold a single corner.",
             "# file bytes sha256 commit"]
    for level in levels:
        for name in expected(level):
            path = folder / level / name
            lines.append(f"{level}/{name} {path.stat().st_size} {digest(path)} {args.commit}")
    manifest = Path(args.manifest) if args.manifest else folder / "MANIFEST"
    manifest.parent.mkdir(parents=True, exist_ok=True)
    manifest.write_text("\n".join(lines) + "\n")
    print(f"hand-off views of {', '.join(levels)} complete, manifest in {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
