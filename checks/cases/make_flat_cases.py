#!/usr/bin/env python3
"""Writes the parasitics and netlists of the small flat-timing cases in flat/."""

from pathlib import Path

HERE = Path(__file__).resolve().parent / "flat"
HEADER = ['*SPEF "IEEE 1481-1998"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
          '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"', '*DIVIDER /', '*DELIMITER :', '*BUS_DELIMITER [ ]',
          '*T_UNIT 1 PS', '*C_UNIT 1 FF', '*R_UNIT 1 OHM', '*L_UNIT 1 HENRY', '']


def node(end):
    return end[1:] if end.startswith("@") else end


def spef(design, nets):
    """nets: (name, driver, loads, total cap in fF, resistance to each load in ohm); a port is written @name."""
    lines = [HEADER[0], f'*DESIGN "{design}"'] + HEADER[1:]
    for name, driver, loads, cap, resistance in nets:
        lines += [f"*D_NET {name} {cap:g}", "*CONN"]
        for end, way in [(driver, "I" if driver.startswith("@") else "O")] + [(load, "O" if load.startswith("@") else "I") for load in loads]:
            lines.append(f"*P {end[1:]} {way}" if end.startswith("@") else f"*I {end} {way}")
        lines += ["*CAP", f"1 {node(driver)} {cap / 2:g}"]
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


def main():
    (HERE / "top.spef").write_text(spef("rbp_top", TOP))
    (HERE / "top_without_d.spef").write_text(spef("rbp_top", [net for net in TOP if net[0] != "d"]))
    (HERE / "port.spef").write_text(spef("rbp_port", PORT))
    (HERE / "port_without_n2.spef").write_text(spef("rbp_port", [net for net in PORT if net[0] != "n2"]))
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


if __name__ == "__main__":
    main()
