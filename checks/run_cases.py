#!/usr/bin/env python3
"""Runs each of the project's own checks on small cases, good and bad, and compares the verdicts."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = "tests/cases/checks"
FLAT = "checks/cases/flat"


def floorplan(level, layout, settings, *more):
    return ["checks/floorplan_scan.py", "--level", level, "--def", f"{CASES}/{layout}", "--settings", f"{CASES}/{settings}", *more]


def flat(name, port="port.v", port_spef="port.spef", sdc="flat", more=(), top_spef="top.spef", top="top.v"):
    return ["checks/flat_timing.py", "--corners", "SS", "--top-netlist", f"{FLAT}/{top}", "--top-spef", f"{FLAT}/{top_spef}",
            "--port-netlist", f"{FLAT}/{port}", "--port-spef", f"{FLAT}/{port_spef}", "--partitions", "u_port0",
            "--sdc", f"{FLAT}/{sdc}_{{mode}}.sdc", "--out", f"build/checks2/cases/{name}", *more]


def bank(name, top="bank_top", sdc="bank"):
    return flat(name, sdc=sdc, top=f"{top}.v", top_spef=f"{top}.spef", more=("--modes", "func", "--measure", "slack,r10"))


def cells(level, layout, *more):
    return ["checks/cell_share.py", "--level", level, "--def", f"{CASES}/{layout}", *more]


TOP_LEF = ["--lef", f"{CASES}/rbp_port_small.lef"]

def links(port, top="links_top"):
    return ["checks/link_buffers.py", "--top-def", f"{CASES}/{top}.def", "--partition-def", f"{CASES}/links_port_{port}.def",
            *TOP_LEF]


def hold(name):
    return ["checks/hold_report.py", "--raw-only", "--commit", "case", "--out", f"checks/cases/hold/{name}",
            "--rst", f"build/checks2/cases/hold_{name}.rst"]


def handoff(name):
    return ["flow/handoff_manifest.py", f"{CASES}/handoff/{name}", "--levels", "rbp_port", "--commit", "case",
            "--manifest", f"build/checks2/cases/handoff_{name}/MANIFEST"]


def tables(chains, layout="tables_top.def"):
    return ["flow/integration_tables.py", "--def", f"{CASES}/{layout}", "--chains", f"{CASES}/{chains}",
            "--commit", "case", "--out", "build/checks2/cases/tables"]


def growth(limit, *more):
    return ["flow/cell_growth.py", "--synth", f"{CASES}/cells_synth.v", "--def", f"{CASES}/cells.def", "--max", limit,
            "--level", "small", *more]


def grade(out):
    return ["flow/speed_grade.py", f"{CASES}/grade/small.json", f"{CASES}/grade/{out}.json", "--core-period-ns", "0.8", "--check"]


# name, command, exit code, words that the output must hold
RUNS = [
    ("design file of the 1.25 GHz grade current", grade("small_1250"), 0, "PASS: tests/cases/checks/grade/small_1250.json follows"),
    ("design file of the 1.25 GHz grade with a stale target", grade("small_1250_stale"), 1, "is not what tests/cases/checks/grade/small.json gives"),
    ("cells within the target", growth("5"), 0, "PASS cell_growth/small/cells: 5 cells, within the target of 5"),
    ("cells over the target", growth("4"), 1, "FAIL cell_growth/small/cells: 5 cells, over the target of 4"),
    ("cells over the target, listed open", growth("4", "--pending", f"{CASES}/pending_cells"), 0,
     "OPEN cell_growth/small/cells: 5 cells, over the target of 4"),
    ("cells within the target, listed open", growth("5", "--pending", f"{CASES}/pending_cells"), 1,
     "the pending row covers nothing that fails"),
    ("link pins buffered inside the partition", links("good"), 0, "link_buffers rbp_top: PASS"),
    ("link pin straight into a flop", links("bad"), 1, "which is no buffer"),
    ("output buffer far from its pin", links("far"), 1, "stands 51.0 um from the pin"),
    ("top strip buffers beside their ports", links("good", "links_top_strip"), 0, "2 of the ports meet a top buffer first"),
    ("top buffer far from its port", links("good", "links_top_strip_far"), 1, "its top buffer output1 stands 30.0 um from the pin"),
    ("partition as planned", floorplan("rbp_port", "port_good.def", "port.mk"), 0, "floorplan_scan rbp_port: PASS"),
    ("link pin on the east edge", floorplan("rbp_port", "port_bad_pin_side.def", "port.mk"), 1, "FAIL floorplan_scan/rbp_port/pin_sides"),
    ("chain without a lockup latch", floorplan("rbp_port", "port_bad_lockup.def", "port.mk"), 1, "with no lockup latch"),
    ("register file facing the edge", floorplan("rbp_port", "port_bad_orientation.def", "port.mk"), 1, "FAIL floorplan_scan/rbp_port/macro_orientation"),
    ("cell inside a keep-out", floorplan("rbp_port", "port_bad_keepout.def", "port.mk"), 1, "FAIL floorplan_scan/rbp_port/keepouts"),
    ("scan flop on no chain", floorplan("rbp_port", "port_bad_loose_flop.def", "port.mk"), 1, "FAIL floorplan_scan/rbp_port/scan_flops"),
    ("core at 25% utilisation", floorplan("rbp_port", "port_bad_utilisation.def", "port.mk"), 1, "FAIL floorplan_scan/rbp_port/utilisation"),
    ("routing up to M7 in the partition", floorplan("rbp_port", "port_good.def", "port_bad_layer.mk"), 1, "FAIL floorplan_scan/rbp_port/routing_setting"),
    ("missing DEF", floorplan("rbp_port", "no_such.def", "port.mk"), 2, "can't read"),
    ("open item listed as pending", floorplan("rbp_port", "port_bad_utilisation.def", "port.mk", "--pending", f"{CASES}/pending_open"), 0, "OPEN floorplan_scan/rbp_port/utilisation"),
    ("pending row that covers nothing", floorplan("rbp_port", "port_good.def", "port.mk", "--pending", f"{CASES}/pending_open"), 1, "must be removed"),
    ("top as planned", floorplan("rbp_top", "top_good.def", "top.mk", *TOP_LEF), 0, "floorplan_scan rbp_top: PASS"),
    ("15 um channels between partitions", floorplan("rbp_top", "top_bad_channel.def", "top.mk", *TOP_LEF), 1, "FAIL floorplan_scan/rbp_top/channels"),
    ("one partition 14 um from the west edge", floorplan("rbp_top", "top_bad_strip.def", "top.mk", *TOP_LEF), 1,
     "FAIL floorplan_scan/rbp_top/west_strip"),
    ("cells as planned", cells("rbp_port", "port_good.def"), 0, "cell_share rbp_port: PASS"),
    ("hold buffers and SLVT everywhere", cells("rbp_port", "port_bad_cell_share.def"), 1, "FAIL cell_share/rbp_port/hold_buffers"),
    ("top and partitions as planned", cells("rbp_top", "top_good.def", "--partition-def", f"{CASES}/port_good.def", *TOP_LEF), 0,
     "cell_share rbp_top: PASS"),
    ("SLVT everywhere in the partitions", cells("rbp_top", "top_good.def", "--partition-def", f"{CASES}/port_bad_cell_share.def", *TOP_LEF), 1,
     "FAIL cell_share/rbp_top/slvt_all_levels"),
    ("flat timing as planned, clock gate held open in shift", flat("good"), 0, "flat_timing rbp_top: PASS"),
    ("partition clock behind a buffer chain", flat("skewed", "port_skewed.v", "port_skewed.spef"), 1,
     "FAIL flat_timing/rbp_top/skew/func/SS/core_clk/flat"),
    ("hold broken by the same buffer chain", flat("skewed", "port_skewed.v", "port_skewed.spef"), 1, "FAIL flat_timing/rbp_top/hold/func/SS"),
    ("slow partition clock wire", flat("slow", "port.v", "port_slow_clock.spef"), 1, "FAIL flat_timing/rbp_top/clock_slew/func/SS"),
    ("flop with its clock pin tied low", flat("unclocked", "port_unclocked.v", "port_unclocked.spef"), 1,
     "FAIL flat_timing/rbp_top/clocked/func/SS"),
    ("output without a delay", flat("unconstrained", sdc="unconstrained", more=("--modes", "func")), 1,
     "FAIL flat_timing/rbp_top/unconstrained/func/SS: 1 unconstrained"),
    ("net without parasitics", flat("bare", "port.v", "port_without_n2.spef"), 1, "have no parasitics, such as u_port0/u_second/QN"),
    ("top input without parasitics", flat("bare_top", top_spef="top_without_d.spef"), 1, "have no parasitics, such as d "),
    ("parasitics of a net the netlist lacks", flat("ghost", "port.v", "port_ghost.spef", more=("--modes", "func")), 1,
     "warnings on the parasitics of func at SS"),
    ("missing parasitics", flat("missing", "port.v", "port_{corner}.spef"), 1, "port_SS.spef is missing"),
    ("merge loop, SRAM and strap as planned", bank("bank"), 0, "flat_timing rbp_top: PASS"),
    ("strap bounded only by its max delay", bank("bank"), 0,
     "no unconstrained endpoint; 1 more bounded only by set_max_delay, such as u_ring.u_port_sync.stage1[0]$_DFF_P_/D"),
    ("strap without its max delay", bank("bank_unbounded", sdc="bank_unbounded"), 1,
     "FAIL flat_timing/rbp_top/unconstrained/func/SS: 1 unconstrained endpoints, such as u_ring.u_port_sync.stage1[0]$_DFF_P_/D"),
    ("SRAM clock behind a buffer chain", bank("bank_late_sram", "bank_top_late_sram"), 1,
     "FAIL flat_timing/rbp_top/r10_sram_hold/SS: worst hold slack -"),
    ("merge loop at a 40 ps clock", bank("bank_fast", sdc="bank_fast"), 1, "FAIL flat_timing/rbp_top/r10_merge_loop_setup: worst setup slack -"),
    ("hold buffer inside the merge loop", bank("bank_hold_cell", "bank_top_hold_cell"), 1,
     "FAIL flat_timing/rbp_top/r10_merge_loop_hold_cells: 1 hold buffers among 4 cells of the loop, such as hold1"),
    ("no SRAM to time", flat("bank_absent", more=("--modes", "func", "--measure", "slack,r10")), 1,
     "FAIL flat_timing/rbp_top/r10_sram_hold/SS: no SRAM input pin is timed"),
    ("no merge loop to time", flat("bank_absent", more=("--modes", "func", "--measure", "slack,r10")), 1,
     "FAIL flat_timing/rbp_top/r10_merge_loop_setup: no path found"),
    ("hold report from complete figures", hold("good"), 0, "hold report written"),
    ("hold report without one corner", hold("missing_corner"), 1, "flat_shift_TT.txt is missing"),
    ("hold report without the partition's shift mode", hold("missing_mode"), 1, "port_shift_SS.txt is missing"),
    ("hold report without an rx_clk pair", hold("missing_pair"), 1, "no hold-checked path from rx_clk2 to itself"),
    ("hold report without one SRAM type", hold("missing_macro"), 1, "flat_shift_SS: no line for fakeram7_128x64"),
    ("hold report with an SRAM pin neither timed nor tied", hold("loose_macro_pin"), 1,
     "2 input pins of fakeram_256x64 (all) are neither timed nor tied, such as u_fakeram_256x64/addr_in[3]"),
    ("hold report with an unparsed line", hold("unparsed"), 1, "port_func_TT.txt, line 4: can't read"),
    ("hold pattern that names a flop", hold("flop_named_hold"), 1, "names cells that are no buffer or delay cell"),
    ("hand-off views complete", handoff("good"), 0, "hand-off views of rbp_port complete"),
    ("hand-off without the typical Liberty", handoff("missing_lib"), 1, "rbp_port_typical.lib is missing or empty"),
    ("hand-off Liberty of one corner written twice", handoff("same_corners"), 1, "the Liberty views of slow and fast hold the same timing"),
    ("hand-off SDC that sources a script", handoff("source_in_sdc"), 1, "rbp_port_func_1250.sdc needs commands beyond SDC"),
    ("hand-off SDC that calls a procedure of the constraints", handoff("procedure_in_sdc"), 1, "at_mean_arrival"),
    ("integration tables of a small top", tables("chains_small.json"), 0, "tables written"),
    ("integration tables without a chain trace", tables("no_such.json"), 1, "can't read the chains"),
    ("integration tables of a top without VSS straps", tables("chains_small.json", "tables_top_no_vss.def"), 1,
     "has 0 M7 straps of VSS"),
    ("skew held open as pending", flat("skewed", "port_skewed.v", "port_skewed.spef", more=("--modes", "func", "--pending", f"{FLAT}/pending_skew")),
     1, "OPEN flat_timing/rbp_top/skew/func/SS/core_clk/flat"),
]


def main():
    right = wrong = 0
    for name, command, code, words in RUNS:
        result = subprocess.run([sys.executable, *command], cwd=ROOT, capture_output=True, text=True)
        output = result.stdout + result.stderr
        if result.returncode == code and words in output:
            right += 1
            print(f"as expected: {name} (exit {code})")
        else:
            wrong += 1
            print(f"NOT as expected: {name}: exit {result.returncode} (wanted {code}), '{words}' {'found' if words in output else 'missing'}")
            print("    " + "\n    ".join(output.strip().splitlines()[-6:]))
    print(f"check cases: {right} as expected, {wrong} not")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
