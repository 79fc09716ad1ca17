#!/usr/bin/env python3
"""Hold cells on the scan links of each chain, and the clock arrival difference across each link at the fast corner."""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_data as data  # noqa: E402

BINS = [(-1e9, -20), (-20, -10), (-10, 0), (0, 5), (5, 10), (10, 20), (20, 1e9)]
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^DLL")
PORT_BIT = re.compile(r"scan_(in|out)\[(\d+)\]$")


def bin_name(low, high):
    if low < -1e8:
        return f"<{high}"
    if high > 1e8:
        return f">{low}"
    return f"{low} to {high}"


BIN_NAMES = [bin_name(*pair) for pair in BINS]


class Level:
    def __init__(self, def_file, synth, eco_synth, lefs, macros, cache, name):
        self.masters = data.read_lef(lefs)
        self.layout = data.read_def(def_file, cache)
        before = data.synthesized(synth)
        eco = data.synthesized(eco_synth) - before if eco_synth else set()
        self.origin = data.origins(self.layout, before, set(macros), eco)
        self.driver = {}
        self.net_at = {}
        for net, pins in self.layout.nets.items():
            for instance, pin in pins:
                self.net_at[(instance, pin)] = net
                if self.is_output(instance, pin):
                    self.driver[net] = (instance, pin)

    def master(self, instance):
        return self.layout.cells[instance][0] if instance != "PIN" else ""

    def is_output(self, instance, pin):
        if instance == "PIN":
            return self.layout.ports.get(pin, ("INPUT",))[0] == "INPUT"
        return self.masters[self.master(instance)][2].get(pin) == "OUTPUT"

    def captures(self):
        """Scan inputs: flop SI, lockup latch D, partition and port scan pins."""
        for instance, (master, _, _) in self.layout.cells.items():
            if SCAN_FLOP.match(master):
                yield instance, "SI"
            elif LATCH.match(master) and instance.startswith("scan_lockup_"):
                yield instance, "D"
            elif master == "rbp_port":
                for pin in self.masters[master][2]:
                    if PORT_BIT.match(pin) and pin.startswith("scan_in"):
                        yield instance, pin
        for port in self.layout.ports:
            if PORT_BIT.match(port) and port.startswith("scan_out"):
                yield "PIN", port

    def trace_back(self, instance, pin):
        """Launch point of the link into one scan input, and the cells passed on the way."""
        passed = []
        net = self.net_at.get((instance, pin))
        for _ in range(100):
            driver = self.driver.get(net)
            if driver is None:
                return None, passed
            source, source_pin = driver
            master = self.master(source)
            if source == "PIN" or SCAN_FLOP.match(master) or LATCH.match(master) or master == "rbp_port":
                return driver, passed
            inputs = [name for name, direction in self.masters[master][2].items() if direction == "INPUT"]
            if len(inputs) != 1:
                return driver, passed
            passed.append(source)
            net = self.net_at.get((source, inputs[0]))
        return None, passed

    def clock_leaf(self, instance):
        net = self.net_at.get((instance, "CLK"))
        driver = self.driver.get(net)
        return driver[0] if driver else None


def links_of(level):
    links = []
    for capture in level.captures():
        launch, passed = level.trace_back(*capture)
        if launch is None:
            continue
        if launch[0] != "PIN" and SCAN_FLOP.match(level.master(launch[0])) and launch[1] != "QN":
            continue
        links.append({"launch": launch, "capture": capture, "cells": passed,
                      "hold": sum(1 for cell in passed if level.origin.get(cell) == "hold repair")})
    return links


def chains_of(top, top_links):
    """Chain index of every top link and of the partition's own links, by walking each chain from its scan_in port."""
    following = {link["launch"]: link for link in top_links}
    chain_of = {}
    for port in sorted(top.layout.ports, key=lambda name: (len(name), name)):
        found = PORT_BIT.match(port)
        if not found or found[1] != "in":
            continue
        chain = int(found[2])
        point = ("PIN", port)
        for _ in range(100000):
            link = following.get(point)
            if link is None or id(link) in chain_of:
                break
            chain_of[id(link)] = chain
            instance, pin = link["capture"]
            if instance == "PIN":
                break
            master = top.master(instance)
            if master == "rbp_port":
                point = (instance, pin.replace("scan_in", "scan_out"))
            elif LATCH.match(master):
                point = (instance, "Q")
            else:
                point = (instance, "QN")
    return chain_of


def read_arrivals(path):
    """{pin: (early ps, late ps)} from the ARRIVAL lines of a timing session; the scan clocks win over others."""
    arrivals = {}
    text = Path(path).read_text()
    for clock, pin, early, late in re.findall(r"^ARRIVAL (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        if pin not in arrivals or clock.startswith("scan"):
            arrivals[pin] = (float(early), float(late))
    if not arrivals:
        raise data.ReadError(f"{path} has no ARRIVAL lines")
    return arrivals


def endpoint_flop(top, port, point, side, partition):
    """The flop (as a flat name) behind a link end: itself, or the partition's first or last flop of that chain."""
    instance, pin = point
    if instance == "PIN":
        return None, None
    if top.master(instance) == "rbp_port":
        chain = PORT_BIT.match(pin)[2]
        inner = partition["last" if side == "launch" else "first"].get(chain)
        if inner is None:
            return None, None
        return f"{instance}/{inner}", (instance, port.clock_leaf(inner))
    return instance, (None, top.clock_leaf(instance))


def summarise(rows):
    table = {}
    for row in rows:
        entry = table.setdefault(row["chain"], {"links": 0, "hold_cells": 0, "links_with_hold": 0, "timed": 0,
                                                "bins": Counter(), "bins_with_hold": Counter(), "same_leaf": 0,
                                                "other_leaf": 0, "hold_same_leaf": 0, "hold_other_leaf": 0})
        entry["links"] += 1
        entry["hold_cells"] += row["hold"]
        entry["links_with_hold"] += row["hold"] > 0
        if row["difference_ps"] is not None:
            entry["timed"] += 1
            name = next(bin_name(low, high) for low, high in BINS if low <= row["difference_ps"] < high)
            entry["bins"][name] += 1
            entry["bins_with_hold"][name] += row["hold"]
        if row["same_leaf"] is not None:
            key = "same_leaf" if row["same_leaf"] else "other_leaf"
            entry[key] += 1
            entry["hold_" + key] += row["hold"]
    for entry in table.values():
        entry["bins"] = {name: entry["bins"].get(name, 0) for name in BIN_NAMES}
        entry["bins_with_hold"] = {name: entry["bins_with_hold"].get(name, 0) for name in BIN_NAMES}
    return dict(sorted(table.items(), key=lambda item: str(item[0])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-synth", required=True, help="synthesized netlists, the ECO's after a +")
    parser.add_argument("--port-def", required=True)
    parser.add_argument("--port-synth", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--arrivals", required=True, help="log of a fast-corner shift-mode session with ARRIVAL lines")
    parser.add_argument("--cache")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base, _, eco = args.top_synth.partition("+")
    top = Level(args.top_def, base.split(","), eco.split(",") if eco else [], args.lef,
                ["rbp_port", "fakeram7_64x256", "fakeram7_128x64", "fakeram_256x64", "fakeram7_256x32"], args.cache, "rbp_top")
    port = Level(args.port_def, args.port_synth.split(","), [], args.lef, ["fakeregfile_64x64"], args.cache, "rbp_port")
    arrivals = read_arrivals(args.arrivals)

    top_links = links_of(top)
    port_links = links_of(port)
    chain_of = chains_of(top, top_links)

    # Partition chains: the first and last flop of each, from its own scan ports
    partition = {"first": {}, "last": {}}
    port_chain = {}
    for link in port_links:
        launch, capture = link["launch"], link["capture"]
        if launch[0] == "PIN" and PORT_BIT.match(launch[1]):
            partition["first"][PORT_BIT.match(launch[1])[2]] = capture[0]
        if capture[0] == "PIN":
            partition["last"][PORT_BIT.match(capture[1])[2]] = launch[0]
    following = {link["launch"]: link for link in port_links}
    for chain in sorted(partition["first"]):
        point = ("PIN", f"scan_in[{chain}]")
        for _ in range(100000):
            link = following.get(point)
            if link is None or id(link) in port_chain:
                break
            port_chain[id(link)] = chain
            instance, pin = link["capture"]
            if instance == "PIN":
                break
            point = (instance, "Q" if LATCH.match(port.master(instance)) else "QN")

    rows = []
    for link in top_links:
        chain = chain_of.get(id(link), "unchained")
        launch, launch_leaf = endpoint_flop(top, port, link["launch"], "launch", partition)
        capture, capture_leaf = endpoint_flop(top, port, link["capture"], "capture", partition)
        rows.append(row_of(f"top {chain}", link, launch, capture, launch_leaf, capture_leaf, arrivals))
    for copy in range(4):
        for link in port_links:
            chain = port_chain.get(id(link), "unchained")
            launch = None if link["launch"][0] == "PIN" else f"u_port{copy}/{link['launch'][0]}"
            capture = None if link["capture"][0] == "PIN" else f"u_port{copy}/{link['capture'][0]}"
            rows.append(row_of(f"u_port{copy} chain {chain}", link, launch, capture,
                               (copy, port.clock_leaf(link["launch"][0])) if launch else None,
                               (copy, port.clock_leaf(link["capture"][0])) if capture else None, arrivals))

    result = {"arrivals": args.arrivals, "difference": "capture minus launch clock arrival, early (min) at each clock pin",
              "chains": summarise(rows),
              "unchained_top_links": sum(1 for row in rows if row["chain"] == "top unchained")}
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_links.json").write_text(json.dumps(rows, indent=0))
    (out / "scan_link_hold.json").write_text(json.dumps(result, indent=1))
    print(json.dumps(result, indent=1))


def row_of(chain, link, launch, capture, launch_leaf, capture_leaf, arrivals):
    difference = None
    late = None
    if launch and capture and f"{launch}/CLK" in arrivals and f"{capture}/CLK" in arrivals:
        difference = round(arrivals[f"{capture}/CLK"][0] - arrivals[f"{launch}/CLK"][0], 1)
        late = round(arrivals[f"{capture}/CLK"][1] - arrivals[f"{launch}/CLK"][0], 1)
    same = None
    if launch_leaf and capture_leaf and launch_leaf[1] and capture_leaf[1]:
        same = launch_leaf == capture_leaf
    return {"chain": chain, "launch": launch or "/".join(link["launch"]), "capture": capture or "/".join(link["capture"]),
            "cells": len(link["cells"]), "hold": link["hold"], "difference_ps": difference, "late_minus_early_ps": late,
            "same_leaf": same}


if __name__ == "__main__":
    try:
        main()
    except data.ReadError as error:
        sys.exit(f"scan_link_hold: {error}")
