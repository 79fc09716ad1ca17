#!/usr/bin/env python3
"""Prints the recovery figures of one build as reST tables."""

import argparse
import json
import sys
from pathlib import Path


def table(header, rows):
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule, ""])


def load(out, name):
    path = out / name
    if not path.is_file():
        sys.exit(f"recovery_tables: {path} is missing")
    return json.loads(path.read_text())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="RECOVERY_OUT of the build")
    args = parser.parse_args()
    out = Path(args.out)
    breakdown = load(out, "breakdown.json")
    power = load(out, "power_groups.json")
    scan = load(out, "scan_link_hold.json")
    unbuffered = load(out, "unbuffer/unbuffered.json")

    print("Cells and area by origin\n")
    levels = breakdown["levels"]
    origins = list(dict.fromkeys(origin for level in levels.values() for origin in level))
    rows = []
    for origin in origins:
        row = [origin]
        for level in levels.values():
            entry = level.get(origin, {"cells": 0, "area_um2": 0.0})
            row += [entry["cells"], f"{entry['area_um2']:.1f}"]
        rows.append(row)
    print(table(["origin"] + [f"{name} {what}" for name in levels for what in ("cells", "um2")], rows))

    repair = breakdown["repair"]
    print(f"Repaired nets {repair['repaired_nets']}, setup and slew repair cells {repair['repair_cells_total']}, "
          f"{repair['repair_cells_on_trees']} of them buffers on the repaired nets\n")
    print(table(["cell name (repair step)", "cells"], [[name, count] for name, count in repair["repair_cells_by_step"].items()]))
    drivers = list(repair["drivers"].items())[:12]
    print(table(["driver", "nets", "repair cells", "nets with 1-3 loads"],
                [[name, row["nets"], row["repair_cells"], row["one_to_three_loads"]] for name, row in drivers]))
    print(table(["length um", "nets by Manhattan reach", "repair cells", "nets by routed length"],
                [[name, row["nets_manhattan"], row["repair_cells_manhattan"], row["nets_routed"]]
                 for name, row in repair["lengths"].items()]))
    layers = [layer for layer in repair["layers_repaired"] if layer.startswith("M")]
    print(table(["nets"] + layers + ["routed um"],
                [["repaired"] + [repair["layers_repaired"][layer] for layer in layers] + [repair["layers_repaired"]["total_um"]],
                 ["all signal"] + [repair["layers_all_signal"][layer] for layer in layers] + [repair["layers_all_signal"]["total_um"]]]))
    print(table(["long nets (>100 um): driver -> loads", "nets"], [[route, count] for route, count in list(repair["long_routes"].items())[:10]]))

    print(table(["nets", "count", "routed um", "R ohm/um", "C fF/um", "stock R error %", "stock C error %"],
                [[name, row["nets"], row["routed_um"], row["r_ohm_per_um"], row["c_ff_per_um"], row["stock_r_error_pct"],
                  row["stock_c_error_pct"]] for name, row in breakdown["wire_model"].items()]))
    print(table(["layer", "R ohm/um", "C fF/um"], [[layer, row["r_ohm_per_um"], row["c_ff_per_um"]]
                                                   for layer, row in breakdown["layer_fit"].items()]))

    needed = sum(row["needed"] for row in unbuffered)
    print(f"Sampled nets: {len(unbuffered)}, buffers still needed on {needed}\n")
    print(table(["driver", "type", "um", "buffers", "slack before", "slack after", "slew after"],
                [[row["driver"][:48], row["driver_type"], row["manhattan_um"], row["buffers"], row["slack_before_ps"],
                  row["slack_after_ps"], row["slew_after_ps"]] for row in unbuffered]))

    for name, level in power.items():
        print(f"Power of {name}: {level['check']}; groups add up to {level['sum_of_groups_mw']} mW against {level['power_mw']} mW\n")
        print(table(["group", "cells", "internal", "switching", "leakage", "stated", "total mW"],
                    [[group, row["cells"], row["internal"], row["switching"], row["leakage"], row["stated"], row["total"]]
                     for group, row in level["groups"].items()]))
        print(table(["Vt", "internal", "switching", "leakage"],
                    [[vt, row.get("internal", 0), row.get("switching", 0), row.get("leakage", 0)] for vt, row in level["by_vt"].items()]))

    bins = list(next(iter(scan["chains"].values()))["bins"])
    print(table(["chain", "links", "hold cells", "links with hold", "same leaf", "other leaf", "hold cells same leaf"] + bins,
                [[chain, row["links"], row["hold_cells"], row["links_with_hold"], row["same_leaf"], row["other_leaf"],
                  row["hold_same_leaf"]] + [f"{row['bins'][name]}/{row['bins_with_hold'][name]}" for name in bins]
                 for chain, row in scan["chains"].items()]))


if __name__ == "__main__":
    main()
