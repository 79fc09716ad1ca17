#!/usr/bin/env python3
"""Writes the hold report of both finished levels from raw figures, one timer session per level, mode and corner."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from flat_timing import PARTITIONS, kit_libs, level_of, netlists_of, session  # noqa: E402
from layout_files import ReadError  # noqa: E402

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
LINKS = range(4)
LEVELS = {
    "port": "rbp_port alone",
    "flat": "rbp_top with its four partitions flat",
}
CLOCKS = {
    ("port", "func"): ["core_clk", "rx_clk", "ring_clk"],
    ("port", "shift"): ["scan_clk_core", "scan_clk_rx", "scan_clk_ring"],
    ("flat", "func"): ["core_clk"] + [f"rx_clk{n}" for n in LINKS] + ["ring_clk"],
    ("flat", "shift"): ["scan_clk_core"] + [f"scan_clk_rx{n}" for n in LINKS] + ["scan_clk_ring"],
}
# One lockup latch in each partition joins chain 1's rx_clk flops to its ring_clk flops.
LOCKUP_LATCHES = {"port": 1, "flat": len(LINKS)}
MACRO_GROUPS = {
    "port": [("fakeregfile_64x64", "write"), ("fakeregfile_64x64", "read")],
    "flat": [("fakeregfile_64x64", "write"), ("fakeregfile_64x64", "read"), ("fakeram7_64x256", "all"),
             ("fakeram7_128x64", "all"), ("fakeram_256x64", "all"), ("fakeram7_256x32", "all")],
}
SIDES = {"write": "write side (rx_clk)", "read": "read side (core_clk)", "all": "every input but clk"}
HOLD_AREA_PCT = {"rbp_port": 8.0, "rbp_top": 10.0}
HOLD_PATTERN = "hold[0-9]*"
HOLD_MASTERS = r"(BUF|HB)\S*_ASAP7_75t_\w+"
ROOT_PINS = {"core_clk": "core_clk", "ring_clk": "ring_clk", **{f"rx_clk{n}": f"rx_clk{n}" for n in LINKS}}
CORE_CLOCK = "core_clk"

FIGURE = r"(-?\d+\.\d+) (\S+) (\S+)"
PATTERNS = {
    "HOLD_CLOCKS": r"HOLD_CLOCKS (.+)",
    "HOLD_PAIR": rf"HOLD_PAIR (\S+) (\S+) (?:none|{FIGURE})",
    "HOLD_MACRO": rf"HOLD_MACRO (\S+) (\S+) (\d+) (\d+) (\d+) (\d+) (?:none|{FIGURE})",
    "HOLD_LOOSE": r"HOLD_LOOSE (\S+) (\S+) (\S+)",
    "HOLD_LOCKUP": rf"HOLD_LOCKUP (\S+) (in|out) (?:none|(\S+) (\S+) {FIGURE})",
    "HOLD_DONE": r"HOLD_DONE",
    "ARRIVAL": r"ARRIVAL (\S+) (\S+) (-?[\d.e+-]+) (-?[\d.e+-]+)",
    "UNCLOCKED": r"UNCLOCKED (\S+)",
    "CELLS_BLOCK": r"CELLS_BLOCK (\S+)",
    "CELLS_LOGIC": r"CELLS_LOGIC (\d+) (\d+\.\d+)",
    "CELLS_HOLD": r"CELLS_HOLD (\S+) (\d+) (\d+\.\d+)",
    "CELLS_OTHER_DELAY": r"CELLS_OTHER_DELAY (\S+) (\d+) (\d+\.\d+)",
    "CELLS_DONE": r"CELLS_DONE",
}


class Incomplete(Exception):
    """A figure that the report needs is missing or unreadable."""


# Sessions

def timing_runs(args):
    """The level's session settings, as flat_timing.py takes them."""
    port = argparse.Namespace(top="rbp_port", partitions=[], top_netlist=args.port_netlist, top_spef=args.port_spef,
                              port_netlist=None, port_spef=None, sdc=[args.port_sdc], sta=args.sta, timeout=args.timeout,
                              no_parasitics=False, out=str(Path(args.out) / "port"))
    flat = argparse.Namespace(top="rbp_top", partitions=PARTITIONS, top_netlist=args.top_netlist, top_spef=args.top_spef,
                              port_netlist=args.port_netlist, port_spef=args.port_spef, sdc=args.top_sdc, sta=args.sta,
                              timeout=args.timeout, no_parasitics=False, out=str(Path(args.out) / "flat"))
    return {"port": port, "flat": flat}


def timing_session(settings, mode, corner):
    measures = ["hold"] + (["lockup"] if mode == "shift" else []) + (["clocks"] if (mode, corner) == ("func", "SS") else [])
    libs = kit_libs(corner, netlists_of(settings), settings.out)
    text = session(settings, mode, corner, measures, libs)
    return [line for line in text.splitlines() if re.match(r"(HOLD_|ARRIVAL |UNCLOCKED )", line)]


def cells_session(args, level, database):
    log = Path(args.out) / f"cells_{level}.log"
    script = log.with_suffix(".tcl")
    script.write_text(f"set database {{{database}}}\nset pattern {{{HOLD_PATTERN}}}\nsource {HERE / 'hold_cells.tcl'}\n")
    try:
        result = subprocess.run([args.sta, "-no_init", "-threads", "1", "-exit", str(script)], capture_output=True,
                                text=True, timeout=args.timeout)
    except FileNotFoundError as error:
        raise ReadError(f"the timer {args.sta} is not installed") from error
    except subprocess.TimeoutExpired as error:
        raise ReadError(f"the cells of {level} ran past {args.timeout} s") from error
    log.write_text(result.stdout + result.stderr)
    if result.returncode or "CELLS_DONE" not in result.stdout:
        raise ReadError(f"the cells of {level} were not read from {database} (see {log})")
    return [line for line in result.stdout.splitlines() if line.startswith("CELLS_")]


def run_sessions(args):
    raw = Path(args.out) / "raw"
    raw.mkdir(parents=True, exist_ok=True)
    runs = timing_runs(args)
    jobs = {}
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for level, database in (("rbp_port", args.port_db), ("rbp_top", args.top_db)):
            jobs[f"cells_{level}"] = pool.submit(cells_session, args, level, database)
        for level, settings in runs.items():
            for mode in MODES:
                for corner in CORNERS:
                    jobs[f"{level}_{mode}_{corner}"] = pool.submit(timing_session, settings, mode, corner)
    failed = []
    for name, job in jobs.items():
        try:
            (raw / f"{name}.txt").write_text("\n".join(job.result()) + "\n")
        except ReadError as error:
            failed.append(f"{name}: {error}")
            (raw / f"{name}.txt").unlink(missing_ok=True)
    return failed


# Raw figures

def read_raw(path):
    """{kind: [match groups]} of a raw file, every line parsed."""
    if not path.is_file():
        raise Incomplete(f"{path} is missing")
    found = defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        kind = line.split()[0]
        match = re.fullmatch(PATTERNS[kind], line) if kind in PATTERNS else None
        if not match:
            raise Incomplete(f"{path}, line {number}: can't read '{line}'")
        found[kind].append(match.groups())
    return found


def figure(groups):
    """(slack, start, end) from a line's last three groups, or None where no path is checked."""
    slack, start, end = groups[-3:]
    return None if slack is None else (float(slack), start, end)


def read_timing(raw, level, mode, corner):
    name = f"{level}_{mode}_{corner}"
    found = read_raw(raw / f"{name}.txt")
    if not found["HOLD_DONE"]:
        raise Incomplete(f"{name}: the session stopped before its last figure")
    expected = CLOCKS[level, mode]
    clocks = found["HOLD_CLOCKS"][0][0].split() if found["HOLD_CLOCKS"] else []
    if sorted(clocks) != sorted(expected):
        raise Incomplete(f"{name}: clocks {' '.join(clocks) or 'none'}, where {' '.join(expected)} are expected")

    pairs = {(launch, capture): figure(groups) for launch, capture, *groups in found["HOLD_PAIR"]}
    for launch in expected:
        for capture in expected:
            if (launch, capture) not in pairs:
                raise Incomplete(f"{name}: no line for the pair {launch} to {capture}")
        if pairs[launch, launch] is None:
            raise Incomplete(f"{name}: no hold-checked path from {launch} to itself")

    macros = {}
    for macro, side, cells, inputs, timed, loose, *groups in found["HOLD_MACRO"]:
        macros[macro, side] = (int(cells), int(inputs), int(timed), figure(groups))
        if int(loose):
            example = next((pin for kind, way, pin in found["HOLD_LOOSE"] if (kind, way) == (macro, side)), "?")
            raise Incomplete(f"{name}: {loose} input pins of {macro} ({side}) are neither timed nor tied, such as {example}")
    for group in MACRO_GROUPS[level]:
        if group not in macros:
            raise Incomplete(f"{name}: no line for {group[0]} ({group[1]})")
        cells, inputs, timed, worst = macros[group]
        if not cells or not timed or worst is None:
            raise Incomplete(f"{name}: {group[0]} ({group[1]}) has {cells} instances and {timed} of {inputs} input pins timed")

    lockups = defaultdict(dict)
    for latch, side, launch, capture, *groups in found["HOLD_LOCKUP"]:
        worst = figure(groups)
        if worst is None:
            raise Incomplete(f"{name}: no hold-checked path {'into' if side == 'in' else 'out of'} lockup latch {latch}")
        lockups[latch][side] = (launch, capture, worst)
    if mode == "shift":
        if len(lockups) != LOCKUP_LATCHES[level]:
            raise Incomplete(f"{name}: {len(lockups)} lockup latches, where {LOCKUP_LATCHES[level]} are expected")
        for latch, sides in lockups.items():
            if set(sides) != {"in", "out"}:
                raise Incomplete(f"{name}: lockup latch {latch} lacks a side")

    arrivals = defaultdict(dict)
    for clock, pin, early, late in found["ARRIVAL"]:
        arrivals[clock][pin] = (float(early) + float(late)) / 2
    return {"pairs": pairs, "macros": macros, "lockups": lockups, "arrivals": arrivals,
            "unclocked": [groups[0] for groups in found["UNCLOCKED"]]}


def read_cells(raw, level):
    name = f"cells_{level}"
    found = read_raw(raw / f"{name}.txt")
    if not found["CELLS_DONE"] or not found["CELLS_LOGIC"]:
        raise Incomplete(f"{name}: the database was not read to its end")
    count, area = found["CELLS_LOGIC"][0]
    held = [(master, int(number), float(each)) for master, number, each in found["CELLS_HOLD"]]
    others = [(master, int(number), float(each)) for master, number, each in found["CELLS_OTHER_DELAY"]]
    if not held:
        raise Incomplete(f"{name}: no cell is named {HOLD_PATTERN}, so the pattern finds no hold buffer")
    strangers = [master for master, _, _ in held if not re.fullmatch(HOLD_MASTERS, master)]
    if strangers:
        raise Incomplete(f"{name}: the pattern {HOLD_PATTERN} names cells that are no buffer or delay cell "
                         f"({', '.join(strangers)}), so it does not find hold buffers alone")
    blocks = [groups[0] for groups in found["CELLS_BLOCK"]]
    return {"count": int(count), "area": float(area), "held": held, "others": others, "blocks": blocks}


# Report

def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for at, cell in enumerate(row):
            lines.append(f"   {'*' if at == 0 else ' '} - {cell if str(cell) else ' '}")
    return lines + [""]


def code(name):
    return f"``{name}``"


def slack_cell(worst):
    return f"{worst[0]:+.1f}"


def heading(text, mark):
    return [text, mark * len(text), ""]


def hold_area_rows(cells):
    port, top = cells["rbp_port"], cells["rbp_top"]
    copies = top["blocks"].count("rbp_port")
    if copies != len(PARTITIONS):
        raise Incomplete(f"cells_rbp_top: {copies} rbp_port instances, where {len(PARTITIONS)} are expected")

    def held(level):
        return sum(number for _, number, _ in level["held"]), sum(number * each for _, number, each in level["held"])

    def others(level):
        return sum(number for _, number, _ in level["others"])

    rows = []
    for name, level in (("rbp_port", port), ("rbp_top, its own cells", top)):
        number, area = held(level)
        limit = HOLD_AREA_PCT["rbp_port" if level is port else "rbp_top"]
        share = 100 * area / level["area"]
        rows.append([name, f"{number:,}", f"{area:.1f}", f"{level['area']:.1f}", f"{share:.2f}%",
                     f"under {limit:g}%, {'met' if share < limit else 'not met'}", f"{others(level):,}"])
    number = held(top)[0] + copies * held(port)[0]
    area = held(top)[1] + copies * held(port)[1]
    total = top["area"] + copies * port["area"]
    rows.append([f"whole block, the top and {copies} partitions", f"{number:,}", f"{area:.1f}", f"{total:.1f}",
                 f"{100 * area / total:.2f}%", "none of its own", f"{others(top) + copies * others(port):,}"])
    return rows


def pair_rows(figures, level, mode):
    rows = []
    quiet = []
    expected = CLOCKS[level, mode]
    for launch in expected:
        for capture in expected:
            found = [(corner, figures[level, mode, corner]["pairs"][launch, capture]) for corner in CORNERS]
            if all(worst is None for _, worst in found):
                quiet.append(f"{launch} to {capture}")
                continue
            for corner, worst in found:
                if worst is None:
                    rows.append([f"{launch} to {capture}", corner, "no checked path", "", ""])
                else:
                    rows.append([f"{launch} to {capture}", corner, slack_cell(worst), code(worst[1]), code(worst[2])])
    return rows, quiet


def worst_of(figures, level, mode):
    """The worst clock-pair figure of a level and mode over every corner, with its corner and pair."""
    worst = None
    for corner in CORNERS:
        for pair, found in figures[level, mode, corner]["pairs"].items():
            if found and (worst is None or found[0] < worst[0][0]):
                worst = (found, corner, pair)
    return worst


def lockup_rows(figures, level):
    rows = []
    latches = sorted(figures[level, "shift", CORNERS[0]]["lockups"])
    for latch in latches:
        for side in ("in", "out"):
            for corner in CORNERS:
                sides = figures[level, "shift", corner]["lockups"].get(latch)
                if not sides or side not in sides:
                    raise Incomplete(f"{level}_shift_{corner}: no figure for lockup latch {latch}")
                launch, capture, worst = sides[side]
                where = "into D" if side == "in" else "from Q"
                rows.append([code(latch), f"{where}, {launch} to {capture}", corner, slack_cell(worst),
                             code(worst[1]), code(worst[2])])
    return rows


def macro_rows(figures, level):
    rows = []
    for macro, side in MACRO_GROUPS[level]:
        for mode in MODES:
            for corner in CORNERS:
                cells, inputs, timed, worst = figures[level, mode, corner]["macros"][macro, side]
                rows.append([code(macro), SIDES[side], mode, corner, f"{slack_cell(worst)} (estimate)",
                             f"{timed} of {inputs}", code(worst[1]), code(worst[2])])
    return rows


def write_report(path, commit, cells, figures):
    lines = heading("Masham-RBP hold report", "=")
    lines += [f"Generated by ``checks/hold_report.py`` (``make hold-report``) from the final layouts of commit {commit}.",
              "Do not edit: run the target again on new layouts.", ""]
    lines += [
        "This report gives the hold figures of the finished block. Each corner (SS, TT and FF) is loaded in a timer",
        "session of its own, in functional and in scan shift mode, with the extracted parasitics of each level. The",
        "partition's figures come from ``rbp_port`` alone, its final netlist and parasitics under its own",
        "constraints. The block's figures come from ``rbp_top`` with its four partition copies flat, under the",
        "top's constraints and its flat crossings. Slack is in ps, and each figure names the start and end point",
        "of its worst path.", "",
        "The same layouts serve both speed grades, with core_clk at 1.125 GHz and at 1.25 GHz. Every hold check",
        "here sets launch and capture on the same edge and every crossing's bound is a hold-free maximum delay, so",
        "no figure depends on the core period and each holds at both grades.", ""]

    lines += heading("Summary", "-")
    rows = []
    for level in LEVELS:
        for mode in MODES:
            worst = worst_of(figures, level, mode)
            rows.append([LEVELS[level], mode, slack_cell(worst[0]), worst[1], f"{worst[2][0]} to {worst[2][1]}"])
    lines += list_table(["level", "mode", "worst hold slack", "corner", "clock pair"], rows)

    lines += heading("Hold buffers", "-")
    port_masters = sorted({master for master, _, _ in cells["rbp_port"]["held"] + cells["rbp_top"]["held"]})
    lines += [
        f"A hold buffer is a cell that hold repair inserted. The repair names each one ``hold<n>``, and the report",
        f"counts the logic cells whose instance name matches ``{HOLD_PATTERN}``. On these databases the pattern",
        f"names only buffers and delay cells ({', '.join(code(master) for master in port_masters)}). Delay cells",
        "that other repairs left under their own names, such as port buffers sized down, are counted apart and",
        "are not hold buffers. Cell area is that of the logic cells, without macros, partitions, fill, decap and",
        "taps. The limits are the specification's, 8% in each partition and 10% at the top.", ""]
    lines += list_table(["level", "hold buffers", "area (um2)", "cell area (um2)", "share", "limit",
                         "other delay cells"], hold_area_rows(cells))

    lines += heading("Clock pairs", "-")
    lines += [
        "Each figure is the worst hold slack from registers and inputs launched by the first clock to endpoints",
        "captured by the second. In functional mode the three kinds of clock are asynchronous, and their",
        "crossings have no hold check. In shift mode every scan clock pair is listed that has a hold-checked",
        "path, and the remaining pairs are named below each table.", ""]
    for level in LEVELS:
        for mode in MODES:
            lines += heading(f"{LEVELS[level]}, {mode}", "~")
            rows, quiet = pair_rows(figures, level, mode)
            lines += list_table(["launch to capture", "corner", "slack", "start point", "end point"], rows,
                                widths=[20, 8, 8, 32, 32])
            clocks = CLOCKS[level, mode]
            if len(quiet) == len(clocks) * (len(clocks) - 1):
                lines += ["No hold-checked path joins two different clocks in this mode.", ""]
            elif quiet:
                lines += [f"No hold-checked path joins {', '.join(quiet)}.", ""]

    lines += heading("Lockup latches", "-")
    lines += [
        "A lockup latch carries chain 1 of each partition from its rx_clk flops to its ring_clk flops, so every",
        "shift passes it. Hold is given into the latch and from the latch to the next flop. The flat constraints",
        "take rx-to-ring hold out of the flat session, because that pair's other paths end at synchroniser",
        "stages that no shift reads. For the paths through the latches alone, the session takes that exception",
        "back after the clock pairs above are written.", ""]
    for level in LEVELS:
        lines += heading(f"{LEVELS[level]}, shift", "~")
        lines += list_table(["latch", "path", "corner", "slack", "start point", "end point"], lockup_rows(figures, level),
                            widths=[22, 24, 8, 8, 30, 30])

    lines += heading("Macro inputs", "-")
    lines += [
        "Each figure is the worst hold slack over the macro type's input pins, but its clocks, in every instance.",
        "The register file is split into its write side, clocked by rx_clk, and its read side, clocked by",
        "core_clk. The SRAM and register-file views are typical-only and derated by 10% at every corner, so",
        "every figure in these tables is an estimate. The timed column counts the pins that a path reaches.",
        "Every other pin is tied to a constant, and the report fails where one is not.", ""]
    for level in LEVELS:
        lines += heading(LEVELS[level], "~")
        lines += list_table(["macro", "inputs", "mode", "corner", "slack", "pins timed", "start point", "end point"],
                            macro_rows(figures, level), widths=[16, 14, 6, 6, 10, 8, 20, 20])
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines).rstrip() + "\n")


def clock_table(path, commit, figures):
    """Insertion at SS of every clock at each level, from its root pin, and core_clk's spread over both levels."""
    lines = [f".. Generated by checks/hold_report.py (make hold-report) from the final layouts of commit {commit}; "
             "do not edit.", "",
             f"Clock arrival at the flops at the slow corner in functional mode, from the root pin, with the partitions "
             f"flat in the top (final layouts of commit {commit}). Each arrival is the mean of the early and late "
             "rising edge.", ""]
    flat = figures["flat", "func", "SS"]
    if flat["unclocked"]:
        raise Incomplete(f"flat_func_SS: {len(flat['unclocked'])} flops have no propagated clock, "
                         f"such as {flat['unclocked'][0]}")
    rows = []
    for clock in CLOCKS["flat", "func"]:
        pins = flat["arrivals"].get(clock)
        if not pins:
            raise Incomplete(f"flat_func_SS: no flop arrival of {clock}")
        groups = defaultdict(list)
        for pin, time in pins.items():
            groups["partitions" if level_of(pin, PARTITIONS) else "top"].append(time)
        for level in ("top", "partitions"):
            times = groups.get(level)
            if times:
                rows.append([code(ROOT_PINS[clock]), clock, level, f"{len(times):,}",
                             f"{min(times):.1f} to {max(times):.1f}", f"{max(times) - min(times):.1f}"])
    core = list(flat["arrivals"][CORE_CLOCK].values())
    lines += list_table(["root pin", "clock", "flops at", "flops", "insertion (ps)", "skew (ps)"], rows)
    lines += [f"Over the flops of both levels core_clk spreads over {max(core) - min(core):.1f} ps "
              f"({len(core):,} flops, {min(core):.1f} to {max(core):.1f} ps).", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the sessions; raw figures in its raw/")
    parser.add_argument("--rst", required=True, help="the report")
    parser.add_argument("--clock-table", help="a table of clock insertion at SS for the integration notes")
    parser.add_argument("--commit", required=True, help="the commit of the layouts")
    parser.add_argument("--raw-only", action="store_true", help="write the report from raw figures already there")
    parser.add_argument("--port-db")
    parser.add_argument("--top-db")
    parser.add_argument("--port-netlist")
    parser.add_argument("--port-spef")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--port-sdc", default="constraints/rbp_port_{mode}.sdc")
    parser.add_argument("--top-sdc", action="append", help="read in order, {mode} standing for the mode")
    parser.add_argument("--sta", default="sta", help="the timer")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    if not args.raw_only:
        needed = ("port_db", "top_db", "port_netlist", "port_spef", "top_netlist", "top_spef", "top_sdc")
        missing = [name for name in needed if not getattr(args, name)]
        if missing:
            parser.error(f"the sessions need --{', --'.join(name.replace('_', '-') for name in missing)}")
        failed = run_sessions(args)
        for line in failed:
            print(f"FAIL: {line}")
        if failed:
            return 1

    raw = Path(args.out) / "raw"
    try:
        cells = {level: read_cells(raw, level) for level in ("rbp_port", "rbp_top")}
        figures = {(level, mode, corner): read_timing(raw, level, mode, corner)
                   for level in LEVELS for mode in MODES for corner in CORNERS}
        write_report(args.rst, args.commit, cells, figures)
        if args.clock_table:
            clock_table(args.clock_table, args.commit, figures)
    except Incomplete as error:
        print(f"FAIL: {error}")
        return 1
    for level in LEVELS:
        for mode in MODES:
            worst = worst_of(figures, level, mode)
            print(f"{LEVELS[level]}, {mode}: worst hold slack {worst[0][0]:+.1f} ps at {worst[1]}, "
                  f"{worst[2][0]} to {worst[2][1]}")
    print(f"hold report written to {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
