#!/usr/bin/env python3
"""Writes the parasitics and netlists of the small flat-timing cases in flat/."""

import re
from pathlib import Path

HERE = Path(__file__).resolve().parent / "flat"
HEADER = ['*SPEF "IEEE 1481-1998"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
          '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"', '*DIVIDER /', '*DELIMITER :', '*BUS_DELIMITER [ ]',
          '*T_UNIT 1 PS', '*C_UNIT 1 FF', '*R_UNIT 1 OHM', '*L_UNIT 1 HENRY', '']


def escaped(name):
    return re.sub(r"([.\[\]$])", r"\\\1", name)


def node(end):
    """A port is written @name, an instance pin instance:pin, and the instance's name is escaped."""
    if end.startswith("@"):
        return end[1:]
    instance, colon, pin = end.rpartition(":")
    return f"{escaped(instance)}:{pin}" if colon else escaped(end)


def spef(design, nets):
    """nets: (name, driver, loads, total cap in fF, resistance to each load in ohm); a port is written @name."""
    lines = [HEADER[0], f'*DESIGN "{design}"'] + HEADER[1:]
    for name, driver, loads, cap, resistance in nets:
        lines += [f"*D_NET {name} {cap:g}", "*CONN"]
        for end, way in [(driver, "I" if driver.startswith("@") else "O")] + [(load, "O" if load.startswith("@") else "I") for load in loads]:
            lines.append(f"*P {end[1:]} {way}" if end.startswith("@") else f"*I {node(end)} {way}")
        lines += ["*CAP", f"1 {node(driver)} {cap / 2 if loads else cap:g}"]
        lines += [f"{at + 2} {node(load)} {cap / 2 / len(loads):g}" for at, load in enumerate(loads)]
        lines += ["*RES"] + [f"{at + 1} {node(driver)} {node(load)} {resistance:g}" for at, load in enumerate(loads)]
        lines += ["*END", ""]
    return "\n".join(lines)


TOP = [
    ("core_clk", "@core_clk", ["u_gate:CLK", "u_port0:core_clk"], 1.0, 20),
    ("rx_clk0", "@rx_clk0", ["u_port0:rx_clk"], 0.6, 20),
    ("scan_en", "@scan_en", ["u_gate:SE"], 0.4, 20),
    ("enable", "@enable", ["u_gate:ENA"], 0.4, 20),
    ("d", "@d", ["u_input:D"], 0.4, 20),
    ("gated_clk", "u_gate:GCLK", ["u_input:CLK"], 0.4, 20),
    ("n1", "u_input:QN", ["u_port0:d"], 0.8, 20),
    ("q", "u_port0:q", ["@q"], 0.6, 20),
]

PORT = [
    ("core_clk", "@core_clk", ["u_first:CLK", "u_second:CLK"], 0.8, 20),
    ("rx_clk", "@rx_clk", ["u_link:CLK"], 0.4, 20),
    ("d", "@d", ["u_first:D"], 0.4, 20),
    ("n1", "u_first:QN", ["u_second:D"], 0.6, 20),
    ("n2", "u_second:QN", ["u_link:D"], 0.6, 20),
    ("q", "u_link:QN", ["@q"], 0.4, 20),
]

# u_second's clock behind a chain of buffers
CHAIN = 12
SKEWED = [net for net in PORT if net[0] != "core_clk"] + [
    ("core_clk", "@core_clk", ["u_first:CLK", "u_delay0:A"], 0.8, 20)] + [
    (f"late{at + 1}", f"u_delay{at}:Y", [f"u_delay{at + 1}:A" if at + 1 < CHAIN else "u_second:CLK"], 0.4, 20) for at in range(CHAIN)]

# the partition's core_clk wire long and loaded, so its slew at the flops is far over the limit
SLOW = [net for net in PORT if net[0] != "core_clk"] + [("core_clk", "@core_clk", ["u_first:CLK", "u_second:CLK"], 80.0, 3000)]

# u_link's clock pin tied low
UNCLOCKED = [net for net in PORT if net[0] != "rx_clk"] + [("stuck", "u_tie:L", ["u_link:CLK"], 0.4, 20)]

PORT_SKEWED_V = """module rbp_port (core_clk, rx_clk, d, q);
  input core_clk;
  input rx_clk;
  input d;
  output q;
  wire n1;
  wire n2;
{wires}
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(core_clk), .D(d), .QN(n1));
{buffers}
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(late{chain}), .D(n1), .QN(n2));
  DFFHQNx1_ASAP7_75t_R u_link (.CLK(rx_clk), .D(n2), .QN(q));
endmodule
"""

# The top with a staging bank's merge loop, one SRAM and a tied strap
# hold2 and hold3 lie beside the loop, on its enable and on its observer, and must not be counted in it.
# The spare input is read by nothing, and its pin's own wire is extracted.
BANK = "u_staging.g_bank[0].u_bank"
TAIL = f"{BANK}.new_tail_register[0]$_DFF_P_"
MERGE = f"{BANK}.merge_register[0]$_DFFE_PP_"
SRAM = f"{BANK}.g_row[0].u_left.u_macro"
STRAP = "u_ring.u_port_sync.stage1[0]$_DFF_P_"
SRAM_INPUTS = ["we_in", "ce_in"] + [f"addr_in[{bit}]" for bit in range(8)] + [f"wd_in[{bit}]" for bit in range(32)]

BANK_TOP = [net for net in TOP if net[0] not in ("core_clk", "enable", "n1")] + [
    ("core_clk", "@core_clk", ["u_gate:CLK", "u_port0:core_clk", f"{TAIL}:CLK", f"{MERGE}:CLK", "u_observe:CLK",
                               "u_sram_data:CLK", f"{STRAP}:CLK", f"{SRAM}:clk"], 2.0, 20),
    ("enable", "@enable", ["u_gate:ENA", "hold2:A"], 0.6, 20),
    ("n1", "u_input:QN", ["u_port0:d", f"{TAIL}:D", "u_sram_data:D"], 1.2, 20),
    ("port_id", "@port_id", [f"{STRAP}:D"], 0.4, 20),
    ("tail", f"{TAIL}:QN", ["u_merge_next:A"], 0.4, 20),
    ("merge", f"{MERGE}:QN", ["u_merge_next:B", "hold3:A"], 0.6, 20),
    ("enable_held", "hold2:Y", ["u_merge_next:C"], 0.4, 20),
    ("merge_next", "u_merge_next:Y", [f"{MERGE}:D"], 0.4, 20),
    ("merge_held", "hold3:Y", ["u_observe:D"], 0.4, 20),
    ("sram_data", "u_sram_data:QN", ["u_sram_delay0:A"], 0.4, 20),
    ("sram_late", "u_sram_delay0:Y", ["u_sram_delay1:A"], 0.4, 20),
    ("sram_in", "u_sram_delay1:Y", [f"{SRAM}:{pin}" for pin in SRAM_INPUTS], 4.0, 20),
    ("spare[0]", "@spare[0]", [], 0.1, 20),
]

# a hold buffer inside the merge loop
BANK_HOLD_CELL = [net for net in BANK_TOP if net[0] != "tail"] + [
    ("tail", f"{TAIL}:QN", ["hold1:A"], 0.4, 20), ("tail_held", "hold1:Y", ["u_merge_next:A"], 0.4, 20)]

# the SRAM clock behind a chain of buffers, so its inputs miss hold
BANK_LATE_SRAM = [net for net in BANK_TOP if net[0] != "core_clk"] + [
    ("core_clk", "@core_clk", ["u_gate:CLK", "u_port0:core_clk", f"{TAIL}:CLK", f"{MERGE}:CLK", "u_observe:CLK",
                               "u_sram_data:CLK", f"{STRAP}:CLK", "u_sram_clock0:A"], 2.0, 20)] + [
    (f"sram_clock{at + 1}", f"u_sram_clock{at}:Y", [f"u_sram_clock{at + 1}:A" if at + 1 < CHAIN else f"{SRAM}:clk"], 0.4, 20)
    for at in range(CHAIN)]

BANK_TOP_V = """module rbp_top (core_clk, rx_clk0, scan_en, enable, d, port_id, spare, q);
  input core_clk;
  input rx_clk0;
  input scan_en;
  input enable;
  input d;
  input port_id;
  input [1:0] spare;
  output q;
  wire gated_clk;
  wire n1;
  wire tail;
  wire tail_held;
  wire merge;
  wire merge_next;
  wire merge_held;
  wire enable_held;
  wire observed;
  wire strap;
  wire sram_data;
  wire sram_late;
  wire sram_in;
{wires}
  ICGx1_ASAP7_75t_R u_gate (.CLK(core_clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R u_input (.CLK(gated_clk), .D(d), .QN(n1));
  rbp_port u_port0 (.core_clk(core_clk), .rx_clk(rx_clk0), .d(n1), .q(q));
  DFFHQNx1_ASAP7_75t_R \\{strap_register} (.CLK(core_clk), .D(port_id), .QN(strap));
  DFFHQNx1_ASAP7_75t_R \\{tail} (.CLK(core_clk), .D(n1), .QN(tail));
  DFFHQNx1_ASAP7_75t_R \\{merge} (.CLK(core_clk), .D(merge_next), .QN(merge));
{loop}
  BUFx2_ASAP7_75t_R hold2 (.A(enable), .Y(enable_held));
  BUFx2_ASAP7_75t_R hold3 (.A(merge), .Y(merge_held));
  DFFHQNx1_ASAP7_75t_R u_observe (.CLK(core_clk), .D(merge_held), .QN(observed));
  DFFHQNx1_ASAP7_75t_R u_sram_data (.CLK(core_clk), .D(n1), .QN(sram_data));
  BUFx2_ASAP7_75t_R u_sram_delay0 (.A(sram_data), .Y(sram_late));
  BUFx12f_ASAP7_75t_R u_sram_delay1 (.A(sram_late), .Y(sram_in));
{clock}
  fakeram7_256x32 \\{sram} (.clk({sram_clock}), .we_in(sram_in), .ce_in(sram_in), .addr_in({{{address}}}),
    .wd_in({{{data}}}));
endmodule
"""


def bank_top(hold_cell=False, late_sram=False):
    loop = ("  BUFx2_ASAP7_75t_R hold1 (.A(tail), .Y(tail_held));\n"
            "  NAND3xp33_ASAP7_75t_R u_merge_next (.A(tail_held), .B(merge), .C(enable_held), .Y(merge_next));"
            if hold_cell else
            "  NAND3xp33_ASAP7_75t_R u_merge_next (.A(tail), .B(merge), .C(enable_held), .Y(merge_next));")
    wires = "\n".join(f"  wire sram_clock{at + 1};" for at in range(CHAIN)) if late_sram else ""
    clock = "\n".join(f"  BUFx2_ASAP7_75t_R u_sram_clock{at} (.A({'core_clk' if at == 0 else f'sram_clock{at}'}), "
                       f".Y(sram_clock{at + 1}));" for at in range(CHAIN)) if late_sram else ""
    text = BANK_TOP_V.format(wires=wires, loop=loop, clock=clock, tail=TAIL, merge=MERGE, sram=SRAM, strap_register=STRAP,
                             address=", ".join(["sram_in"] * 8), data=", ".join(["sram_in"] * 32),
                             sram_clock=f"sram_clock{CHAIN}" if late_sram else "core_clk")
    return "".join(line + "\n" for line in text.splitlines() if line.strip())


def main():
    (HERE / "top.spef").write_text(spef("rbp_top", TOP))
    (HERE / "top_without_d.spef").write_text(spef("rbp_top", [net for net in TOP if net[0] != "d"]))
    (HERE / "port.spef").write_text(spef("rbp_port", PORT))
    (HERE / "port_without_n2.spef").write_text(spef("rbp_port", [net for net in PORT if net[0] != "n2"]))
    (HERE / "port_ghost.spef").write_text(spef("rbp_port", PORT + [("ghost", "u_nothing:Y", ["u_first:D"], 0.4, 20)]))
    (HERE / "port_skewed.spef").write_text(spef("rbp_port", SKEWED))
    (HERE / "port_slow_clock.spef").write_text(spef("rbp_port", SLOW))
    (HERE / "port_unclocked.spef").write_text(spef("rbp_port", UNCLOCKED))
    unclocked = (HERE / "port.v").read_text().replace("u_link (.CLK(rx_clk)", "u_link (.CLK(stuck)")
    unclocked = unclocked.replace("  wire n2;\n", "  wire n2;\n  wire stuck;\n  TIELOx1_ASAP7_75t_R u_tie (.L(stuck));\n")
    (HERE / "port_unclocked.v").write_text(unclocked)
    wires = "\n".join(f"  wire late{at + 1};" for at in range(CHAIN))
    buffers = "\n".join(f"  BUFx2_ASAP7_75t_R u_delay{at} (.A({'core_clk' if at == 0 else f'late{at}'}), .Y(late{at + 1}));"
                        for at in range(CHAIN))
    (HERE / "port_skewed.v").write_text(PORT_SKEWED_V.format(wires=wires, buffers=buffers, chain=CHAIN))
    (HERE / "bank_top.v").write_text(bank_top())
    (HERE / "bank_top.spef").write_text(spef("rbp_top", BANK_TOP))
    (HERE / "bank_top_hold_cell.v").write_text(bank_top(hold_cell=True))
    (HERE / "bank_top_hold_cell.spef").write_text(spef("rbp_top", BANK_HOLD_CELL))
    (HERE / "bank_top_late_sram.v").write_text(bank_top(late_sram=True))
    (HERE / "bank_top_late_sram.spef").write_text(spef("rbp_top", BANK_LATE_SRAM))


if __name__ == "__main__":
    main()
