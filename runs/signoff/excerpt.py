#!/usr/bin/env python3
"""Writes the excerpts in runs/signoff from the output of one make signoff run."""

import argparse
import re
from pathlib import Path

LONG = 300


def cut(line):
    return line if len(line) <= LONG else line[:LONG] + " [...]"


def signoff_block(lines, level):
    """The sign-off command's lines for one level, from its first line to its verdict."""
    start = next(i for i, line in enumerate(lines) if line.startswith(f"signoff ") and f": {level} (" in line)
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("SIGNOFF "))
    block = [line for line in lines[start:end + 1] if not re.match(r"^\S+\s+lock\s", line)]
    return [cut(line.replace(str(Path.cwd()) + "/", "")) for line in block]


def own_checks(lines):
    """Own check items, the scan and four-state verdicts, the unit test and the seeds' summary."""
    keep = []
    for line in lines:
        if re.match(r"^(PASS|FAIL|OPEN) \S+/", line):
            if re.search(r"/u_port[123]\b|/shift/\w+/scan_clk", line):
                continue
            keep.append(cut(line))
        elif re.match(r"^(floorplan_scan|cell_share|link_buffers|flat_timing|cell_growth) \S+: ", line):
            keep.append(line)
        elif re.match(r"^(SCAN|XCHECK) (PASS|FAIL)|^scan chains of .*: (PASS|FAIL)|^xcheck: ", line):
            keep.append(cut(line))
        elif re.match(r"^(\d ports|ports of mask \d+|\d ports, no snoop): ", line):
            keep.append(line)
        elif re.match(r"^lowest [0-9.]+ Gb/s at seed|^FAIL: \d+ of 48 runs", line):
            keep.append(line)
    return keep


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="the output of make signoff")
    parser.add_argument("--release", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--status", required=True, help="make's exit status")
    parser.add_argument("--out", default="runs/signoff")
    parser.add_argument("--build", help="the folder that the checkout's build link pointed to, written build")
    args = parser.parse_args()

    text = Path(args.log).read_text(errors="replace")
    if args.build:
        text = text.replace(args.build.rstrip("/"), "build")
    lines = text.splitlines()
    source = (f"make signoff SIGNOFF_FLAGS=--record at commit {args.commit} in a clean checkout with an empty build "
              f"folder; runs/release_{args.release.replace('.', '_')}.rst")
    out = Path(args.out)
    for level in ("rbp_port", "rbp_port_1250", "rbp_top", "rbp_top_1250"):
        head = (f"Sign-off run of {level} in release {args.release} ({source}); lines as the command printed them "
                f"(long notes cut at {LONG} characters); the lock line, not applicable in a checkout without the "
                f"locked limits beside it, is left out; the build folder, a link in that checkout, is written build/; "
                f"written by runs/signoff/excerpt.py")
        (out / f"{level}.txt").write_text("\n".join([head, ""] + signoff_block(lines, level)) + "\n")
    head = (f"Own checks of release {args.release}, from {source}; lines as the scripts printed them (the items of "
            f"partitions u_port1 to u_port3 and of scan_clk trees in shift mode, which repeat u_port0's and func's, "
            f"are left out; make ended with exit status {args.status}); written by runs/signoff/excerpt.py")
    (out / "own_checks.txt").write_text("\n".join([head, ""] + own_checks(lines)) + "\n")


if __name__ == "__main__":
    main()
