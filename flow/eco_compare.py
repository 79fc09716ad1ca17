#!/usr/bin/env python3
"""Next state of every register of a patched layout's netlist against the synthesized netlist of the patched
RTL, on random patterns of the registers, ports and macro outputs. A simulation, not a proof."""

import argparse
import sys

import eco_netlist as eco


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the patched layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="instance prefix of the registers that the ECO added")
    parser.add_argument("--patterns", type=int, default=1024)
    args = parser.parse_args()

    cells = eco.read_lefs(args.lef)
    functions = eco.read_functions(args.liberty)
    synth = eco.Netlist(args.synth, cells)
    layout = eco.Netlist(args.layout, cells)

    # registers that the ECO added carry the prefix and their key with punctuation replaced
    synth_registers = {eco.register_key(n): n for n in synth.instances if synth.kind(n) == "register"}
    added = {args.prefix + eco.key_net(key): key for key in synth_registers}
    plain_key = eco.register_key
    eco.register_key = lambda name: added.get(name, plain_key(name))
    try:
        synth_values = synth.simulate(functions, args.patterns)
        layout_values = layout.simulate(functions, args.patterns)
        layout_registers = {eco.register_key(n): n for n in layout.instances if layout.kind(n) == "register"}
    finally:
        eco.register_key = plain_key

    compared = 0
    differ = []
    for key, inst in sorted(synth_registers.items()):
        net = synth.instances[inst][1].get("D")
        if net is None:
            continue
        if key not in layout_registers:
            differ.append(f"{key}: not in the layout")
            continue
        layout_net = layout.instances[layout_registers[key]][1].get("D")
        compared += 1
        if synth_values[net] != layout_values.get(layout_net):
            differ.append(f"{key}: next state differs")
    for line in differ[:20]:
        print(f"FAIL {line}")
    print(f"eco compare: {compared} registers, {len(differ)} differ on {args.patterns} random patterns")
    return 1 if differ or compared == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
