#!/usr/bin/env python3
"""Times sampled repaired nets of the top with their repair buffers taken out, on the routed parasitics."""

import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import layout_data as data  # noqa: E402

SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
JOINT_BASE = 9000000


def verilog_name(token):
    return token.strip().lstrip("\\").strip()


def rewrite_verilog(source, target, removed, renamed):
    """Drops the removed instances and ties each pin on a renamed net to the net it is renamed to."""
    tokens = {}
    statements = re.split(r"(?<=;)", Path(source).read_text())
    for statement in statements:
        for token in re.findall(r"\.\w+\(([^()]*)\)", statement):
            name = verilog_name(token)
            if name in renamed.values() and name not in tokens:
                tokens[name] = token.strip() + (" " if token.strip().startswith("\\") else "")
    missing = set(renamed.values()) - tokens.keys()
    if missing:
        raise data.ReadError(f"the netlist never names {', '.join(sorted(missing)[:3])}")
    kept = []
    dropped = 0
    for statement in statements:
        head = re.match(r"\s*(\w+)\s+(\\\S+|[\w$\[\]]+)\s*\(", statement)
        if head and verilog_name(head[2]) in removed:
            dropped += 1
            continue

        if not head or head[1] in ("module", "wire", "input", "output", "inout", "assign"):
            kept.append(statement)
            continue

        # Bus pins of the macros and partitions list their nets in braces, so every net name is looked at.
        def swap(match):
            name = verilog_name(match[0])
            return tokens[renamed[name]] if name in renamed else match[0]
        start = head.end()
        kept.append(statement[:start] + re.sub(r"(?<![.\w\\$])(\\\S+\s|[A-Za-z_][\w$]*)", swap, statement[start:]))
    if dropped != len(removed):
        raise data.ReadError(f"{len(removed) - dropped} of the buffers to remove are not in {source}")
    Path(target).write_text("".join(kept))


def rewrite_spef(source, target, trees):
    """Merges each tree's nets into its first net, joining every removed buffer's input and output node."""
    lines = Path(source).read_text().splitlines(keepends=True)
    ids = {}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
            ids[data.plain(words[1])] = words[0]
    node_map = {}
    merged_into = {}
    buffer_ids = {}
    for tree in trees:
        root = ids[tree["net"]]
        for index, net in enumerate(tree["nets"][1:], 1):
            merged_into[ids[net]] = (root, index * 100000)
        for index, buffer in enumerate(tree["removed"]):
            buffer_ids[ids[buffer]] = f"{root}:{JOINT_BASE + index}"

    def rename(node):
        if node in node_map:
            return node_map[node]
        owner, _, rest = node.partition(":")
        result = node
        if owner in buffer_ids and rest:
            result = buffer_ids[owner]
        elif owner in merged_into and rest.isdigit():
            root, offset = merged_into[owner]
            result = f"{root}:{offset + int(rest)}"
        node_map[node] = result
        return result

    roots = {ids[tree["net"]] for tree in trees}
    sections = {}
    out = []
    current = None
    part = None
    for line in lines:
        if line.startswith("*D_NET"):
            current = line.split()[1]
            part = "head"
            if current in roots or current in merged_into:
                owner = current if current in roots else merged_into[current][0]
                sections.setdefault(owner, {"cap": 0.0, "conn": [], "caps": [], "res": []})
                sections[owner]["cap"] += float(line.split()[2])
                continue
            out.append(line)
            continue
        if current is None:
            out.append(line)
            continue
        words = line.split()
        if line.startswith("*CONN"):
            part = "conn"
        elif line.startswith("*CAP"):
            part = "cap"
        elif line.startswith("*RES"):
            part = "res"
        elif line.startswith("*END"):
            part = None
        mine = current in roots or current in merged_into
        if part in ("cap", "res") and len(words) >= 3 and words[0].isdigit():
            words = [words[0]] + [rename(word) for word in words[1:-1]] + [words[-1]]
            line = " ".join(words) + "\n"
        if not mine:
            out.append(line)
            if line.startswith("*END"):
                current = None
            continue
        owner = current if current in roots else merged_into[current][0]
        if part == "conn" and words and words[0] in ("*I", "*P"):
            if words[1].split(":")[0] not in buffer_ids:
                sections[owner]["conn"].append(line)
        elif part in ("cap", "res") and len(words) >= 3 and words[0].isdigit():
            sections[owner]["caps" if part == "cap" else "res"].append(words[1:])
        if line.startswith("*END"):
            current = None
    for root, section in sections.items():
        out.append(f"\n*D_NET {root} {section['cap']:.6g}\n*CONN\n")
        out.extend(section["conn"])
        out.append("*CAP\n")
        out.extend(f"{index} {' '.join(words)}\n" for index, words in enumerate(section["caps"], 1))
        out.append("*RES\n")
        out.extend(f"{index} {' '.join(words)}\n" for index, words in enumerate(section["res"], 1))
        out.append("*END\n")
    Path(target).write_text("".join(out))


SESSION = """
foreach lib $libs {{ read_liberty $lib }}
read_verilog {netlist}
link_design rbp_top
read_spef {spef}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
report_parasitic_annotation
proc pin_of {{name}} {{
    set pin [sta::find_pin $name]
    if {{$pin eq "NULL"}} {{ set pin [get_ports $name] }}
    return $pin
}}
foreach kind {{LOAD DRIVER}} names [list $loads $drivers] {{
    foreach name $names {{
        set pin [pin_of $name]
        puts "$kind $name [get_property $pin slack_max] [get_property $pin slew_max]"
    }}
}}
report_check_types -max_slew -violators
report_worst_slack -max
puts "SESSION DONE"
"""


def session(args, name, netlist, spef, loads, drivers):
    folder = Path(args.out)
    script = folder / f"{name}.tcl"
    libs = " ".join("{" + lib + "}" for lib in args.liberty)
    script.write_text(f"set libs {{{libs}}}\nset loads {{{' '.join(loads)}}}\nset drivers {{{' '.join(drivers)}}}\n"
                      + SESSION.format(netlist=netlist, spef=spef, sdc=args.sdc))
    log = folder / f"{name}.log"
    result = subprocess.run([args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)], capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode or "SESSION DONE" not in result.stdout:
        raise data.ReadError(f"{name} did not finish (see {log})")
    found = {}
    for kind, pin, slack, slew in re.findall(r"^(LOAD|DRIVER) (\S+) (\S+) (\S+)$", result.stdout, re.M):
        found[pin] = (float(slack), float(slew))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sample", required=True, help="sample_nets.json of repair_breakdown.py")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the slow corner's Liberty, partition view included")
    parser.add_argument("--slew-limit", type=float, default=320.0, help="ps, the Liberty's max_transition on data pins")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    trees = json.loads(Path(args.sample).read_text())
    removed = set()
    renamed = {}
    for tree in trees:
        tree["net"] = tree["nets"][0]
        tree["removed"] = tree["repair_cells"]
        removed |= set(tree["removed"])
        for net in tree["nets"][1:]:
            renamed[net] = tree["net"]
    rewrite_verilog(args.netlist, out / "unbuffered.v", removed, renamed)
    rewrite_spef(args.spef, out / "unbuffered.spef", trees)

    def pin_name(pin):
        instance, _, port = pin.rpartition("/")
        return port if instance == "PIN" else f"{instance}/{port}"
    loads = sorted({pin_name(load) for tree in trees for load in tree["loads"]})
    drivers = sorted({pin_name(tree["driver"]) for tree in trees})
    with ThreadPoolExecutor(2) as pool:
        before = pool.submit(session, args, "buffered", args.netlist, args.spef, loads, drivers)
        after = pool.submit(session, args, "unbuffered", out / "unbuffered.v", out / "unbuffered.spef", loads, drivers)
        before, after = before.result(), after.result()

    rows = []
    for tree in trees:
        pins = [pin_name(load) for load in tree["loads"]]
        lost = [pin for pin in pins if after[pin][0] == float("inf") and before[pin][0] != float("inf")]
        if lost:
            raise data.ReadError(f"{lost[0]} has no timed path once its buffers are out (see {out / 'unbuffered.log'})")
        worst_before = min(before[pin][0] for pin in pins)
        worst_after = min(after[pin][0] for pin in pins)
        slew_after = max(after[pin][1] for pin in pins)
        rows.append({"driver": tree["driver"], "driver_type": tree["driver_type"], "loads": len(pins),
                     "buffers": len(tree["removed"]), "manhattan_um": tree["manhattan_um"], "routed_um": tree["routed_um"],
                     "slack_before_ps": round(worst_before, 1), "slack_after_ps": round(worst_after, 1),
                     "slew_before_ps": round(max(before[pin][1] for pin in pins), 1), "slew_after_ps": round(slew_after, 1),
                     "needed": worst_after < 0 or slew_after > args.slew_limit})
    (out / "unbuffered.json").write_text(json.dumps(rows, indent=1))
    for row in rows:
        print(" ".join(f"{key}={value}" for key, value in row.items()))
    print(f"buffers still needed on {sum(row['needed'] for row in rows)} of {len(rows)} nets")


if __name__ == "__main__":
    try:
        main()
    except data.ReadError as error:
        sys.exit(f"unbuffer_sample: {error}")
