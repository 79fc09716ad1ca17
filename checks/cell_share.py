#!/usr/bin/env python3
"""Measures the hold buffers' share of cell area and the SLVT share of cells in a level's final layout."""

import argparse
import fnmatch
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import kit_lefs, read_def, read_lef  # noqa: E402
from outcome import Outcome, run  # noqa: E402

HOLD_AREA_PCT = {"rbp_port": 8.0, "rbp_top": 10.0}
SLVT_PCT = 28.0


def logic_cells(design, masters):
    """The placed standard cells that hold logic: no macros, fill, decap or taps."""
    return [c for c in design.components.values() if not masters[c.master].kind.startswith("BLOCK") and not masters[c.master].physical]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(HOLD_AREA_PCT))
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--partition-def", help="at the top, the partition's final DEF, counted once for each of its copies")
    parser.add_argument("--hold", default="hold[0-9]*", help="instance names of the hold buffers, as the repair names them")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro beyond the kit's")
    parser.add_argument("--pending")
    args = parser.parse_args()

    outcome = Outcome("cell_share", args.level, args.pending)
    masters = read_lef(kit_lefs() + args.lef)
    design = read_def(args.def_file)
    unknown = sorted({c.master for c in design.components.values()} - masters.keys())
    if unknown:
        outcome.cannot("masters", f"no LEF for {', '.join(unknown[:4])}")
        return outcome.finish()
    cells = logic_cells(design, masters)
    if not cells:
        outcome.cannot("cells", f"{args.def_file} places no standard cell")
        return outcome.finish()

    area = sum(masters[c.master].area for c in cells)
    held = [c for c in cells if fnmatch.fnmatchcase(c.name, args.hold)]
    share = 100.0 * sum(masters[c.master].area for c in held) / area
    limit = HOLD_AREA_PCT[args.level]
    # Port buffers sized down to delay cells carry the cell type of a hold buffer but not its name, and are not counted.
    others = sum(c.master.startswith("HB") for c in cells) - sum(c.master.startswith("HB") for c in held)
    outcome.item("hold_buffers", share < limit, f"{len(held)} hold buffers, {share:.2f}% of {area:.0f} um2 of cells "
                 f"(under {limit:g}%), beside {others} other delay cells")

    slvt = sum(c.master.endswith("_SL") for c in cells)
    share = 100.0 * slvt / len(cells)
    outcome.item("slvt", share <= SLVT_PCT, f"{slvt} of {len(cells)} cells, {share:.2f}% (at most {SLVT_PCT:g}%)")

    if args.partition_def:
        part = read_def(args.partition_def)
        unknown = sorted({c.master for c in part.components.values()} - masters.keys())
        if unknown:
            outcome.cannot("slvt_all_levels", f"no LEF for {', '.join(unknown[:4])}")
            return outcome.finish()
        copies = sum(c.master == "rbp_port" for c in design.components.values())
        inner = logic_cells(part, masters)
        total = len(cells) + copies * len(inner)
        slvt += copies * sum(c.master.endswith("_SL") for c in inner)
        share = 100.0 * slvt / total
        outcome.item("slvt_all_levels", copies > 0 and share <= SLVT_PCT,
                     f"{slvt} of {total} cells in the top and {copies} partitions, {share:.2f}% (at most {SLVT_PCT:g}%)")
    return outcome.finish()


if __name__ == "__main__":
    run(main)
