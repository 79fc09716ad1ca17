#!/usr/bin/env python3
"""Times a level with its partition copies flat, in every mode and corner, and measures its clock trees."""

import argparse
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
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
CORE_CLOCKS = ("core_clk", "scan_clk_core")
FUNCTIONAL = "func"
SLOW = "SS"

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
    """The SDC's set_max_transition -clock_path in ps, or None when it sets none."""
    for path in files:
        for line in Path(path).read_text().splitlines():
            if re.match(r"\s*set_max_transition\b", line) and "-clock_path" in line:
                value = re.search(r"\s(\d+(?:\.\d+)?)\s", line + " ")
                if not value:
                    raise ReadError(f"can't read the limit in {path}: {line.strip()}")
                return float(value[1])
    return None


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def netlists_of(args):
    netlists = [args.top_netlist] + ([args.port_netlist] if args.partitions else [])
    for path in netlists:
        if not Path(path).is_file():
            raise ReadError(f"{path} is missing")
    return netlists


def session(args, mode, corner, measures, libs):
    """Runs one timer session and returns its output, or raises ReadError when it can't be trusted."""
    log = Path(args.out) / f"{mode}_{corner}.log"
    netlists = netlists_of(args)
    spefs = [] if args.no_parasitics else [args.top_spef.format(corner=corner)] + (
        [args.port_spef.format(corner=corner)] if args.partitions else [])
    constraints = [path.format(mode=mode) for path in args.sdc]
    for path in spefs + constraints:
        if not Path(path).is_file():
            raise ReadError(f"{path} is missing")
    parasitics = [[spefs[0], ""]] + [[spefs[1], part] for part in args.partitions] if spefs else []
    script = "\n".join([
        f"set libs {tcl_list(libs)}",
        f"set netlists {tcl_list(netlists)}",
        f"set top {args.top}",
        "set parasitics {" + " ".join("{{" + a + "} {" + b + "}}" for a, b in parasitics) + "}",
        f"set constraints {tcl_list(constraints)}",
        f"set measures {tcl_list(measures)}",
        f"set skip_cells {tcl_list(MACROS)}",
        f"source {HERE / 'flat_session.tcl'}",
        "",
    ])
    log.parent.mkdir(parents=True, exist_ok=True)
    script_file = log.with_suffix(".tcl")
    script_file.write_text(script)
    try:
        result = subprocess.run([args.sta, "-no_init", "-threads", "1", "-exit", str(script_file)], capture_output=True, text=True,
                                timeout=args.timeout)
    except FileNotFoundError as error:
        raise ReadError(f"the timer {args.sta} is not installed") from error
    except subprocess.TimeoutExpired as error:
        raise ReadError(f"{mode} at {corner} ran past {args.timeout} s") from error
    output = result.stdout + result.stderr
    log.write_text(output)
    errors = [line for line in output.splitlines() if re.match(r"\s*(Error|\[ERROR)", line)]
    if result.returncode or errors or "SESSION DONE" not in result.stdout:
        reason = errors[0] if errors else f"exit {result.returncode}"
        raise ReadError(f"{mode} at {corner} did not finish: {reason} (see {log})")
    # A warning that names a parasitics file most often means a net or pin that the netlist lacks.
    lost = [line.strip() for line in output.splitlines() if "warning" in line.lower() and any(path in line for path in spefs)]
    if lost:
        raise ReadError(f"{len(lost)} warnings on the parasitics of {mode} at {corner}, such as {lost[0]} (see {log})")
    bare = re.search(r"^UNANNOTATED (\d+) ?(.*)$", result.stdout, re.M)
    if not args.no_parasitics and (not bare or int(bare[1])):
        raise ReadError(f"{bare[1] if bare else 'an unknown number of'} drivers of {mode} at {corner} have no parasitics, "
                        f"such as {bare[2] if bare else '?'} (see {log})")
    return result.stdout


def judge_slack(outcome, mode, corner, text):
    for name in ("setup", "hold"):
        found = re.search(rf"^RESULT {name} (\S+)$", text, re.M)
        try:
            value = float(found[1]) if found else None
        except ValueError:
            value = None
        if value is None or value != value or abs(value) > 1e9:
            outcome.cannot(f"{name}/{mode}/{corner}", f"the timer gave no {name} slack")
            continue
        outcome.item(f"{name}/{mode}/{corner}", value >= 0, f"worst {name} slack {value:.1f} ps")


def judge_unconstrained(outcome, mode, corner, text):
    """Endpoints without a constraint, where one bounded by a path delay alone counts as constrained."""
    found = re.search(r"^UNCONSTRAINED (\d+)$", text, re.M)
    listed = re.search(r"^LISTED (\d+) (\d+)$", text, re.M)
    bounded = re.search(r"^BOUNDED (\d+) ?(.*)$", text, re.M)
    unread = re.search(r"^UNREAD (\d+) ?(.*)$", text, re.M)
    if not (found and listed and bounded and unread):
        outcome.cannot(f"unconstrained/{mode}/{corner}", "the timer gave no count of unconstrained endpoints")
        return
    if listed[1] != listed[2]:
        outcome.cannot(f"unconstrained/{mode}/{corner}",
                       f"the timer counted {listed[1]} unconstrained endpoints but listed {listed[2]}")
        return
    count = int(found[1])
    names = re.findall(r"^UNCONSTRAINED_PIN (\S+)$", text, re.M)
    note = "no unconstrained endpoint" if not count else f"{count} unconstrained endpoints, such as {', '.join(names[:3])}"
    if int(bounded[1]):
        note += f"; {bounded[1]} more bounded only by set_max_delay, such as {', '.join(bounded[2].split()[:3])}"
    if int(unread[1]):
        note += f"; {unread[1]} input ports drive nothing, such as {', '.join(unread[2].split()[:3])}"
    outcome.item(f"unconstrained/{mode}/{corner}", count == 0, note)


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if value == value and abs(value) < 1e9 else None


def judge_sram_hold(outcome, corner, text):
    key = f"r10_sram_hold/{corner}"
    found = re.search(r"^SRAM_HOLD (\d+) (\d+) (\d+) (\S+) ?(\S*)$", text, re.M)
    if not found:
        outcome.cannot(key, "the timer gave no hold slack at the SRAM inputs")
        return
    srams, inputs, timed = (int(found[at]) for at in (1, 2, 3))
    worst = number(found[4])
    macros = f"{srams} SRAM{'' if srams == 1 else 's'}"
    if not timed or worst is None:
        outcome.item(key, False, f"no SRAM input pin is timed ({inputs} input pins on {macros})")
        return
    untimed = re.search(r"^SRAM_UNTIMED ?(.*)$", text, re.M)
    note = f", the others reached by no path, such as {', '.join(untimed[1].split())}" if untimed and untimed[1] else ""
    outcome.item(key, worst >= 0, f"worst hold slack {worst:.1f} ps at {found[5]}, {timed} of {inputs} input pins "
                                  f"on {macros} timed{note}")


def judge_merge_loop(outcome, text):
    found = re.search(r"^MERGE_LOOP_SETUP (\d+) (\d+) (\d+) (\S+) ?(\S*)$", text, re.M)
    if not found:
        outcome.cannot("r10_merge_loop_setup", "the timer gave no setup slack for the merge loop")
    else:
        registers, inputs, reached = (int(found[at]) for at in (1, 2, 3))
        worst = number(found[4])
        if not reached or worst is None:
            outcome.item("r10_merge_loop_setup", False, f"no path found from {registers} loop registers to "
                                                         f"{inputs} merge_register D pins")
        else:
            outcome.item("r10_merge_loop_setup", worst >= 0, f"worst setup slack {worst:.1f} ps at {found[5]}, "
                                                              f"{reached} of {inputs} merge_register D pins reached "
                                                              f"from {registers} loop registers")
    found = re.search(r"^MERGE_LOOP_HOLD_CELLS (\d+) (\d+) ?(.*)$", text, re.M)
    if not found:
        outcome.cannot("r10_merge_loop_hold_cells", "the timer gave no cells of the merge loop")
        return
    inside, held = int(found[1]), int(found[2])
    if not inside:
        outcome.item("r10_merge_loop_hold_cells", False, "no cell found inside the merge loop")
        return
    outcome.item("r10_merge_loop_hold_cells", held == 0, f"no hold buffer among {inside} cells of the loop" if not held
                 else f"{held} hold buffers among {inside} cells of the loop, such as {', '.join(found[3].split()[:3])}")


def level_of(pin, partitions):
    return next((part for part in partitions if pin.startswith(part + "/")), None)


def judge_trees(outcome, mode, corner, text, top, partitions):
    """Insertion delay and skew of each clock at each level, from the nominal latency midway between early and late."""
    unclocked = re.findall(r"^UNCLOCKED (\S+)$", text, re.M)
    latencies = defaultdict(dict)
    for clock, pin, early, late in re.findall(r"^ARRIVAL (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        latencies[clock][pin] = (float(early) + float(late)) / 2
    flops = sum(len(pins) for pins in latencies.values())
    outcome.item(f"clocked/{mode}/{corner}", flops and not unclocked,
                 f"every one of {flops} flops has a propagated clock" if flops and not unclocked else
                 "no flop has a propagated clock" if not flops else
                 f"{len(unclocked)} of {flops + len(unclocked)} flops have no propagated clock, such as {unclocked[0]}")
    for clock, pins in sorted(latencies.items()):
        core = clock in CORE_CLOCKS
        groups = defaultdict(list)
        for pin, time in pins.items():
            groups[level_of(pin, partitions) or top].append((time, pin))
        for level, times in sorted(groups.items()):
            # At the partition alone its own flops count as partition flops, and the top adds to each latency.
            at_partition = level != top or not partitions
            limit = CORE_PARTITION_INSERTION_PS if core and at_partition else INSERTION_PS
            latest, pin = max(times)
            outcome.item(f"insertion/{mode}/{corner}/{clock}/{level}", latest <= limit,
                         f"{latest:.1f} ps at {pin} (at most {limit:g})")
            spread = latest - min(times)[0]
            outcome.item(f"skew/{mode}/{corner}/{clock}/{level}", spread <= SKEW_PS,
                         f"{spread:.1f} ps over {len(times)} flops (at most {SKEW_PS:g})")
        if core and len(groups) > 1:
            values = list(pins.values())
            spread = max(values) - min(values)
            outcome.item(f"skew/{mode}/{corner}/{clock}/flat", spread <= CORE_SKEW_PS,
                         f"{spread:.1f} ps over {len(values)} flops of {len(groups)} levels (at most {CORE_SKEW_PS:g})")


def judge_slew(outcome, mode, corner, text, limit):
    slews = [(float(value), pin) for pin, value in re.findall(r"^SLEW (\S+) (\S+)$", text, re.M)]
    if not slews:
        outcome.cannot(f"clock_slew/{mode}/{corner}", "no clock pin has a slew")
        return
    worst = max(slews)
    if limit is None:
        outcome.item(f"clock_slew/{mode}/{corner}", True,
                     f"the constraints set no clock-path slew limit, so none is judged; {worst[0]:.1f} ps at worst, at {worst[1]}")
        return
    over = sorted(((slew, pin) for slew, pin in slews if slew > limit), reverse=True)
    outcome.item(f"clock_slew/{mode}/{corner}", not over,
                 f"{worst[0]:.1f} ps at worst, at {worst[1]}, over {len(slews)} clock pins (at most {limit:g})" if not over
                 else f"{len(over)} of {len(slews)} clock pins over {limit:g} ps, the worst {over[0][1]} at {over[0][0]:.1f}")


def session_measures(measures, mode, corner):
    """The design review's R10 items: SRAM hold in functional mode at each corner, the merge loop at the slow one."""
    extra = []
    if "r10" in measures and mode == FUNCTIONAL:
        extra.append("sram_hold")
        if corner == SLOW:
            extra.append("merge_loop")
    return [name for name in measures if name != "r10"] + extra


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="rbp_top", help="the level at the top of the session")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="SS,FF,TT")
    parser.add_argument("--tree-corners", default="SS", help="corners at which insertion delay and skew are judged")
    parser.add_argument("--measure", default="slack,clocks", help="any of slack, clocks and r10 (the top's R10 items)")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="{corner} stands for the corner where each has its own")
    parser.add_argument("--port-netlist")
    parser.add_argument("--port-spef")
    parser.add_argument("--partitions", default=",".join(PARTITIONS), help="instances of the partition, or none")
    parser.add_argument("--sdc", action="append", required=True, help="constraints read in order, {mode} standing for the mode")
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"), help="the timer")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True, help="folder for the sessions' scripts and logs")
    parser.add_argument("--no-parasitics", action="store_true", help="a trial on an unrouted layout, whose wires are left out")
    parser.add_argument("--pending")
    args = parser.parse_args()
    args.partitions = [part for part in args.partitions.split(",") if part]
    if args.partitions and not (args.port_netlist and args.port_spef):
        parser.error("partitions need --port-netlist and --port-spef")
    measures = args.measure.split(",")
    tree_corners = args.tree_corners.split(",")

    outcome = Outcome("flat_timing", args.top, args.pending)
    if args.no_parasitics:
        print("NOTE: no parasitics are read, so these figures leave out every wire: a trial, not a sign-off")
    if "{corner}" not in args.top_spef and len(args.corners.split(",")) > 1:
        print("NOTE: one extraction serves every corner, so only the cells change from corner to corner")
    runs = [(mode, corner) for mode in args.modes.split(",") for corner in args.corners.split(",")]
    if "r10" in measures:
        for corner in args.corners.split(","):
            if (FUNCTIONAL, corner) not in runs:
                outcome.cannot(f"r10_sram_hold/{corner}", f"the {FUNCTIONAL} mode is not run")
        if (FUNCTIONAL, SLOW) not in runs:
            outcome.cannot("r10_merge_loop_setup", f"the {FUNCTIONAL} mode is not run at {SLOW}")
            outcome.cannot("r10_merge_loop_hold_cells", f"the {FUNCTIONAL} mode is not run at {SLOW}")
    libs = {}
    for corner in args.corners.split(","):
        try:
            libs[corner] = kit_libs(corner, netlists_of(args), args.out)
        except (ReadError, OSError) as error:
            libs[corner] = error
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {run: pool.submit(session, args, *run, session_measures(measures, *run), libs[run[1]]) for run in runs
                   if not isinstance(libs[run[1]], Exception)}
    for mode, corner in runs:
        try:
            if isinstance(libs[corner], Exception):
                raise ReadError(str(libs[corner]))
            text = futures[mode, corner].result()
            limit = clock_slew_limit([path.format(mode=mode) for path in args.sdc])
        except ReadError as error:
            outcome.cannot(f"{mode}/{corner}", str(error))
            continue
        judge_unconstrained(outcome, mode, corner, text)
        if "sram_hold" in session_measures(measures, mode, corner):
            judge_sram_hold(outcome, corner, text)
        if "merge_loop" in session_measures(measures, mode, corner):
            judge_merge_loop(outcome, text)
        if "slack" in measures:
            judge_slack(outcome, mode, corner, text)
        if "clocks" in measures:
            if corner in tree_corners:
                judge_trees(outcome, mode, corner, text, args.top, args.partitions)
            judge_slew(outcome, mode, corner, text, limit)
    return outcome.finish()


if __name__ == "__main__":
    run(main)
