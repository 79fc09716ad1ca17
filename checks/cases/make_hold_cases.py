#!/usr/bin/env python3
"""Writes the raw hold figures of the hold report's cases in hold/: one complete set and sets with a fault each."""

import shutil
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent / "hold"
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from hold_report import CLOCKS, CORNERS, LEVELS, LOCKUP_LATCHES, MACRO_GROUPS, MODES  # noqa: E402

SLACK = {"SS": 30.0, "TT": 20.0, "FF": 10.0}


def timing(level, mode, corner):
    clocks = CLOCKS[level, mode]
    lines = [f"HOLD_CLOCKS {' '.join(clocks)}"]
    for launch in clocks:
        for capture in clocks:
            if launch == capture:
                lines.append(f"HOLD_PAIR {launch} {capture} {SLACK[corner]:.1f} first_{launch}/QN second_{launch}/SI")
            else:
                lines.append(f"HOLD_PAIR {launch} {capture} none")
    for macro, side in MACRO_GROUPS[level]:
        lines.append(f"HOLD_MACRO {macro} {side} 2 20 18 0 {SLACK[corner] + 40:.1f} writer/QN u_{macro}/wd_in[0]")
    if mode == "shift":
        launch, capture = clocks[1], clocks[-1]
        for latch in range(LOCKUP_LATCHES[level]):
            name = f"u_port{latch}/scan_lockup_1_ring_clk"
            lines.append(f"HOLD_LOCKUP {name} in {launch} {launch} {SLACK[corner] + 20:.1f} last/QN {name}/D")
            lines.append(f"HOLD_LOCKUP {name} out {launch} {capture} 4990.0 {name}/Q first/SI")
    return lines + ["HOLD_DONE"]


def cells(level):
    lines = [f"CELLS_BLOCK {'fakeregfile_64x64' if level == 'rbp_port' else 'rbp_port'}"] * 4
    lines += ["CELLS_LOGIC 1000 200.000", "CELLS_HOLD HB1xp67_ASAP7_75t_R 40 0.05832",
              "CELLS_HOLD BUFx2_ASAP7_75t_R 5 0.07290", "CELLS_OTHER_DELAY HB1xp67_ASAP7_75t_R 3 0.05832", "CELLS_DONE"]
    return lines


def complete():
    files = {f"cells_{level}": cells(level) for level in ("rbp_port", "rbp_top")}
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                files[f"{level}_{mode}_{corner}"] = timing(level, mode, corner)
    return files


def write(name, files):
    folder = HERE / name / "raw"
    shutil.rmtree(HERE / name, ignore_errors=True)
    folder.mkdir(parents=True)
    for file, lines in files.items():
        (folder / f"{file}.txt").write_text("\n".join(lines) + "\n")


def main():
    write("good", complete())

    files = complete()
    del files["flat_shift_TT"]
    write("missing_corner", files)

    files = complete()
    for corner in CORNERS:
        del files[f"port_shift_{corner}"]
    write("missing_mode", files)

    files = complete()
    files["flat_func_FF"] = [line.replace("HOLD_PAIR rx_clk2 rx_clk2 10.0 first_rx_clk2/QN second_rx_clk2/SI",
                                          "HOLD_PAIR rx_clk2 rx_clk2 none") for line in files["flat_func_FF"]]
    write("missing_pair", files)

    files = complete()
    files["flat_shift_SS"] = [line for line in files["flat_shift_SS"] if not line.startswith("HOLD_MACRO fakeram7_128x64")]
    write("missing_macro", files)

    files = complete()
    files["flat_func_SS"] = [line.replace("HOLD_MACRO fakeram_256x64 all 2 20 18 0", "HOLD_MACRO fakeram_256x64 all 2 20 18 2")
                             for line in files["flat_func_SS"]]
    files["flat_func_SS"].insert(-1, "HOLD_LOOSE fakeram_256x64 all u_fakeram_256x64/addr_in[3]")
    write("loose_macro_pin", files)

    files = complete()
    files["port_func_TT"].insert(3, "HOLD_PAIR core_clk rx_clk -")
    write("unparsed", files)

    files = complete()
    files["cells_rbp_top"].insert(5, "CELLS_HOLD DFFHQNx1_ASAP7_75t_R 2 0.29160")
    write("flop_named_hold", files)


if __name__ == "__main__":
    main()
