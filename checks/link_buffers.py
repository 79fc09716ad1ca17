#!/usr/bin/env python3
"""Holds every top port that meets a partition pin, straight or through one top buffer beside the port, to a
single buffer just inside the partition."""

import argparse
import fnmatch
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import kit_lefs, read_def, read_lef  # noqa: E402
from outcome import Outcome, run  # noqa: E402

# A buffer this close to the partition's pin gives the port the load that the constraints take for every
# port: about 20 um of wire and one cell input.
REACH_UM = 20.0


def buffer_behind(port, design, masters):
    """The one buffer that a partition port meets, with its distance from the pin, or a reason why there is none."""
    pin = design.pins.get(port)
    if pin is None:
        return None, f"the partition has no port {port}"
    cells = [(owner, name) for owner, name in design.nets.get(pin.net, []) if owner != "PIN"]
    if len(cells) != 1:
        return None, f"{port} meets {len(cells)} cell pins inside the partition"
    owner, name = cells[0]
    master = masters.get(design.components[owner].master)
    if master is None or not fnmatch.fnmatchcase(master.name, "BUF*"):
        return None, f"{port} meets {owner}/{name} ({design.components[owner].master}), which is no buffer"
    wanted = "A" if pin.direction == "INPUT" else "Y"
    if name != wanted:
        return None, f"{port} meets {owner}/{name}, not the buffer's {wanted}"
    cell = design.components[owner]
    return math.hypot(cell.x - pin.x, cell.y - pin.y), ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition", default="rbp_port", help="master name of the partition")
    parser.add_argument("--ports", default="rx*", help="top ports checked: the links")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro beyond the kit's")
    parser.add_argument("--pending")
    args = parser.parse_args()

    outcome = Outcome("link_buffers", "rbp_top", args.pending)
    masters = read_lef(kit_lefs() + args.lef)
    top = read_def(args.top_def)
    partition = read_def(args.partition_def)

    copies = {name for name, cell in top.components.items() if cell.master == args.partition}
    if not copies:
        outcome.cannot("ports", f"no instance of {args.partition} in {args.top_def}")
        return outcome.finish()

    nets_of = {}
    for net, pins in top.nets.items():
        for owner, _ in pins:
            nets_of.setdefault(owner, []).append(net)

    checked, faults, farthest, strip, strip_far = 0, [], 0.0, 0, 0.0
    for port, pin in sorted(top.pins.items()):
        if not fnmatch.fnmatchcase(port, args.ports):
            continue
        members = [(owner, name) for owner, name in top.nets.get(pin.net, []) if owner != "PIN"]
        # a top buffer beside the port, with the partition behind it
        if len(members) == 1 and members[0][0] not in copies:
            owner = members[0][0]
            cell = top.components[owner]
            if not fnmatch.fnmatchcase(cell.master, "BUF*"):
                continue
            other = [net for net in nets_of.get(owner, []) if net != pin.net]
            behind = [(o, n) for net in other for o, n in top.nets[net] if o != owner and o != "PIN"]
            if not behind or any(o not in copies for o, _ in behind):
                continue
            distance = math.hypot(cell.x - pin.x, cell.y - pin.y)
            strip += 1
            if distance > REACH_UM:
                faults.append(f"{port}: its top buffer {owner} stands {distance:.1f} um from the pin")
            strip_far = max(strip_far, distance)
            members = behind
        if not members or any(owner not in copies for owner, _ in members):
            continue
        for owner, name in members:
            distance, reason = buffer_behind(name, partition, masters)
            checked += 1
            if reason:
                faults.append(f"{port}: {reason}")
            elif distance > REACH_UM:
                faults.append(f"{port}: the buffer behind {owner}/{name} stands {distance:.1f} um from the pin")
            else:
                farthest = max(farthest, distance)

    if checked == 0:
        outcome.cannot("ports", "no top port meets a partition pin alone")
    elif faults:
        outcome.item("ports", False, f"{len(faults)} of {checked} partition pins behind top ports lack a single buffer within "
                     f"{REACH_UM:g} um: {'; '.join(faults[:3])}")
    else:
        outcome.item("ports", True, f"{checked} partition pins behind top ports, each met by one buffer at most "
                   f"{farthest:.1f} um from the pin (at most {REACH_UM:g}); {strip} of the ports meet a top buffer first, "
                   f"at most {strip_far:.1f} um from the port")
    return outcome.finish()


if __name__ == "__main__":
    run(main)
