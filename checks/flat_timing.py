#!/usr/bin/env python3
"""Times the whole hierarchy flat, in every mode and corner, and measures its clock trees."""

import argparse
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from layout_files import ReadError  # noqa: E402
from outcome import Outcome, run  # noqa: E402

KIT_LIB = "$FLOW_HOME/platforms/asap7/lib/NLDM"
FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MACROS = ["fakeregfile_64x64", "fakeram7_64x256", "fakeram7_128x64", "fakeram_256x64", "fakeram7_256x32"]
PARTITIONS = [f"u_port{n}" for n in range(4)]

SKEW_PS = 80.0
CORE_SKEW_PS = 100.0
INSERTION_PS = 350.0
CORE_PARTITION_INSERTION_PS = 600.0


def held_open(lib, out):
    """A copy of the library in which a clock gate held open by SE still passes the clock's rising edge.

    The gate's falling arc carries the condition (ENA) + (!ENA * SE). With SE held at 1 in shift mode the timer takes
    that arc as the only one, and the registers behind every clock gate lose their clock. The copy drops the condition.
    """
    text = Path(lib).read_text(errors="replace")
    mended, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
    if not count:
        return lib
    copy = Path(out) / "liberty" / Path(lib).name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(mended)
    return str(copy)


def kit_libs(corner, netlists, out):
    folder = os.path.expandvars(KIT_LIB)
    if "$" in folder:
        raise ReadError("FLOW_HOME is not set, so the kit's Liberty files can't be found")
    text = " ".join(Path(path).read_text(errors="replace") for path in netlists)
    flavours = {"RVT"} | {FLAVOURS[end] for end in FLAVOURS if re.search(rf"_ASAP7_75t_{end}\b", text)}
    libs = []
    for family in FAMILIES:
        for flavour in sorted(flavours):
            found = glob.glob(f"{folder}/asap7sc7p5t_{family}_{flavour}_{corner}_nldm_*.lib*")
            if not found:
                raise ReadError(f"no {family} {flavour} Liberty at {corner} in {folder}")
            libs.append(held_open(sorted(found)[0], out) if family == "SEQ" else sorted(found)[0])
    return libs + [f"{folder}/{name}.lib" for name in MACROS if re.search(rf"\b{name}\b", text)]


def clock_slew_limit(files):
    """The SDC's set_max_transition -clock_path, in ps, or None."""
    for path in files:
        for line in Path(path).read_text().splitlines():
            if re.match(r"\s*set_max_transition\b", line) and "-clock_path" in line:
                return float(re.search(r"\s(\d+(?:\.\d+)?)\s", line + " ")[1])
    return None


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def session(args, mode, corner, measures, log):
    netlists = [args.port_netlist, args.top_netlist]
    spefs = [] if args.no_parasitics else [args.top_spef.format(corner=corner), args.port_spef.format(corner=corner)]
    for path in netlists + spefs:
        if not Path(path).is_file():
            raise ReadError(f"{path} is missing")
    constraints = [path.format(mode=mode) for path in args.sdc]
    for path in constraints:
        if not Path(path).is_file():
            raise ReadError(f"{path} is missing")
    parasitics = [[spefs[0], ""]] + [[spefs[1], part] for part in args.partitions] if spefs else []
    script = "\n".join([
        f"set libs {tcl_list(kit_libs(corner, netlists, args.out))}",
        f"set netlists {tcl_list(netlists)}",
        f"set top {args.top}",
        "set parasitics {" + " ".join("{{" + a + "} {" + b + "}}" for a, b in parasitics) + "}",
        f"set constraints {tcl_list(constraints)}",
        f"set measures {tcl_list(measures)}",
        f"source {HERE / 'flat_session.tcl'}",
        "",
    ])
    log.parent.mkdir(parents=True, exist_ok=True)
    script_file = log.with_suffix(".tcl")
    script_file.write_text(script)
    try:
        result = subprocess.run([args.sta, "-no_init", "-exit", str(script_file)], capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError as error:
        raise ReadError(f"the timer {args.sta} is not installed") from error
    except subprocess.TimeoutExpired as error:
        raise ReadError(f"{mode} at {corner} ran past {args.timeout} s") from error
    log.write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if re.match(r"\s*(Error|\[ERROR)", line)]
    if result.returncode or errors or "SESSION DONE" not in result.stdout:
        raise ReadError(f"{mode} at {corner} did not finish: {errors[0] if errors else f'exit {result.returncode}'} (see {log})")
    lost = re.findall(r"^Warning \d+: (\S+\.spef line \d+, .* not found\.)", result.stdout + result.stderr, re.M)
    if lost:
        raise ReadError(f"{len(lost)} parasitics of {mode} at {corner} land on nothing, such as {lost[0]} (see {log})")
    return result.stdout


def judge_slack(outcome, mode, corner, text):
    for name in ("setup", "hold"):
        found = re.search(rf"^RESULT {name} (\S+)$", text, re.M)
        if not found:
            outcome.cannot(f"{name}/{mode}/{corner}", "the timer gave no slack")
            continue
        value = float(found[1])
        outcome.item(f"{name}/{mode}/{corner}", value >= 0, f"worst {name} slack {value:.1f} ps")


def level_of(pin):
    return next((part for part in PARTITIONS if pin.startswith(part + "/")), "top")


def judge_clocks(outcome, mode, corner, text, slew_limit):
    arrivals = defaultdict(dict)
    for clock, pin, time in re.findall(r"^ARRIVAL (\S+) (\S+) (\S+)$", text, re.M):
        arrivals[clock][pin] = float(time)
    if not arrivals:
        outcome.cannot(f"insertion/{mode}/{corner}", "no register clock pin has an arrival")
        return
    for clock, pins in sorted(arrivals.items()):
        core = clock in ("core_clk", "scan_clk_core")
        groups = defaultdict(list)
        for pin, time in pins.items():
            groups[level_of(pin)].append((time, pin))
        for level, times in sorted(groups.items()):
            limit = CORE_PARTITION_INSERTION_PS if core and level != "top" else INSERTION_PS
            latest, pin = max(times)
            outcome.item(f"insertion/{mode}/{corner}/{clock}/{level}", latest <= limit,
                         f"{latest:.1f} ps at {pin} (at most {limit:g})")
            spread = latest - min(times)[0]
            outcome.item(f"skew/{mode}/{corner}/{clock}/{level}", spread <= SKEW_PS,
                         f"{spread:.1f} ps over {len(times)} registers (at most {SKEW_PS:g})")
        if len(groups) > 1:
            values = list(pins.values())
            spread = max(values) - min(values)
            limit = CORE_SKEW_PS if core else SKEW_PS
            outcome.item(f"skew/{mode}/{corner}/{clock}/flat", spread <= limit,
                         f"{spread:.1f} ps over {len(values)} registers of every level (at most {limit:g})")
    slews = [(float(value), pin) for pin, value in re.findall(r"^SLEW (\S+) (\S+)$", text, re.M)]
    if slew_limit is None:
        outcome.item(f"clock_slew/{mode}/{corner}", True, "the SDC sets no clock-path slew limit")
    elif not slews:
        outcome.cannot(f"clock_slew/{mode}/{corner}", "no clock pin has a slew")
    else:
        over = sorted(((slew, pin) for slew, pin in slews if slew > slew_limit), reverse=True)
        worst = max(slews)
        outcome.item(f"clock_slew/{mode}/{corner}", not over,
                     f"{worst[0]:.1f} ps at worst, at {worst[1]}, over {len(slews)} clock pins (at most {slew_limit:g})" if not over else
                     f"{len(over)} clock pins over {slew_limit:g} ps, such as {over[0][1]} at {over[0][0]:.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="SS,TT,FF")
    parser.add_argument("--measure", default="slack,clocks", help="slack, clocks or both")
    parser.add_argument("--top", default="rbp_top")
    parser.add_argument("--top-netlist", default="build/signoff/rbp_top/layout/final.v")
    parser.add_argument("--port-netlist", default="build/signoff/rbp_port/layout/final.v")
    parser.add_argument("--top-spef", default="build/signoff/rbp_top/parasitics/{corner}.spef")
    parser.add_argument("--port-spef", default="build/signoff/rbp_port/parasitics/{corner}.spef")
    parser.add_argument("--partitions", default=",".join(PARTITIONS))
    parser.add_argument("--sdc", action="append", help="constraints read in order, {mode} standing for the mode")
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"), help="the timer")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--no-parasitics", action="store_true", help="a trial on an unrouted layout, whose wires are left out")
    parser.add_argument("--pending")
    args = parser.parse_args()
    args.sdc = args.sdc or ["constraints/rbp_top_{mode}.sdc", "constraints/rbp_top_flat_{mode}.tcl"]
    args.partitions = [part for part in args.partitions.split(",") if part]
    measures = args.measure.split(",")

    outcome = Outcome("flat_timing", args.top, args.pending)
    if args.no_parasitics:
        print("NOTE: no parasitics are read, so these figures leave out every wire: a trial, not a sign-off")
    for mode in args.modes.split(","):
        slew_limit = clock_slew_limit([path.format(mode=mode) for path in args.sdc if Path(path.format(mode=mode)).is_file()])
        for corner in args.corners.split(","):
            try:
                text = session(args, mode, corner, measures, Path(args.out) / f"{mode}_{corner}.log")
            except ReadError as error:
                outcome.cannot(f"{mode}/{corner}", str(error))
                continue
            if "slack" in measures:
                judge_slack(outcome, mode, corner, text)
            if "clocks" in measures:
                judge_clocks(outcome, mode, corner, text, slew_limit)
    return outcome.finish()


if __name__ == "__main__":
    run(main)
