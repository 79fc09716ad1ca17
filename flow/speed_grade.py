#!/usr/bin/env python3
"""Design files of a speed grade: a copy of a level's design file with core_clk's period and target changed.

The sign-off command hands the first clock's period to the bench as +period_ns, so a grade's design file is all
that sets the bench's core period. Generated files name this script in the Makefile target that writes them.

    speed_grade.py SOURCE.json OUT.json --core-period-ns 0.8
    speed_grade.py SOURCE.json OUT.json --core-period-ns 0.8 --check   # fail if OUT is not what SOURCE gives
"""
import argparse
import json
import sys


def grade(source, period_ns):
    design = json.loads(source)
    clocks = design.get("clocks") or []
    if not clocks or clocks[0].get("port") != "core_clk":
        raise SystemExit("FAIL: the first clock of the design file is not core_clk")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--core-period-ns", type=float, required=True)
    parser.add_argument("--check", action="store_true", help="compare instead of writing")
    args = parser.parse_args()
    with open(args.source) as f:
        text = grade(f.read(), args.core_period_ns)
    if args.check:
        try:
            with open(args.out) as f:
                current = f.read()
        except OSError as error:
            print(f"FAIL: {args.out}: {error}")
            return 1
        if current != text:
            print(f"FAIL: {args.out} is not what {args.source} gives at {args.core_period_ns} ns; run make designs")
            return 1
        print(f"PASS: {args.out} follows {args.source} at {args.core_period_ns} ns")
        return 0
    with open(args.out, "w") as f:
        f.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
